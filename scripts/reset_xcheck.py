# Four-state check of the outputs after reset

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models as gate  # noqa: E402

TAG = "reset_xcheck"
DEFAULT_OUT = "build/gate/reset_xcheck"
DEFAULT_TILE = "build/alu_tile/6_final.odb"

# Outputs of each level by what the interface allows while no transfer is
# under way. Control outputs and data that the interface fixes must be 0 or 1.
# hdr_out_data keeps the last header that left, and none has left since
# power-up, and the tile's results come from registers without a reset.
CONTROL = {
    "alu_top": ["hdr_out_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready",
                "axi_rvalid", "axi_rresp", "mbist_done", "mbist_fail", "scan_out"],
    "alu_tile": ["scan_out"],
}
FIXED_DATA = {
    "alu_top": {"axi_rdata": "zero while axi_rvalid is low"},
    "alu_tile": {},
}
FREE_DATA = {
    "alu_top": {"hdr_out_data": "it keeps the last header that left, and none has left since power-up"},
    "alu_tile": {"out_result": "the tile's registers have no reset, and the top qualifies them by its valid pipeline"},
}

# Core reset (Interface behaviour, Resets): the core logic is cleared from
# the 13th edge after the first edge P that samples rst_n low, and rst_n is
# held for at least 13 cycles. The AXI slave is cleared from the second axi edge after
# the first that samples axi_rst_n low, which is earlier. Both pins fall at
# power-up, so P is edge 1.
FIRST_LOW_EDGE = 1
CORE_CLEAR_EDGES = 13
RESET_CYCLES = 20

# Cycles checked after the release: the core clears up to P'+12 and takes its
# first header at P'+13, and the readies rise then
RELEASE_CYCLES = 13
CHECK_CYCLES = 64


def parse_outputs(path):
    rows = []
    with open(path) as file:
        for line in file:
            fields = dict(item.split("=", 1) for item in line.split())
            if "cycle" not in fields:
                raise gate.GateError(f"unreadable output line '{line[:60]}'")
            rows.append(fields)
    return rows


def ranges(cycles):
    """Text of a sorted list of cycles as ranges."""
    parts = []
    start = previous = None
    for cycle in cycles:
        if start is None:
            start = previous = cycle
        elif cycle == previous + 1:
            previous = cycle
        else:
            parts.append(f"{start}-{previous}" if previous > start else f"{start}")
            start = previous = cycle
    if start is not None:
        parts.append(f"{start}-{previous}" if previous > start else f"{start}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run of a netlist through reset.")
    parser.add_argument("level", choices=sorted(CONTROL))
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--tile", default=DEFAULT_TILE,
                        help=f"tile netlist or database under each tile instance of alu_top (default {DEFAULT_TILE})")
    parser.add_argument("--out", default=DEFAULT_OUT, help=f"work folder (default {DEFAULT_OUT})")
    args = parser.parse_args()
    os.chdir(gate.ROOT)
    out = os.path.join(os.path.abspath(args.out), args.level)
    os.makedirs(out, exist_ok=True)
    try:
        faults = check(args, out)
    except gate.GateError as error:
        gate.say(TAG, f"FAIL {error}")
        return 1
    if faults:
        for fault in faults:
            gate.say(TAG, f"FAIL {fault}")
        gate.say(TAG, f"FAIL {len(faults)} outputs of {args.level} unknown after reset")
        return 1
    gate.say(TAG, f"PASS no control output of {args.level} is unknown after reset")
    return 0


def check(args, out):
    models = gate.cell_models(os.path.join(os.path.dirname(out), "models"), TAG)
    level_netlist = gate.netlist(args.netlist, out, args.level, TAG)
    netlists = [level_netlist]
    modules, _ = gate.read_netlist(level_netlist)
    if args.level not in modules:
        raise gate.GateError(f"{level_netlist} has no module {args.level}")
    if args.level == "alu_top":
        netlists.append(gate.netlist(args.tile, out, "alu_tile", TAG))

    # Every output of the netlist must be classified
    outputs = [name for name, kind in modules[args.level].directions.items() if kind == "output"]
    known = CONTROL[args.level] + list(FIXED_DATA[args.level]) + list(FREE_DATA[args.level])
    faults = [f"output {name} is in no class of this check" for name in outputs if name not in known]
    faults += [f"output {name} of this check is not in the netlist" for name in known if name not in outputs]

    # Simulate: both resets from power-up, then released, with idle inputs
    if args.level == "alu_top":
        first_checked = FIRST_LOW_EDGE + CORE_CLEAR_EDGES
        cycles = RESET_CYCLES + RELEASE_CYCLES + CHECK_CYCLES
        run = ["+run=reset", f"+reset_cycles={RESET_CYCLES}"]
        gate.say(TAG, f"rst_n and axi_rst_n low for edges 1 to {RESET_CYCLES}, released before edge "
                 f"{RESET_CYCLES + 1}; checking after edges {first_checked} to {cycles}")
        sources = ["rtl/alu_pkg.sv"] + gate.SRAM_MODEL + models + netlists
    else:
        first_checked = 1
        cycles = CHECK_CYCLES
        run = ["+run=idle"]
        gate.say(TAG, f"the tile has no reset: idle inputs from power-up, checking after edges 1 to {cycles}")
        sources = ["rtl/alu_pkg.sv"] + models + netlists
    bench = f"tests/gate/{args.level}_gate_tb.sv"
    image = os.path.join(out, "reset.vvp")
    gate.run(TAG, ["iverilog", "-g2012", "-o", image, "-s", f"{args.level}_gate_tb"] + sources + [bench],
             os.path.join(out, "compile.log"), 900)
    values_file = os.path.join(out, "outputs.txt")
    gate.run(TAG, ["vvp", "-n", image] + run + [f"+cycles={cycles}", f"+out={values_file}"],
             os.path.join(out, "run.log"), 1800)
    rows = parse_outputs(values_file)
    rows = [row for row in rows if int(row["cycle"]) >= first_checked]
    if not rows or int(rows[-1]["cycle"]) < cycles:
        raise gate.GateError(f"the simulation stopped before cycle {cycles}")

    # Judge each output over the checked cycles
    for name in known:
        if name not in rows[0]:
            faults.append(f"output {name} was not written by the driver")
            continue
        unknown = [int(row["cycle"]) for row in rows if re.search(r"[xzXZ]", row[name])]
        width = len(rows[0][name])
        bits = max(sum(1 for bit in row[name] if bit in "xzXZ") for row in rows)
        last = rows[-1][name]
        if width > 4 and set(last) <= set("01"):
            last = f"{int(last, 2):#x}"
        if unknown:
            where = f"{width} bits, unknown in cycles {ranges(unknown)}, up to {bits} bits"
        else:
            where = f"{width} bits, known in every checked cycle, {last} at the end"
        if name in FREE_DATA[args.level]:
            gate.say(TAG, f"data {name}: {where}; may be unknown, because {FREE_DATA[args.level][name]}")
        elif name in FIXED_DATA[args.level]:
            rule = FIXED_DATA[args.level][name]
            gate.say(TAG, f"data {name}: {where}: {'FAIL' if unknown else 'ok'}, must be {rule}")
            if unknown:
                faults.append(f"data {name} is unknown in cycles {ranges(unknown)}")
        else:
            gate.say(TAG, f"control {name}: {where}: {'FAIL' if unknown else 'ok'}")
            if unknown:
                faults.append(f"control {name} is unknown in cycles {ranges(unknown)}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
