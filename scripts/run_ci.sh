#!/usr/bin/env bash
# CI checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# Record one step's verdict
record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "ci: PASS $name"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name (log: $out/$name.log)"
    tail -25 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Run one step in the foreground
step() {
  local name=$1
  shift
  echo "ci: running $name"
  "$@" > "$out/$name.log" 2>&1
  record "$name" $?
}

# Run one step that must fail, and whose log must say why
must_fail() {
  local name=$1 says=$2
  shift 2
  echo "ci: running $name (must fail)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "the check passed on a bad input" >> "$out/$name.log"
    record "$name" 1
  elif grep -q -- "$says" "$out/$name.log"; then
    record "$name" 0
  else
    echo "the check failed without saying '$says'" >> "$out/$name.log"
    record "$name" 1
  fi
}

# Start the function checks beside the flow
echo "ci: starting the function checks of both levels"
signoff run signoff/alu_top.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out "$out/function_top" > "$out/function_top.log" 2>&1 &
top_job=$!
signoff run signoff/alu_tile.toml --only lock,design,bench,coverage,mutants -j 2 \
  --out "$out/function_tile" > "$out/function_tile.log" 2>&1 &
tile_job=$!

# Reference model
step model python3 tests/test_model.py

# Tile through placement, its flow checks and its floorplan and scan targets
step flow_tile make ci-flow NUM_THREADS="$threads"
step early_tile signoff run signoff/alu_tile.toml --early build/alu_tile/3_place.odb \
  --out "$out/early_tile"

# Tile views from its clock tree, which the top reads as a black box
step views_tile make tile-views TILE_VIEWS_SOURCE=4_cts NUM_THREADS="$threads"

# Top synthesis and its constraints on the synthesized netlist
step synth_top make top-synth NUM_THREADS="$threads"
step early_top signoff run signoff/alu_top.toml --early build/alu_top/1_synth.v \
  --out "$out/early_top"

# Own checks, each seen to fail on a damaged tile
damage() {
  CASE=$1 OUT_DIR=$out/bad openroad -no_init -exit -threads "$threads" tests/damage_tile.tcl
}
floorplan_check() {
  openroad -python -no_splash -exit -threads "$threads" scripts/check_floorplan.py alu_tile "$1"
}
flow_check_on() {
  local case=$1 dir=$out/bad/build_$1
  mkdir -p "$dir/logs" "$dir/reports"
  cp build/alu_tile/logs/*.log "$dir/logs/"
  BUILD_DIR=$dir CHECK_DB=$out/bad/$case.odb CHECK_REPORTS=$dir/reports BLOCK=alu_tile \
    openroad -no_init -exit -threads "$threads" flow/common/checks.tcl > "$dir/logs/3_checks.log" 2>&1
  python3 scripts/check_flow.py "$dir"
}
for case in north_pin m7_wire broken_chain open_supply illegal_macro; do
  step "damage_$case" damage "$case"
done
must_fail floorplan_pin_side "FAIL" floorplan_check "$out/bad/north_pin.odb"
must_fail floorplan_layers "FAIL" floorplan_check "$out/bad/m7_wire.odb"
must_fail floorplan_chains "FAIL" floorplan_check "$out/bad/broken_chain.odb"
must_fail flow_supply "unconnected" flow_check_on open_supply
must_fail flow_macro "illegal" flow_check_on illegal_macro

# Clock gates of the RTL against their enables, and the same check on a copy
# whose tile root gate has its test enable tied to 1
step clock_gates python3 scripts/clock_gate_check.py --out "$out/clock_gates" --jobs 2
must_fail clock_gates_damaged "tile 0 root clock rose with its enable low" \
  python3 scripts/clock_gate_check.py --out "$out/clock_gates_damaged" --jobs 2 --damage tile_test_enable

# Collect the function checks
wait "$top_job"
record function_top $?
wait "$tile_job"
record function_tile $?

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
