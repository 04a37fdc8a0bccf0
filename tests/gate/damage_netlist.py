# Damaged netlist copies for the gate-level checks

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_models as gate  # noqa: E402
import scan_flush  # noqa: E402

TAG = "damage_netlist"

# Damage, the chain it is made on at each level, and the flop position in it
CASES = {
    "open_si": "the scan input of one flop is left unconnected",
    "swap_si": "two neighbouring flops of one chain have their scan inputs swapped",
    "tied_se": "one flop has its scan enable tied low",
    "open_se": "the scan enable of one flop is left unconnected",
    "reset_cut": "the register behind axi_bvalid takes its own output, so its reset no longer acts",
    "gate_open": "every clock gate has its enable tied high, so no clock stops in idle",
}
CHAIN = {"alu_tile": 1, "alu_top": 40}
POSITION = 100


def set_pin(text, instance, pin, net):
    """Text of the netlist with one pin of one instance connected to net."""
    body = text[instance.start:instance.end]
    pattern = re.compile(r"\.%s\s*\(\s*[^()]*?\s*\)" % re.escape(pin))
    if not pattern.search(body):
        raise gate.GateError(f"{instance.name} has no pin {pin}")
    body = pattern.sub(lambda match: f".{pin}({net})", body, count=1)
    return text[:instance.start] + body + text[instance.end:]


def net_text(name):
    return name + " " if name.startswith("\\") else name


def chain_flops(module, level, directions):
    chains, _, _ = scan_flush.trace_module(module, directions, {}, scan_flush.CHAINS[level])
    chain = chains[CHAIN[level]]
    if len(chain.flops) <= POSITION + 1:
        raise gate.GateError(f"chain {CHAIN[level]} has only {len(chain.flops)} traced flops")
    by_name = {instance.name: instance for instance in module.instances}
    return [by_name[name] for name in chain.flops]


def bvalid_register(module, directions):
    """The flop that drives axi_bvalid, through buffers and inverters."""
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if directions.get(instance.cell, {}).get(pin) == "output" and len(bits) == 1:
                drivers[bits[0]] = instance
    aliases = {}
    for left, right in module.assigns:
        aliases[left] = right
    net = "axi_bvalid"
    for _ in range(16):
        net = aliases.get(net, net)
        instance = drivers.get(net)
        if instance is None:
            raise gate.GateError(f"no cell drives {net}")
        if scan_flush.FLOP.match(instance.cell):
            return instance
        if not (scan_flush.BUFFER.match(instance.cell) or scan_flush.INVERTER.match(instance.cell)):
            raise gate.GateError(f"axi_bvalid is driven by {instance.cell} {instance.name}, not by a register")
        net = instance.pins["A"][0]
    raise gate.GateError("no register found behind axi_bvalid")


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a netlist.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("level", choices=sorted(CHAIN))
    parser.add_argument("netlist", help="netlist (.v) or database (.odb)")
    parser.add_argument("output", help="damaged netlist to write")
    args = parser.parse_args()
    os.chdir(ROOT)

    try:
        folder = os.path.dirname(os.path.abspath(args.output))
        source = gate.netlist(args.netlist, folder, f"{args.level}_undamaged", TAG)
        models = gate.cell_models(os.path.join(folder, "models"), TAG)
        directions = gate.cell_directions(models)
        modules, text = gate.read_netlist(source)
        module = modules[args.level]

        # Make the damage
        if args.case == "open_si":
            flop = chain_flops(module, args.level, directions)[POSITION]
            text = set_pin(text, flop, "SI", "")
            what = f"{flop.name} SI left open"
        elif args.case == "swap_si":
            flops = chain_flops(module, args.level, directions)
            first, second = flops[POSITION], flops[POSITION + 1]
            edits = [(first, second.pins["SI"][0]), (second, first.pins["SI"][0])]

            # Edit the later instance first, so that the earlier one's offsets hold
            for flop, net in sorted(edits, key=lambda edit: -edit[0].start):
                text = set_pin(text, flop, "SI", net_text(net))
            what = f"SI of {first.name} and {second.name} swapped"
        elif args.case in ("tied_se", "open_se"):
            flop = chain_flops(module, args.level, directions)[POSITION]
            text = set_pin(text, flop, "SE", "1'b0" if args.case == "tied_se" else "")
            what = f"{flop.name} SE {'tied low' if args.case == 'tied_se' else 'left open'}"
        elif args.case == "gate_open":
            gates = [instance for instance in module.instances if instance.cell.startswith("ICG")]
            if not gates:
                raise gate.GateError(f"{args.level} has no clock gate")
            for clock_gate in sorted(gates, key=lambda instance: -instance.start):
                text = set_pin(text, clock_gate, "ENA", "1'b1")
            what = f"ENA of {len(gates)} clock gates tied high"
        else:
            if args.level != "alu_top":
                raise gate.GateError("reset_cut needs alu_top, because the tile has no reset")
            flop = bvalid_register(module, directions)
            text = set_pin(text, flop, "D", net_text(flop.pins["QN"][0]))
            what = f"{flop.name} D taken from its own QN"
    except gate.GateError as error:
        gate.say(TAG, f"FAIL {error}")
        return 1

    with open(args.output, "w") as file:
        file.write(f"// Damaged copy of {args.netlist} by tests/gate/damage_netlist.py: {CASES[args.case]}\n")
        file.write(text)
    gate.say(TAG, f"wrote {args.output}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
