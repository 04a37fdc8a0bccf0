# Floorplan and scan check of a placed tile

import os
import re
import subprocess
import sys

import odb

# Tile targets of the specification (Floorplan, Scan), with room for the taps
# and repair buffers that placement adds
UTILIZATION = 0.50
UTILIZATION_GROWTH = 0.08
ASPECT_RATIO = 2.0
PIN_LAYERS = {"M3", "M5"}
TOP_LAYER = "M6"
CHAINS = 4
SLICE_BUSES = ("in_cont", "in_adata", "out_result")
SLICE_BITS = 32

failures = []


def check(ok, text):
    print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def read_settings(block):
    names = ["core_utilization", "aspect_ratio", "pin_layers", "max_routing_layer",
             "scan_domains", "scan_enable", "scan_in_port", "scan_out_port",
             "pin_keepout", "site_width", "row_height"]
    script = "source flow/common/config.tcl\nsource flow/$block/setup.tcl\n"
    script += "".join(f'puts "{name}=[set {name}]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True,
                            env=dict(os.environ, BLOCK=block), check=True)
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def check_settings(settings):
    chains = sum(int(domain.split()[2]) for domain in re.findall(r"\{([^{}]*)\}", settings["scan_domains"]))
    check(float(settings["core_utilization"]) == UTILIZATION,
          f"setting core_utilization {settings['core_utilization']} is {UTILIZATION}")
    check(float(settings["aspect_ratio"]) == ASPECT_RATIO,
          f"setting aspect_ratio {settings['aspect_ratio']} is {ASPECT_RATIO}")
    check(set(settings["pin_layers"].split()) == PIN_LAYERS,
          f"setting pin_layers {settings['pin_layers']} are {sorted(PIN_LAYERS)}")
    check(settings["max_routing_layer"] == TOP_LAYER,
          f"setting max_routing_layer {settings['max_routing_layer']} is {TOP_LAYER}")
    check(chains == CHAINS, f"settings give {chains} scan chains, of {CHAINS}")


def check_outline(block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    site = round(float(settings["site_width"]) * dbu)
    row = round(float(settings["row_height"]) * dbu)
    aspect = die.dx() / die.dy()
    check(abs(aspect / ASPECT_RATIO - 1) < 0.02, f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {aspect:.3f}")
    whole = all(value % step == 0 for value, step in
                ((die.dx(), site), (die.dy(), row), (core.xMin(), site), (core.yMin(), row), (core.dx(), site), (core.dy(), row)))
    check(whole, "die and core are whole sites and rows")

    area = 0
    outside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
        box = inst.getBBox()
        if not inst.isPlaced() or box.xMin() < core.xMin() or box.yMin() < core.yMin() \
                or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(inst.getName())
    utilization = area / (core.dx() * core.dy())
    check(UTILIZATION <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
          f"utilization {100 * utilization:.1f}% lies from {100 * UTILIZATION:.0f}% to {100 * (UTILIZATION + UTILIZATION_GROWTH):.0f}%")
    check(not outside, f"every cell is placed inside the core ({len(outside)} not, first {outside[:3]})")


def strap_ranges(block, keepout):
    ranges = []
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getDY() > box.getDX():
                    ranges.append((box.xMin() - keepout, box.xMax() + keepout))
    return ranges


def check_pins(block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ranges = strap_ranges(block, round(float(settings["pin_keepout"]) * dbu))
    off_edge, off_layer, under_strap = [], [], []
    slice_x = {}
    pin_x = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if len(pins) != 1 or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            off_edge.append(name)
            continue
        box = pins[0].getBBox()
        layers = {shape.getTechLayer().getName() for shape in pins[0].getBoxes()}
        x = (box.xMin() + box.xMax()) // 2
        pin_x[name] = x
        if box.yMin() != die.yMin():
            off_edge.append(name)
        if not layers <= PIN_LAYERS:
            off_layer.append(name)
        if any(low < box.xMax() and box.xMin() < high for low, high in ranges):
            under_strap.append(name)
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and match.group(1) in SLICE_BUSES:
            bit = int(match.group(2)) % SLICE_BITS
            slice_x.setdefault(bit, []).append(x)
    check(not off_edge, f"{len(pin_x)} signal pins on the south edge ({len(off_edge)} not, first {off_edge[:3]})")
    check(not off_layer, f"signal pins on {sorted(PIN_LAYERS)} ({len(off_layer)} not, first {off_layer[:3]})")
    check(not under_strap, f"signal pins clear of the supply straps ({len(under_strap)} not, first {under_strap[:3]})")
    disorder = [bit for bit in range(SLICE_BITS - 1)
                if bit in slice_x and bit + 1 in slice_x and max(slice_x[bit]) >= min(slice_x[bit + 1])]
    check(len(slice_x) == SLICE_BITS and not disorder, f"bit slices in order west to east (out of order after bits {disorder[:3]})")

    middle = (die.xMin() + die.xMax()) / 2
    for name in ("clk", "clk_en"):
        near = name in pin_x and abs(pin_x[name] - middle) < 0.05 * die.dx()
        check(near, f"{name} within 5% of the width from the middle of the edge")
    gates = [iterm.getInst() for iterm in block.findBTerm("clk").getNet().getITerms()
             if iterm.getInst().getMaster().getName().startswith("ICG")]
    behind = len(gates) == 1 and abs((gates[0].getBBox().xMin() + gates[0].getBBox().xMax()) / 2 - pin_x.get("clk", 0)) < 2 * dbu \
        and gates[0].getBBox().yMin() == block.getCoreArea().yMin()
    check(behind, "the root clock gate sits in the first row within 2 um of the clock pin")


def check_layers(block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    die = block.getDieArea()
    high = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    high.append(net.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top:
                    high.append(bterm.getName())
    check(not high, f"nothing above {TOP_LAYER} ({len(high)} shapes, first {high[:3]})")

    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        boxes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()] if bterm else []
        straps = {}
        for shape in boxes:
            span = straps.setdefault((shape.yMin(), shape.yMax()), [shape.xMin(), shape.xMax()])
            span[0] = min(span[0], shape.xMin())
            span[1] = max(span[1], shape.xMax())
        on_top = boxes and all(shape.getTechLayer().getName() == TOP_LAYER for shape in boxes)
        full = straps and all(span == [die.xMin(), die.xMax()] for span in straps.values())
        check(bool(on_top and full), f"{name} pins are {len(straps)} {TOP_LAYER} straps across the whole width")


def loads_through_buffers(net, seen=None):
    """Input pins that a net reaches, passing through buffers."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            out = inst.findITerm("Y").getNet()
            if out is not None:
                loads += loads_through_buffers(out)
        else:
            loads.append(iterm)
    return loads


def source_through_buffers(net):
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def check_chains(block, settings):
    scan_in = settings["scan_in_port"]
    scan_out = settings["scan_out_port"]
    enable = settings["scan_enable"]
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain, first {plain[:3]})")
    no_enable = [inst.getName() for inst in flops
                 if source_through_buffers(inst.findITerm("SE").getNet()) != enable]
    check(not no_enable, f"every scan flop's SE comes from {enable} ({len(no_enable)} not)")

    chained = set()
    lengths = []
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{scan_in}\[(\d+)\]", bterm.getName())
        if not match:
            continue
        bit = match.group(1)
        net = bterm.getNet()
        length = 0
        ending = None
        while net is not None and length <= len(flops):
            steps = [iterm for iterm in loads_through_buffers(net)
                     if iterm.getMTerm().getName() == "SI" or iterm.getInst().getName().startswith(f"{scan_out}_gate_")]
            if len(steps) != 1:
                break
            inst = steps[0].getInst()
            if inst.getName().startswith(f"{scan_out}_gate_"):
                ending = inst
                break
            chained.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        closed = False
        if ending is not None:
            out_net = ending.findITerm("Y").getNet()
            closed = [b.getName() for b in out_net.getBTerms()] == [f"{scan_out}[{bit}]"] \
                and source_through_buffers(ending.findITerm("B").getNet()) == enable
        check(closed, f"chain {bit}: {scan_in}[{bit}] through {length} flops to {scan_out}[{bit}], gated by {enable}")
        lengths.append(length)
    check(len(lengths) == CHAINS, f"{len(lengths)} chains, of {CHAINS}")
    check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops are in a chain")
    check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {sorted(set(lengths))} differ by one at most")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -no_splash -exit scripts/check_floorplan.py BLOCK DATABASE")
    block_name, database = sys.argv[1:]
    print(f"check_floorplan: reading the settings of {block_name}")
    settings = read_settings(block_name)
    check_settings(settings)

    print(f"check_floorplan: reading {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    check_outline(block, settings)
    check_pins(block, settings)
    check_layers(block)
    check_chains(block, settings)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
