# Idle-to-peak standard-cell power of each level

import argparse
import concurrent.futures
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models as gate  # noqa: E402

TAG = "power_ratio"
DEFAULT_OUT = "build/gate/power_ratio"

# Idle standard-cell power is at most 15% of the peak workload's, with the
# SRAM macros left out of both
RATIO_LIMIT = 0.15

# Pins without simulated activity get propagated activity, which is an
# estimate, so only a small share of them is accepted
UNANNOTATED_LIMIT = 0.01

RUNS = ("idle", "workload")
TILES = 8
SRAM_CELL = "fakeram7_64x256"
SRAM_COUNT = 10
SDC = "flow/alu_top/constraints/alu_top.sdc"
PERIOD_NS = 0.8333

# The bench's SRAM model, with the bench's own package, for Verilator
VERILATOR_SRAM = ["tb/alu_tb_pkg.sv", "tb/fakeram7_64x256.sv"]

# Verilator traces no name that starts with an underscore, and Yosys gives
# most nets such names, so the simulated netlists carry them with a prefix
PREFIX = "sim"

SCOPE = ["power_window", "bench", "dut"]
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
TILE_SCOPE = re.compile(r"g_tile\[\d+\]\.u_tile")


def buffer_roots(module):
    """The net that each buffer output repeats, through chains of buffers."""
    source = {}
    for instance in module.instances:
        if BUFFER.match(instance.cell) and len(instance.pins.get("A", [])) == 1 \
                and len(instance.pins.get("Y", [])) == 1:
            source[instance.pins["Y"][0]] = instance.pins["A"][0]
    roots = {}
    for net in source:
        root = net
        for _ in range(len(source) + 1):
            if root not in source:
                break
            root = source[root]
        else:
            raise gate.GateError(f"{module.name}: buffers form a loop at {net}")
        roots[net] = root
    return roots


def verilog_name(bit):
    """A bit as the simulated netlist writes it: underscore names get the prefix."""
    if bit.startswith("\\"):
        return bit + " "
    if bit.startswith("1'b"):
        return bit
    return PREFIX + bit if bit.startswith("_") else bit


def simulation_netlist(module, path):
    """A copy of a module whose buffers are left out and their outputs joined to their inputs.

    Verilator 5.046 stops with an internal error on the top's chains of hold
    buffers, and without delays a buffer's output is its input anyway."""
    roots = buffer_roots(module)

    def net(bit):
        return verilog_name(roots.get(bit, bit))

    ports = set(module.ports)
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for name in module.ports:
        width = module.widths.get(name)
        lines.append(f"  {module.directions[name]} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    used = set()
    body = []
    for left, right in module.assigns:
        body.append(f"  assign {verilog_name(left)} = {net(right)};")
        used.update((left, roots.get(right, right)))
    for bit, root in roots.items():
        if re.sub(r"\[\d+\]$", "", bit) in ports:
            body.append(f"  assign {verilog_name(bit)} = {verilog_name(root)};")
            used.add(root)
    for instance in module.instances:
        if instance.pins.get("Y", [None])[0] in roots and BUFFER.match(instance.cell):
            continue
        pins = []
        for pin, bits in instance.pins.items():
            text = net(bits[0]) if len(bits) == 1 else "{" + ", ".join(net(bit) for bit in bits) + "}"
            spacer = " " if pin.startswith("\\") else ""
            pins.append(f".{pin}{spacer}({text if bits else ''})")
            used.update(roots.get(bit, bit) for bit in bits)
        body.append(f"  {instance.cell} {verilog_name(instance.name)}({', '.join(pins)});")
    buses = set()
    for bit in sorted(used):
        base = re.sub(r"\[\d+\]$", "", bit)
        if bit.startswith("1'b") or base in ports:
            continue
        if base != bit and base in module.widths and not bit.startswith("\\"):
            if base not in buses:
                buses.add(base)
                high, low = module.widths[base]
                lines.append(f"  wire [{high}:{low}] {verilog_name(base)};")
        else:
            lines.append(f"  wire {verilog_name(bit)};")
    with open(path, "w") as file:
        file.write("// Simulation copy of a netlist, written by scripts/power_ratio.py\n")
        file.write("\n".join(lines + body + ["endmodule", ""]))
    return roots


def simulation_netlists(modules, out):
    """Simulation copies of both levels, and the net that each removed buffer repeated."""
    copies = []
    roots = {}
    for name in ("alu_tile", "alu_top"):
        names = set()
        for instance in modules[name].instances:
            for bits in instance.pins.values():
                names.update(bits)
        clashes = [bit for bit in names if bit.startswith("_") and PREFIX + bit in names]
        if clashes:
            raise gate.GateError(f"{name} already has names such as {PREFIX + clashes[0]}")
        path = os.path.join(out, f"{name}_sim.v")
        roots[name] = simulation_netlist(modules[name], path)
        gate.say(TAG, f"{name}: {len(roots[name])} buffers joined in the simulation copy {path}")
        copies.append(path)
    return copies, roots


def digest(path):
    with open(path, "rb") as file:
        return hashlib.md5(file.read()).hexdigest()


def build(out, models, netlists):
    """Verilator image of the bench around the netlists, with SAIF tracing of their nets."""
    image = os.path.join(out, "obj", "power_sim")
    sources = ["tests/gate/power_window.vlt", "rtl/alu_pkg.sv"] + VERILATOR_SRAM + models + netlists \
        + ["tb/alu_top_tb.sv", "tests/gate/power_window.sv"]
    stamp = os.path.join(out, "build.stamp")
    key = "".join(f"{path} {digest(path)}\n" for path in sources)
    if os.path.exists(image) and os.path.exists(stamp) and open(stamp).read() == key:
        gate.say(TAG, f"simulation image {image} is up to date")
        return image

    # Leave out the data-flow optimization and compile the C++ without
    # optimization, because the runs are short and the build is long
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--trace-saif", "-fno-dfg", "--output-split-cfuncs", "0", "--top-module", "power_window",
               "-j", "3", "--threads", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", os.path.join(out, "obj"), "-o", "power_sim"] + sources
    gate.run(TAG, command, os.path.join(out, "build.log"), 3600)
    with open(stamp, "w") as file:
        file.write(key)
    return image


def simulate(image, out, run):
    """The SAIF of a run's marked window, and a snapshot at its start."""
    files = {}
    for kind in ("window", "snapshot"):
        saif = os.path.join(out, f"{run}_{kind}.saif")
        log = os.path.join(out, f"{run}_{kind}.log")
        if os.path.exists(saif):
            os.remove(saif)
        extra = ["+snapshot"] if kind == "snapshot" else []
        gate.run(TAG, [image, f"+test={run}", f"+period_ns={PERIOD_NS}", f"+activity={saif}"] + extra,
                 log, 3600)
        with open(log) as file:
            files[kind] = (saif, file.read())
    text = files["window"][1]
    start = re.search(r"^WINDOW START ([\d.]+) ns at cycle (\d+)", text, re.M)
    end = re.search(r"^WINDOW END ([\d.]+) ns at cycle (\d+) with (\d+) bench errors", text, re.M)
    if not start or not end or "WINDOW SNAPSHOT with 0 bench errors" not in files["snapshot"][1]:
        raise gate.GateError(f"the {run} run printed no marked window, or had bench errors")
    if int(end.group(3)) != 0 or "BENCH FAIL" in text:
        raise gate.GateError(f"the {run} run had {end.group(3)} bench errors on the netlist")
    duration = round(float(end.group(1)) * 1000) - round(float(start.group(1)) * 1000)
    cycles = int(end.group(2)) - int(start.group(2))
    gate.say(TAG, f"{run}: window of {cycles} cycles from {float(start.group(1)):.1f} ns")
    return files["window"][0], files["snapshot"][0], duration, cycles


def net_activity(path):
    """High time and toggle count of each net of the design's scopes in a SAIF, by scope."""
    scopes = {}
    stack = []
    table = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):])
                table = None
            elif text == "(NET":
                stack.append(None)
                if stack[:len(SCOPE)] == SCOPE and len(stack) <= len(SCOPE) + 2:
                    table = scopes.setdefault("/".join(stack[len(SCOPE):-1]), {})
            elif text == ")":
                if stack and stack.pop() is None:
                    table = None
            elif table is not None and text.startswith("("):
                match = re.match(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$", text)
                if not match:
                    raise gate.GateError(f"{path}: unreadable line '{text[:80]}'")
                table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if "" not in scopes:
        raise gate.GateError(f"{path} has no nets of the design")
    return scopes


def netlist_name(saif_name):
    """The netlist's name of a net that the SAIF names."""
    if "\\[" in saif_name:
        return saif_name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", saif_name):
        if saif_name.startswith(PREFIX + "_"):
            return saif_name[len(PREFIX):]
        return saif_name
    return "\\" + saif_name


def saif_name(name):
    """A netlist name as OpenSTA looks it up in a SAIF."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def alternative(name):
    """The other spelling of a name that is legal both plain and escaped."""
    return name[1:] if name.startswith("\\") else "\\" + name


def module_nets(scope_table):
    return {netlist_name(name): value for name, value in scope_table.items()}


def pin_saif(path, modules, roots, window, snapshot, duration):
    """A SAIF of every cell pin from the activity of its net.

    The trace counts its first sample of a net at 1 as a toggle, so the
    toggles of the snapshot at the window's start are taken off."""
    window_scopes = net_activity(window)
    snapshot_scopes = net_activity(snapshot)
    tiles = sorted(scope for scope in window_scopes if TILE_SCOPE.fullmatch(scope))
    if len(tiles) != TILES:
        raise gate.GateError(f"{window} holds {len(tiles)} tile scopes, not {TILES}")
    missing = {}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration})", "(INSTANCE dut"]

    def entry(name, net, nets, first, joined):
        net = joined.get(net, net)
        if net in ("1'b0", "1'b1"):
            high, toggles = (duration if net == "1'b1" else 0), 0
        elif net in nets or alternative(net) in nets:
            known = net if net in nets else alternative(net)
            high, toggles = nets[known]
            toggles -= first.get(known, (0, 0))[1]
            if toggles < 0:
                raise gate.GateError(f"net {net} toggles less in the window than in its first sample")
        else:
            missing[net] = missing.get(net, 0) + 1
            return None
        return f"({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    def cells(module, scope):
        nets = module_nets(window_scopes[scope])
        first = module_nets(snapshot_scopes.get(scope, {}))
        for instance in module.instances:
            if instance.cell == "alu_tile":
                continue
            pins = []
            for pin, bits in instance.pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                pins += [entry(name, bit, nets, first, roots[module.name]) for name, bit in zip(names, bits)]
            pins = [pin for pin in pins if pin]
            if pins:
                lines.append(f"(INSTANCE {saif_name(instance.name)}")
                lines.append("(NET " + " ".join(pins) + ")")
                lines.append(")")

    # Ports and cells of the top, then the cells of each tile
    top = modules["alu_top"]
    nets = module_nets(window_scopes[""])
    first = module_nets(snapshot_scopes.get("", {}))
    ports = []
    for name, kind in top.directions.items():
        width = top.widths.get(name)
        bits = [name] if width is None else [f"{name}[{index}]" for index in range(min(width), max(width) + 1)]
        ports += [entry(bit, bit, nets, first, {}) for bit in bits]
    lines.append("(NET " + " ".join(port for port in ports if port) + ")")
    cells(top, "")
    for scope in tiles:
        lines.append(f"(INSTANCE {saif_name(netlist_name(scope))}")
        cells(modules["alu_tile"], scope)
        lines.append(")")
    lines += [")", ")"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return missing


def report_power(out, run, saif, libraries, netlists, spefs):
    """Standard-cell power of each level in mW at the typical corner, and the pin annotation."""
    script = os.path.join(out, f"{run}_power.tcl")
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [f"read_verilog {path}" for path in netlists]
    lines += ["link_design alu_top", f"read_sdc {SDC}"]
    top_spef, tile_spef = spefs
    if top_spef:
        lines.append(f"read_spef {top_spef}")
    if tile_spef:
        lines += ["foreach tile [get_cells {g_tile[*].u_tile}] {",
                  f"  read_spef -path [get_full_name $tile] {tile_spef}",
                  "  puts \"read parasitics under [get_full_name $tile]\"",
                  "}"]
    lines += [f"read_saif -scope dut {saif}",
              "puts \"== annotation\"",
              "report_activity_annotation",
              "puts \"== total\"",
              "report_power -digits 6",
              "puts \"== tiles\"",
              "report_power -digits 6 -instances [get_cells {g_tile[*].u_tile}]",
              "puts \"== macros\"",
              f"report_power -digits 6 -instances [get_cells -hierarchical -filter \"ref_name == {SRAM_CELL}\" *]",
              "puts \"== end\""]
    with open(script, "w") as file:
        file.write("\n".join(lines) + "\n")
    log = os.path.join(out, f"{run}_power.log")
    gate.run(TAG, ["sta", "-no_init", "-no_splash", "-exit", script], log, 1800,
             env=dict(os.environ, SIGNOFF_MODE="func"))
    with open(log) as file:
        text = file.read()
    errors = [line for line in text.splitlines() if re.match(r"\s*Error", line)]
    if errors:
        raise gate.GateError(f"sta reported '{errors[0].strip()}' (log {log})")
    if tile_spef and text.count("read parasitics under") != TILES:
        raise gate.GateError(f"the tile's parasitics were not read under all {TILES} tiles (log {log})")
    sections = dict(re.findall(r"^== (\w+)\n(.*?)(?=^== )", text, re.S | re.M))
    for name in ("annotation", "total", "tiles", "macros"):
        if name not in sections:
            raise gate.GateError(f"sta wrote no {name} report (log {log})")

    # Annotated pins
    counts = {kind: int(value) for kind, value in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", sections["annotation"], re.M)}
    if "unannotated" not in counts or "saif" not in counts:
        raise gate.GateError(f"unreadable activity annotation report (log {log})")
    unannotated = counts["unannotated"] / sum(counts.values())

    # Total, tiles and macros, in W
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", sections["total"], re.M)
    if not total:
        raise gate.GateError(f"no total power in the report (log {log})")
    tiles = instance_powers(sections["tiles"])
    macros = instance_powers(sections["macros"])
    if len(tiles) != TILES or len(macros) != SRAM_COUNT:
        raise gate.GateError(f"found {len(tiles)} tiles and {len(macros)} SRAM macros in the power report, "
                             f"not {TILES} and {SRAM_COUNT} (log {log})")
    whole = float(total.group(4)) - sum(macros.values())
    tile_sum = sum(tiles.values())
    power = {"alu_tile": tile_sum * 1000, "alu_top": (whole - tile_sum) * 1000, "block": whole * 1000,
             "sram": sum(macros.values()) * 1000}
    return power, unannotated, counts


def instance_powers(text):
    powers = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+(\S+)\s*$", text, re.M):
        try:
            powers[match.group(5)] = float(match.group(4))
        except ValueError:
            continue
    return powers


def main():
    parser = argparse.ArgumentParser(description="Idle-to-peak standard-cell power of each level.")
    parser.add_argument("--top", default="build/alu_top/6_final.odb", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--tile", default="build/alu_tile/6_final.odb", help="tile netlist (.v) or database (.odb)")
    parser.add_argument("--top-spef", help="parasitics of the top")
    parser.add_argument("--tile-spef", help="parasitics of the tile, read under each tile instance")
    parser.add_argument("--out", default=DEFAULT_OUT, help=f"work folder (default {DEFAULT_OUT})")
    args = parser.parse_args()
    os.chdir(gate.ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        faults = measure(args, out)
    except gate.GateError as error:
        gate.say(TAG, f"FAIL {error}")
        return 1
    if faults:
        for fault in faults:
            gate.say(TAG, f"FAIL {fault}")
        return 1
    gate.say(TAG, f"PASS idle standard-cell power is at most {RATIO_LIMIT:.0%} of the peak workload's at each level")
    return 0


def measure(args, out):
    spefs = []
    for level, path in (("alu_top", args.top_spef), ("alu_tile", args.tile_spef)):
        if path and not os.path.exists(path):
            raise gate.GateError(f"{path} does not exist")
        if not path:
            gate.say(TAG, f"no parasitics of {level}: its net loads are pin capacitance only, "
                     "so its figures are estimates")
        spefs.append(os.path.abspath(path) if path else None)

    # Netlists, cell models and the typical-corner Liberty
    models = gate.cell_models(os.path.join(out, "models"), TAG)
    netlists = [gate.netlist(args.tile, out, "alu_tile", TAG), gate.netlist(args.top, out, "alu_top", TAG)]
    modules = {}
    for path in netlists:
        modules.update(gate.read_netlist(path)[0])
    for name in ("alu_top", "alu_tile"):
        if name not in modules:
            raise gate.GateError(f"no module {name} in {netlists}")
    libraries = gate.liberty_files("TT") + [os.path.join(gate.PLATFORM, "lib", "NLDM", f"{SRAM_CELL}.lib")]

    # Bench runs and their power
    copies, roots = simulation_netlists(modules, out)
    image = build(out, models, copies)
    saifs = {}
    for run in RUNS:
        window, snapshot, duration, _ = simulate(image, out, run)
        saifs[run] = os.path.join(out, f"{run}_pins.saif")
        missing = pin_saif(saifs[run], modules, roots, window, snapshot, duration)
        if missing:
            gate.say(TAG, f"{run}: {len(missing)} nets without simulated activity, such as {sorted(missing)[:3]}")

    # Power of both runs, in two sta sessions side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        reports = {run: pool.submit(report_power, out, run, saifs[run], libraries, netlists, spefs) for run in RUNS}
    results = {}
    for run in RUNS:
        power, unannotated, counts = reports[run].result()
        results[run] = power
        gate.say(TAG, f"{run}: pins {counts}, {unannotated:.2%} unannotated; SRAM macros {power['sram']:.3f} mW, "
                 "left out")
        if unannotated > UNANNOTATED_LIMIT:
            raise gate.GateError(f"{run}: {unannotated:.2%} of pins have no simulated activity, "
                                 f"over {UNANNOTATED_LIMIT:.0%}")

    # Ratio of each level
    faults = []
    gate.say(TAG, "level      idle mW   peak mW   ratio")
    for level in ("alu_tile", "alu_top", "block"):
        idle = results["idle"][level]
        peak = results["workload"][level]
        ratio = idle / peak if peak > 0 else float("inf")
        gate.say(TAG, f"{level:9} {idle:9.3f} {peak:9.3f}   {ratio:.3f} {'ok' if ratio <= RATIO_LIMIT else 'FAIL'}")
        if ratio > RATIO_LIMIT:
            faults.append(f"{level}: idle {idle:.3f} mW is {ratio:.1%} of the peak {peak:.3f} mW, "
                          f"over {RATIO_LIMIT:.0%}")
    gate.say(TAG, "alu_tile counts the cells of all 8 tiles, alu_top the top's own cells, and block both")
    return faults


if __name__ == "__main__":
    sys.exit(main())
