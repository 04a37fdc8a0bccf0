#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
out=build/checks
mkdir -p "$out"
failed=()

# Run one step, log it, and go on after a failure
step() {
  local name=$1
  shift
  echo "signoff: running $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: PASS $name"
  else
    echo "signoff: FAIL $name (log: $out/$name.log)"
    tail -15 "$out/$name.log" | sed 's/^/    /'
    failed+=("$name")
  fi
}

# Sign-off command, tile first
step signoff_tile signoff run signoff/alu_tile.toml -j "$threads"
step signoff_top signoff run signoff/alu_top.toml -j "$threads"

# Own checks on the final databases, netlists and parasitics
step vt_share openroad -python -no_splash -exit -threads 1 scripts/vt_share.py \
  "$out/vt_share.txt" build/alu_tile/6_final.odb build/alu_top/6_final.odb
step tile_utilization openroad -python -no_splash -exit -threads 1 scripts/tile_utilization.py \
  "$out/tile_utilization.txt" build/alu_tile/6_final.odb
step scan_flush_tile python3 scripts/scan_flush.py alu_tile build/alu_tile/6_final.odb --out "$out/scan_flush_tile"
step scan_flush_top python3 scripts/scan_flush.py alu_top build/alu_top/6_final.odb \
  --tile build/alu_tile/6_final.odb --out "$out/scan_flush_top"
step reset_xcheck_tile python3 scripts/reset_xcheck.py alu_tile build/alu_tile/6_final.odb --out "$out/reset_xcheck_tile"
step reset_xcheck_top python3 scripts/reset_xcheck.py alu_top build/alu_top/6_final.odb \
  --tile build/alu_tile/6_final.odb --out "$out/reset_xcheck_top"
step power_ratio python3 scripts/power_ratio.py --top build/alu_top/6_final.odb --tile build/alu_tile/6_final.odb \
  --top-spef build/alu_top/6_final.spef --tile-spef build/alu_tile/6_final.spef --out "$out/power_ratio"
step flat_timing tclsh scripts/flat_timing.tcl "$out/flat_timing.txt" -work "$out/flat_timing" -jobs 3
step port_skew tclsh scripts/port_skew.tcl "$out/port_skew.txt" -work "$out/port_skew" -jobs 2

echo "signoff: ${#failed[@]} steps failed${failed[*]:+: ${failed[*]}}"
[ "${#failed[@]}" -eq 0 ]
