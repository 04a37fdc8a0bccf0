# Cell models and netlists for gate-level simulation

import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEVELS = ("alu_tile", "alu_top")

# The bench's SRAM model, with a package that Icarus can compile
SRAM_MODEL = ["tests/gate/alu_tb_pkg_icarus.sv", "tb/fakeram7_64x256.sv"]


class GateError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def run(tag, command, log_path, timeout, cwd=ROOT, env=None):
    say(tag, f"running {os.path.basename(command[0])}, log {log_path}")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise GateError(f"{os.path.basename(command[0])} ran past {timeout} s (log {log_path})")
        except FileNotFoundError:
            raise GateError(f"{command[0]} is not installed")
    seconds = time.time() - start
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join("    " + line for line in tail))
        raise GateError(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log_path})")
    say(tag, f"{os.path.basename(command[0])} finished in {seconds:.0f} s")
    return seconds


def liberty_files(corner):
    """Standard-cell Liberty of one corner, for every Vt flavour that either level uses."""
    files = []
    for block in LEVELS:
        script = ("source flow/common/config.tcl\nsource flow/$block/setup.tcl\n"
                  f"puts [join [liberty_files {corner} $vt_flavours] \\n]\n")
        result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT,
                                env=dict(os.environ, BLOCK=block))
        if result.returncode != 0:
            raise GateError(f"cannot list the Liberty of {block}: {result.stderr.strip()}")
        for path in result.stdout.split():
            if path not in files:
                files.append(path)
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise GateError(f"Liberty files missing: {missing}")
    return files


def clock_gate_model(name):
    # The enable latch is open while CLK is low, as in the Liberty's
    # latch_posedge_precontrol gate, and the output is CLK AND the latch.
    return (f"module {name} (CLK, ENA, SE, GCLK);\n"
            "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n"
            "  reg enable_latch;\n\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK)\n"
            "      enable_latch = ENA | SE;\n\n"
            "  assign GCLK = CLK & enable_latch;\n"
            "endmodule\n\n")


def physical_cells():
    """Cells of the platform's LEFs with supply pins only (taps, fill, decap)."""
    names = []
    for lef in sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))):
        with open(lef) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            uses = re.findall(r"^\s*USE\s+(\w+)\s*;", match.group(2), re.M)
            pins = re.findall(r"^\s*PIN\s+\S+", match.group(2), re.M)
            signal = len(pins) - sum(1 for use in uses if use in ("POWER", "GROUND"))
            if signal <= 0:
                names.append(match.group(1))
    return names


def cell_models(folder, tag="models"):
    """Verilog models of every cell: read_liberty's for logic and flops, own
    ones for the clock gates, and empty modules for supply-only cells."""
    os.makedirs(folder, exist_ok=True)
    libraries = liberty_files("SS")
    cells_file = os.path.join(folder, "cells.v")
    gates_file = os.path.join(folder, "clock_gates.v")
    physical_file = os.path.join(folder, "physical.v")
    stamp_file = os.path.join(folder, "models.stamp")
    stamp = "\n".join(libraries + [str(os.path.getmtime(__file__))]) + "\n"
    outputs = [cells_file, gates_file, physical_file]
    if all(os.path.exists(path) for path in outputs) and os.path.exists(stamp_file) \
            and open(stamp_file).read() == stamp:
        say(tag, f"cell models in {folder} are up to date")
        return outputs

    # Models of logic cells and flops. read_liberty leaves out each clock
    # gate, whose latch output has no function in the Liberty.
    say(tag, f"building cell models from {len(libraries)} slow-corner Liberty files")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {cells_file}\n"
    script_file = os.path.join(folder, "models.ys")
    with open(script_file, "w") as file:
        file.write(script)
    run(tag, ["yosys", "-q", "-s", script_file], os.path.join(folder, "models.log"), 600)

    # Clock gates of every flavour
    gate_names = []
    for path in libraries:
        if "_SEQ_" not in path:
            continue
        with open(path) as file:
            gate_names += re.findall(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)", file.read(), re.M)
    if not gate_names:
        raise GateError("no ICG cells found in the sequential Liberty")
    with open(gates_file, "w") as file:
        file.write("// Generated by scripts/gate_models.py: clock gates, which read_liberty leaves out\n\n")
        file.writelines(clock_gate_model(name) for name in gate_names)

    # Cells without signal pins
    physical = physical_cells()
    with open(physical_file, "w") as file:
        file.write("// Generated by scripts/gate_models.py: cells with supply pins only\n\n")
        file.writelines(f"module {name} ();\nendmodule\n\n" for name in physical)

    # Check that each kind of cell that the flow uses has a model
    with open(cells_file) as file:
        modeled = set(re.findall(r"^module\s+(\S+?)\s*\(", file.read(), re.M))
    for needed in ("SDFHx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_R", "AND2x2_ASAP7_75t_R"):
        if needed not in modeled:
            raise GateError(f"read_liberty gave no model of {needed}")
    with open(stamp_file, "w") as file:
        file.write(stamp)
    say(tag, f"{len(modeled)} cell models, {len(gate_names)} clock gates, {len(physical)} supply-only cells")
    return outputs


def netlist(source, folder, name, tag):
    """A Verilog netlist of a database, written by OpenROAD, or the netlist given."""
    if not os.path.exists(source):
        raise GateError(f"{source} does not exist")
    if source.endswith(".v"):
        return source
    if not source.endswith(".odb"):
        raise GateError(f"{source} is neither a netlist (.v) nor a database (.odb)")

    # Write from a copy, because the flow may rewrite its database meanwhile
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, f"{name}.odb")
    subprocess.run(["cp", source, copy], check=True)
    target = os.path.join(folder, f"{name}.v")
    script = os.path.join(folder, f"{name}_write.tcl")
    # Leave out taps, fill and decap, as the flow's own netlist does
    with open(script, "w") as file:
        file.write(f"read_db {copy}\n"
                   "set physical {}\n"
                   "foreach lib [[ord::get_db] getLibs] {\n"
                   "  foreach master [$lib getMasters] {\n"
                   "    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {\n"
                   "      lappend physical [$master getName]\n"
                   "    }\n"
                   "  }\n"
                   "}\n"
                   f"write_verilog -remove_cells $physical {target}\n")
    run(tag, ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
        os.path.join(folder, f"{name}_write.log"), 600)
    os.remove(copy)
    say(tag, f"wrote {target} from {source}")
    return target


# Structural netlists: modules, ports, instances and the nets of each pin

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if base == 10:
        bits = bin(int(digits))[2:]
    elif base == 16:
        bits = "".join("x" if c in "xX" else "z" if c in "zZ" else f"{int(c, 16):04b}" for c in digits)
    else:
        bits = digits.lower()
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(text)
                       if not m.group(0).startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token, offset = self.tokens[self.position]
        if expected is not None and token != expected:
            raise GateError(f"netlist: expected '{expected}' at offset {offset}, found '{token}'")
        self.position += 1
        return token

    def offset(self):
        return self.tokens[self.position][1]

    def expression(self, module):
        """The bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = token
        if self.peek() != "[":
            width = module.widths.get(name)
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return [bit_name(name, index) for index in range(high, low + step, step)]
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [bit_name(name, index) for index in range(high, low + step, step)]
        self.take("]")
        return [bit_name(name, high)]

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise GateError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                start = self.offset()
                cell = self.take()
                instance = Instance(cell, self.take(), start)
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    instance.pins[pin] = bits
                self.take(")")
                instance.end = self.tokens[self.position][1] + 1
                self.take(";")
                module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    return Parser(text).modules(), text


def cell_directions(model_files):
    """Pin directions of every cell model."""
    directions = {}
    for path in model_files:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions[match.group(1)] = pins
    return directions
