# Scan shift simulation through every chain

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models as gate  # noqa: E402

TAG = "scan_flush"
DEFAULT_OUT = "build/gate/scan_flush"
DEFAULT_TILE = "build/alu_tile/6_final.odb"

# Chains of each level (Aabenraa-ALU specification, Scan): scan_in[i] shifts
# to scan_out[i]
CHAINS = {"alu_tile": 4, "alu_top": 48}
TILE_CHAINS = 4
TILE_INSTANCE = re.compile(r"g_tile\\?\[(\d+)\\?\]\.u_tile")

FLOP = re.compile(r"^(SDF[HL]|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SCAN_OUT_GATE = re.compile(r"^AND2x")
PIN_BIT = re.compile(r"^\\?(\w+)\[(\d+)\]$")

# Cycles of shift past the longest chain, so that each chain shows at least
# this many bits that passed through every one of its flops
EXTRA_CYCLES = 64


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.length = 0
        self.parity = 0
        self.flops = []
        self.tiles = []
        self.fault = None


class Connectivity:
    """Nets of one module, with their loads, and each instance's pin bits."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.pins = {}
        self.loads = {}
        for instance in module.instances:
            kinds = directions.get(instance.cell, {})
            bits = {}
            for pin, nets in instance.pins.items():
                match = PIN_BIT.match(pin)
                if match and len(nets) == 1:
                    bits[match.group(1), int(match.group(2))] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        bits[pin, index] = net
            self.pins[instance.name] = {key: self.find(net) for key, net in bits.items()}
            for (pin, index), net in self.pins[instance.name].items():
                if kinds.get(pin) != "output":
                    self.loads.setdefault(net, []).append((instance, pin, index))
        self.outputs = {}
        for name, kind in module.directions.items():
            if kind != "output":
                continue
            for bit in self.port_bits(name):
                self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def port_bits(self, name):
        width = self.module.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def pin_net(self, instance, pin, index=0):
        return self.pins[instance.name].get((pin, index))


def enable_nets(nets, port):
    """Nets that carry the scan enable, through buffers."""
    found = set()
    frontier = [nets.find(port)]
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin, _ in nets.loads.get(net, []):
            if BUFFER.match(instance.cell) and pin == "A":
                output = nets.pin_net(instance, "Y")
                if output is not None:
                    frontier.append(output)
    return found


def reach(nets, start, enables, sub_chains):
    """Scan inputs and outputs that a net reaches through buffers, inverters and scan output gates."""
    ends = []
    frontier = [(start, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in nets.outputs.get(net, []):
            if bit.startswith("scan_out["):
                ends.append(("port", bit, parity))
        for instance, pin, index in nets.loads.get(net, []):
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin == "SI":
                ends.append(("flop", instance, parity))
            elif cell in sub_chains and pin == "scan_in":
                ends.append(("tile", (instance, index), parity))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = nets.pin_net(instance, "Y")
                if output is not None:
                    frontier.append((output, parity ^ (1 if INVERTER.match(cell) else 0)))
            elif SCAN_OUT_GATE.match(cell) and pin in ("A", "B"):
                other = nets.pin_net(instance, "B" if pin == "A" else "A")
                output = nets.pin_net(instance, "Y")
                if other in enables and output is not None:
                    frontier.append((output, parity))
    return ends


def trace_module(module, directions, sub_chains, chain_count):
    """Chains of a module, from scan_in[i] through SI and QN to a scan output, and the flops on none."""
    nets = Connectivity(module, directions)
    enables = enable_nets(nets, "scan_en")
    chains = []
    on_chain = set()
    for index in range(chain_count):
        chain = Chain(index)
        chains.append(chain)
        net = nets.find(f"scan_in[{index}]")
        while chain.end is None and chain.fault is None:
            ends = reach(nets, net, enables, sub_chains)
            if not ends:
                chain.fault = f"ends after {chain.length} flops at net {net}, which reaches no scan input or output"
                break
            if len(ends) > 1:
                names = [end[1].name if end[0] == "flop" else str(end[1]) for end in ends[:3]]
                chain.fault = f"forks after {chain.length} flops into {len(ends)} scan inputs ({names})"
                break
            kind, item, parity = ends[0]
            if kind == "port":
                chain.end = int(item[len("scan_out["):-1])
                chain.parity ^= parity
            elif kind == "flop":
                if item.name in on_chain:
                    chain.fault = f"reaches {item.name} a second time after {chain.length} flops"
                    break
                on_chain.add(item.name)
                chain.flops.append(item.name)
                chain.length += 1
                chain.parity ^= parity ^ 1
                net = nets.pin_net(item, "QN")
                if net is None:
                    chain.fault = f"flop {item.name} drives nothing from QN"
            else:
                instance, pin_index = item
                sub = sub_chains[instance.cell].get(pin_index)
                if sub is None or sub.fault is not None or sub.end is None:
                    chain.fault = f"enters {instance.name} at scan_in[{pin_index}], whose chain is broken"
                    break
                chain.tiles.append(f"{instance.name} chain {pin_index}")
                chain.length += sub.length
                chain.parity ^= parity ^ sub.parity
                net = nets.pin_net(instance, "scan_out", sub.end)
                if net is None:
                    chain.fault = f"{instance.name} scan_out[{sub.end}] is not connected"
    flops = [instance for instance in module.instances if FLOP.match(instance.cell)]
    lost = [instance.name for instance in flops if instance.name not in on_chain]
    return chains, lost, len(flops)


def check_trace(chains, lost, flop_count, tag_name):
    """Faults of the traced chains of one module."""
    faults = []
    for chain in chains:
        if chain.fault is not None:
            faults.append(f"{tag_name} chain {chain.start} {chain.fault}")
        elif chain.end != chain.start:
            faults.append(f"{tag_name} chain {chain.start} ends at scan_out[{chain.end}], not scan_out[{chain.start}]")
        elif chain.length == 0:
            faults.append(f"{tag_name} chain {chain.start} holds no flop")
    ends = {chain.end for chain in chains if chain.fault is None}
    for index in range(len(chains)):
        if index not in ends:
            faults.append(f"{tag_name} scan_out[{index}] is reached by no traced chain")
    if lost:
        faults.append(f"{tag_name}: {len(lost)} of {flop_count} flops lie on no chain (first {lost[:3]})")
    return faults


def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    rows = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    with open(path, "w") as file:
        for row in rows:
            file.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return rows


def read_outputs(path, chains, cycles):
    with open(path) as file:
        lines = [line.strip() for line in file if line.strip()]
    if len(lines) != cycles + 1:
        raise gate.GateError(f"the simulation wrote {len(lines)} output lines, expected {cycles + 1}")
    rows = []
    for line in lines:
        if len(line) != chains or not set(line) <= set("01xzXZ"):
            raise gate.GateError(f"unreadable output line '{line[:60]}'")
        rows.append(list(reversed(line.lower())))
    return rows


def compare(chain, pattern, outputs):
    """Verdict of one chain: its output must be its input, delayed by its length and inverted by its parity."""
    length = chain.length
    unknown = 0
    wrong = 0
    first_wrong = None
    for cycle in range(length, len(outputs)):
        seen = outputs[cycle][chain.end]
        want = pattern[cycle - length][chain.start] ^ chain.parity
        if seen not in "01":
            unknown += 1
        elif int(seen) != want:
            wrong += 1
            if first_wrong is None:
                first_wrong = cycle
    checked = len(outputs) - length
    if unknown == 0 and wrong == 0 and checked > 0:
        return f"{checked} bits shifted out as traced", True

    # Look for the delay and polarity that the output does show, over at
    # least 32 bits
    found = None
    for delay in range(1, len(outputs) - 32):
        for polarity in (0, 1):
            if all(outputs[cycle][chain.end] == str(pattern[cycle - delay][chain.start] ^ polarity)
                   for cycle in range(delay, len(outputs))):
                found = (delay, polarity)
                break
        if found:
            break
    text = f"{unknown} unknown and {wrong} wrong of {checked} bits"
    if first_wrong is not None:
        text += f", first wrong at cycle {first_wrong}"
    if found:
        text += f"; the output shows the input after {found[0]} edges, {'inverted' if found[1] else 'not inverted'}"
    return text, False


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlist", help="scan netlist (.v) or database (.odb) of the level")
    parser.add_argument("--tile", default=DEFAULT_TILE,
                        help=f"tile netlist or database under each tile instance of alu_top (default {DEFAULT_TILE})")
    parser.add_argument("--out", default=DEFAULT_OUT, help=f"work folder (default {DEFAULT_OUT})")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.chdir(gate.ROOT)
    out = os.path.join(os.path.abspath(args.out), args.level)
    os.makedirs(out, exist_ok=True)

    try:
        faults = flush(args, out)
    except gate.GateError as error:
        gate.say(TAG, f"FAIL {error}")
        return 1
    if faults:
        for fault in faults:
            gate.say(TAG, f"FAIL {fault}")
        gate.say(TAG, f"FAIL {len(faults)} faults in the scan chains of {args.level}")
        return 1
    gate.say(TAG, f"PASS every chain of {args.level} shifts end to end")
    return 0


def flush(args, out):
    models = gate.cell_models(os.path.join(os.path.dirname(out), "models"), TAG)
    directions = gate.cell_directions(models)

    # Netlists: the level, and the tile under each tile instance of the top
    level_netlist = gate.netlist(args.netlist, out, args.level, TAG)
    netlists = [level_netlist]
    modules, _ = gate.read_netlist(level_netlist)
    if args.level not in modules:
        raise gate.GateError(f"{level_netlist} has no module {args.level}")
    sub_chains = {}
    faults = []
    if args.level == "alu_top":
        tile_netlist = gate.netlist(args.tile, out, "alu_tile", TAG)
        netlists.append(tile_netlist)
        tile_modules, _ = gate.read_netlist(tile_netlist)
        if "alu_tile" not in tile_modules:
            raise gate.GateError(f"{tile_netlist} has no module alu_tile")
        tile_chains, lost, count = trace_module(tile_modules["alu_tile"], directions, {}, TILE_CHAINS)
        faults += check_trace(tile_chains, lost, count, "tile")
        sub_chains["alu_tile"] = {chain.start: chain for chain in tile_chains}
        for chain in tile_chains:
            gate.say(TAG, f"tile chain {chain.start}: traced {chain.length} flops, "
                     f"{'inverting' if chain.parity else 'not inverting'}")
        gate.say(TAG, f"tile netlist {tile_netlist}: {count} flops")

    # Trace every chain of the level
    gate.say(TAG, f"tracing the chains of {level_netlist}")
    chains, lost, count = trace_module(modules[args.level], directions, sub_chains, CHAINS[args.level])
    faults += check_trace(chains, lost, count, args.level)
    gate.say(TAG, f"{count} flops in {args.level}, {count - len(lost)} of them on chains")
    if args.level == "alu_top":
        instances = [instance.name for instance in modules["alu_top"].instances if instance.cell == "alu_tile"]
        if len(instances) != 8 or not all(TILE_INSTANCE.search(name) for name in instances):
            faults.append(f"alu_top has {len(instances)} tile instances, not the 8 of g_tile[t].u_tile")
    good = [chain for chain in chains if chain.fault is None and chain.end == chain.start and chain.length > 0]
    if not good:
        faults.append("no chain could be traced, so nothing was simulated")
        return faults

    # Pattern longer than the longest chain, shifted with scan_en and scan_mode high
    longest = max(chain.length for chain in good)
    cycles = longest + EXTRA_CYCLES
    pattern_file = os.path.join(out, "pattern.txt")
    pattern = write_pattern(pattern_file, CHAINS[args.level], cycles, args.seed)
    gate.say(TAG, f"shifting {cycles} cycles of a random pattern (seed {args.seed}), longest chain {longest}")
    bench = f"tests/gate/{args.level}_gate_tb.sv"
    image = os.path.join(out, "shift.vvp")
    sources = ["rtl/alu_pkg.sv"] + (gate.SRAM_MODEL if args.level == "alu_top" else []) + models + netlists + [bench]
    gate.run(TAG, ["iverilog", "-g2012", "-o", image, "-s", f"{args.level}_gate_tb"] + sources,
             os.path.join(out, "compile.log"), 900)
    outputs_file = os.path.join(out, "shift_out.txt")
    gate.run(TAG, ["vvp", "-n", image, "+run=shift", f"+cycles={cycles}", f"+pattern={pattern_file}",
                   f"+out={outputs_file}"], os.path.join(out, "shift.log"), 1800)
    outputs = read_outputs(outputs_file, CHAINS[args.level], cycles)

    # Verdict of each chain
    for chain in chains:
        if chain not in good:
            gate.say(TAG, f"chain {chain.start}: FAIL, not traced ({chain.fault or 'wrong end'})")
            continue
        text, passed = compare(chain, pattern, outputs)
        through = f", through {len(chain.tiles)} tile chain" if chain.tiles else ""
        gate.say(TAG, f"chain {chain.start}: {chain.length} flops{through}, "
                 f"{'inverting' if chain.parity else 'not inverting'}: {'ok' if passed else 'FAIL'}, {text}")
        if not passed:
            faults.append(f"chain {chain.start}: {text}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
