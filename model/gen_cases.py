#!/usr/bin/env python3
# Testbench cases from the reference model

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import alu_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py"

# Record layouts, as in tb/alu_tb_pkg.sv
HDR_RECORD_DIGITS = 1320 // 4
ADATA_LSB = 1024
ADDR0_LSB = 1280
ADDR1_LSB = 1288
HIT0_BIT = 1296
HIT1_BIT = 1300
GAP_LSB = 1304
MAX_HEADERS = 4096
MAX_SCRIPT = 8192

END = 0x00
BEGIN = 0x01
WAIT = 0x02
WRITE = 0x03
READ = 0x04
POLL = 0x05
TRAFFIC = 0x06
TRAFFIC_WAIT = 0x07
DRAIN = 0x08
RESET_CORE = 0x09
RESET_AXI = 0x0A
MBIST_MODE = 0x0B
MBIST_START = 0x0C
MBIST_WAIT = 0x0D
STUCK = 0x0E
MARK = 0x0F
WRITE_READ = 0x10
BACKGROUND = 0x11
SCAN = 0x12
SCAN_MODE = 0x13

BEGIN_KEY = 0xA1B0
POLL_LIMIT = 2000

STATUS_PENDING = 0x7


class Case:
    """A bench run: its script, its header records and their expected results, kept in step with the model."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.Block()
        self.script = []
        self.records = []
        self.expected = []
        self.loop = None
        self.op(BEGIN, BEGIN_KEY, note=f"case {name}")

    # Script records

    def op(self, code, a=0, b=0, c=0, d=0, note=""):
        self.script.append((code, a & 0xFFFFFF, b & m.MASK32, c & m.MASK32, d & m.MASK32, note))

    def write(self, address, data, strobe=0xF, note=""):
        response = self.model.write(address, data, strobe)
        self.op(WRITE, address, data, 0, strobe | response << 4, note or f"write {address:03x}")
        self.settle()
        self.check_loop()
        return response

    def read(self, address, note=""):
        response, data = self.model.read(address)
        mask = 0 if data is None else m.MASK32
        self.op(READ, address, data or 0, mask, response << 4, note or f"read {address:03x}")

    def poll(self, address, want, mask, limit=POLL_LIMIT, note=""):
        response, data = self.model.read(address)
        assert response == m.OKAY and data & mask == want, f"{self.name}: poll of {address:03x} cannot end"
        self.op(POLL, address, want, mask, limit, note or f"poll {address:03x}")

    def write_read(self, address, data):
        """A write and a read presented together, so that both are held and served in turn."""
        write_response, (read_response, read_data) = self.model.write_and_read(address, data, address)
        first = "read" if read_data != data else "write"
        self.op(WRITE_READ, address, data, read_data, write_response << 4 | read_response << 8, f"write and read {address:03x}, {first} first")

    def wait(self, cycles):
        self.op(WAIT, cycles, note=f"wait {cycles}")

    def mark(self, which):
        self.op(MARK, which, note="traffic end" if which else "traffic start")

    # Staging register and commands

    def stage(self, word, note="stage"):
        for index in range(m.STAGE_WORDS):
            self.write(4 * index, (word >> (32 * index)) & m.MASK32, note=f"{note} {index}")

    def command(self, operation, table=0, address=0, extra=0):
        data = operation << 12 | table << 8 | address | extra
        names = {m.CMD_COMMIT: "commit", m.CMD_READBACK: "read-back", m.CMD_ABORT: "abort", 0: "no command"}
        return self.write(m.ADDR_CMD, data, note=f"{names[operation]} table {table} address {address}")

    def wait_idle_command(self):
        self.poll(m.ADDR_STATUS, 0, 1, note="until no command is pending")

    def load(self, table, address, word):
        self.stage(word, note=f"word for table {table} address {address}")
        self.command(m.CMD_COMMIT, table, address)
        self.wait_idle_command()

    def read_staging(self):
        for index in range(m.STAGE_WORDS):
            self.read(4 * index, note=f"staging {index}")

    # Header traffic

    def header(self, data, adata, hit0, address0, hit1, address1, gap=0):
        return {"data": data, "adata": adata, "hit": [hit0, hit1], "addr": [address0, address1], "gap": gap}

    def add_records(self, headers, loop=False):
        """Append records; run them through the model once, as the bench plays them."""
        first = len(self.records)
        for header in headers:
            for _ in range(header["gap"]):
                self.model.cycle(None)
            self.records.append(header)
            self.expected.append(self.model.cycle(header))
        if loop:
            self.check_loop_blocks(first, len(headers))
        return first, len(headers)

    def check_loop_blocks(self, first, count):
        """A looped block must not let a pending command run, since the bench repeats it an unknown number of times."""
        pending = self.model.pending
        for header in self.records[first:first + count]:
            if pending is not None:
                assert header["gap"] == 0 and self.model.reads(header, pending[1]), f"{self.name}: a pending command could land in a loop"

    def check_loop(self):
        """State that changes while a loop runs must not change what the loop's headers give."""
        if self.loop is None:
            return
        first, count = self.loop
        for index in range(first, first + count):
            assert self.model.header_result(self.records[index]) == self.expected[index], f"{self.name}: loop record {index} changed"
        self.check_loop_blocks(first, count)

    def settle(self):
        """Run a pending command where the running traffic leaves its memory a free edge."""
        if self.model.pending is None:
            return
        table = self.model.pending[1]
        if self.loop is None:
            self.model.free_edge(None)
            return
        first, count = self.loop
        if any(header["gap"] or not self.model.reads(header, table) for header in self.records[first:first + count]):
            operation, table, address = self.model.pending
            for header in self.records[first:first + count]:
                if self.model.reads(header, table):
                    assert operation == m.CMD_READBACK or header["addr"][table] != address, f"{self.name}: a loop reads a word that changes under it"
            self.model.free_edge(None)

    def play(self, headers, note="play"):
        """Play headers once, after the running segment, and wait for them to be driven."""
        first, count = self.add_records(headers)
        self.loop = None
        self.op(TRAFFIC, first, count, 0, note=f"{note}: {count} headers")
        self.op(TRAFFIC_WAIT)
        self.settle()

    def start_loop(self, headers, note="loop"):
        self.loop = None
        first, count = self.add_records(headers, loop=True)
        self.loop = (first, count)
        self.op(TRAFFIC, first, count, 1, note=f"{note}: {count} headers")

    def switch(self, headers, note="switch"):
        """Leave the loop at a record boundary for headers played once."""
        self.loop = None
        first, count = self.add_records(headers)
        self.op(TRAFFIC, first, count, 0, note=f"{note}: {count} headers")
        self.op(TRAFFIC_WAIT)
        self.settle()

    def stop_loop(self):
        self.loop = None
        self.op(TRAFFIC, 0, 0, 0, note="stop traffic")
        self.op(TRAFFIC_WAIT)
        self.settle()

    def drain(self):
        self.op(DRAIN, note="drain")

    # Random stimulus

    def container(self):
        choice = self.rng.random()
        if choice < 0.08:
            return self.rng.choice([0, 1, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF])
        if choice < 0.16:
            return self.rng.randrange(16)
        return self.rng.getrandbits(32)

    def random_header_data(self):
        values = [self.container() for _ in range(m.CONTAINERS)]
        for _ in range(4):
            values[self.rng.randrange(32)] = values[self.rng.randrange(32)]
        return m.header_of(values)

    def random_adata(self):
        return sum(self.container() << (32 * index) for index in range(m.ADATA_WORDS))

    def random_select(self):
        region = self.rng.random()
        if region < 0.55:
            return self.rng.randrange(32)
        if region < 0.75:
            return 32 + self.rng.randrange(8)
        if region < 0.87:
            return 40
        return 41 + self.rng.randrange(23)

    def random_slot(self, op):
        if op == m.OP_DEPOSIT and self.rng.random() < 0.8:
            low = self.rng.randrange(32)
            high = self.rng.randrange(low, 32)
            field = m.deposit_field(self.rng.randrange(32), low, high) | self.rng.getrandbits(9) << 15
        else:
            field = self.rng.getrandbits(24)
        return m.slot(op, self.random_select(), self.random_select(), field)

    def random_word(self, ops, nop_share=0.0):
        slots = []
        for _ in range(m.CONTAINERS):
            if self.rng.random() < nop_share:
                slots.append(m.slot(m.OP_NOP, self.rng.randrange(64), self.rng.randrange(64), self.rng.getrandbits(24)) if self.rng.random() < 0.5 else 0)
            else:
                slots.append(self.random_slot(self.rng.choice(ops)))
        return m.word_from_slots(slots)

    def random_header(self, hits, addresses, gap=0):
        """hits: chance of a hit for each table; addresses: the words each table may hit."""
        hit = [self.rng.random() < hits[table] for table in range(2)]
        address = [self.rng.choice(addresses[table]) if hit[table] else self.rng.randrange(64) for table in range(2)]
        return self.header(self.random_header_data(), self.random_adata(), hit[0], address[0], hit[1], address[1], gap)

    # Resets, BIST and the rest

    def reset_core(self, hold, headers=None):
        """Assert rst_n; halfway through, the traffic switches to headers that give the same result either side of the reset, or stops."""
        assert hold >= 2 * 10, f"{self.name}: the core must be in reset when the traffic switches"
        self.model.reset_core()
        self.loop = None
        first, count = 0, 0
        if headers:
            first, count = self.add_records(headers, loop=True)
            for index in range(first, first + count):
                assert not any(self.records[index]["hit"]), f"{self.name}: headers across a reset must miss"
            self.loop = (first, count)
        self.op(RESET_CORE, hold, first, count, 1, note=f"core reset for {hold} cycles")

    def reset_axi(self, hold, read_in_flight=True):
        self.model.reset_axi()
        self.op(RESET_AXI, hold, 0, 0, int(read_in_flight), note=f"AXI reset for {hold} cycles")
        self.check_loop()

    def mbist_mode(self, mode):
        self.model.set_mbist_mode(mode)
        self.op(MBIST_MODE, int(mode), note=f"mbist_mode {int(mode)}")
        self.check_loop()

    def mbist_start(self):
        assert self.loop is None
        self.model.start_mbist()
        self.op(MBIST_START, note="mbist_start")

    def mbist_wait(self):
        self.model.finish_mbist()
        done, fail = self.model.mbist_pins()
        assert done
        self.op(MBIST_WAIT, 0, int(fail), note=f"mbist_done, mbist_fail {int(fail)}")

    def stuck(self, memory, macro, bit, value):
        self.model.stuck = [(memory, macro, bit, value)]
        self.op(STUCK, 1, m.IMEM_MACROS * memory + macro, bit, value, note=f"stuck bit {bit} of memory {memory} macro {macro} at {value}")

    def unstuck(self):
        self.model.stuck = []
        self.op(STUCK, 0, note="no stuck bit")

    def background(self, on):
        """Writes and reads of ID on both channels; the write is refused and the read returns ID."""
        assert self.model.write(m.ADDR_ID, m.MASK32) == m.SLVERR
        self.op(BACKGROUND, int(on), m.id_value(self.model.reach), m.ADDR_ID, note="background AXI " + ("on" if on else "off"))

    def scan(self, on):
        self.op(SCAN, int(on), note="scan_in pattern " + ("on" if on else "off"))

    def scan_mode(self, on):
        """scan_mode high with scan_en low is capture mode: the reset pins drive the synchronized resets directly."""
        self.op(SCAN_MODE, int(on), note=f"scan_mode {int(on)}")

    def end(self):
        assert self.loop is None, f"{self.name}: a loop still runs at the end"
        self.drain()
        self.op(END, note="end")

    # Files

    def save(self, folder):
        assert len(self.records) <= MAX_HEADERS and len(self.script) <= MAX_SCRIPT
        first_line = f"// Generated by {COMMAND}, case {self.name}; do not edit\n"
        lines = [first_line]
        for code, a, b, c, d, note in self.script:
            value = code << 120 | a << 96 | b << 64 | c << 32 | d
            lines.append(f"{value:032x} // {note}\n" if note else f"{value:032x}\n")
        write(os.path.join(folder, f"{self.name}.script.hex"), lines)
        lines = [first_line]
        for header in self.records or [self.header(0, 0, False, 0, False, 0)]:
            value = (header["data"] | header["adata"] << ADATA_LSB | header["addr"][0] << ADDR0_LSB | header["addr"][1] << ADDR1_LSB
                     | int(header["hit"][0]) << HIT0_BIT | int(header["hit"][1]) << HIT1_BIT | header["gap"] << GAP_LSB)
            lines.append(f"{value:0{HDR_RECORD_DIGITS}x}\n")
        write(os.path.join(folder, f"{self.name}.hdr.hex"), lines)
        lines = [first_line] + [f"{value:0256x}\n" for value in self.expected or [0]]
        write(os.path.join(folder, f"{self.name}.exp.hex"), lines)
        return sum(os.path.getsize(os.path.join(folder, f"{self.name}.{kind}.hex")) for kind in ("script", "hdr", "exp"))


def write(path, lines):
    with open(path, "w") as file:
        file.writelines(lines)


# Cases

def load_words(case, tables, count, ops, nop_share=(0.0, 0.0)):
    words = {}
    for table in tables:
        for address in range(count):
            words[table, address] = case.random_word(ops, nop_share[table])
            case.load(table, address, words[table, address])
    return words


def peak_load(case):
    """The words of the peak workload: every ALU runs DEPOSIT, from table 0 or else table 1."""
    for address in range(8):
        case.load(0, address, case.random_word([m.OP_DEPOSIT], nop_share=0.5))
        case.load(1, address, case.random_word([m.OP_DEPOSIT]))
    case.write(m.ADDR_CTRL, 3)


def case_workload():
    case = Case("workload", 1)
    peak_load(case)
    case.mark(0)
    headers = [case.random_header([1.0, 1.0], [range(8), range(8)]) for _ in range(1500)]
    case.play(headers, note="back-to-back headers hitting both tables")
    case.drain()
    case.mark(1)
    case.end()
    return case


def case_idle():
    case = Case("idle", 1)
    peak_load(case)
    case.mark(0)
    case.wait(1500)
    case.mark(1)
    case.end()
    return case


def opcode_word(case, op):
    """Every ALU runs op; half the compares see equal operands."""
    slots = []
    for _ in range(m.CONTAINERS):
        value = case.random_slot(op)
        if op in (m.OP_CMPEQ, m.OP_CMPNE, m.OP_CMPLTU, m.OP_CMPLTS) and case.rng.random() < 0.5:
            source = case.random_select()
            value = m.slot(op, source, source, value & 0xFFFFFF)
        slots.append(value)
    return m.word_from_slots(slots)


def case_random():
    case = Case("random", 3)
    every_op = list(range(1, 16))
    case.scan(True)
    load_words(case, (0,), 12, every_op, nop_share=(0.4, 0.0))
    for op in every_op:
        case.load(1, op - 1, opcode_word(case, op))
    loaded = [range(12), range(15)]
    anywhere = [range(64), range(64)]
    for enables, count in ((3, 500), (1, 150), (2, 150), (0, 100), (3, 100)):
        case.write(m.ADDR_CTRL, enables)
        addresses = [loaded[table] if enables >> table & 1 else anywhere[table] for table in range(2)]
        headers = []
        for _ in range(count):
            gap = 0 if case.rng.random() < 0.7 else case.rng.randrange(1, 6)
            headers.append(case.random_header([0.7, 0.7], addresses, gap))
        case.play(headers, note=f"random headers, enables {enables}")
    case.scan(False)
    case.end()
    return case


def case_gaps():
    case = Case("gaps", 4)
    load_words(case, (0, 1), 2, list(range(1, 13)), nop_share=(0.3, 0.0))
    case.write(m.ADDR_CTRL, 3)
    headers = []
    for gap in (0, 1, 2, 3, 4, 5, 5, 4, 3, 2, 1, 0):
        for _ in range(3):
            headers.append(case.random_header([0.9, 0.9], [range(2), range(2)], gap))
    for gap in (40, 9, 8, 7, 6, 300):
        headers.append(case.random_header([1.0, 1.0], [range(2), range(2)], gap))
    headers.append(case.random_header([1.0, 0.0], [range(2), range(2)], 1000))
    headers.append(case.random_header([0.0, 0.0], [range(2), range(2)], 200))
    headers.append(case.random_header([1.0, 1.0], [range(2), range(2)], 0))
    case.play(headers, note="single headers after gaps")
    case.end()
    return case


RESERVED_CMD = ~m.CMD_FIELDS & m.MASK32


def case_registers():
    case = Case("registers", 5)

    # Serve a write and a read that arrive together, the write first after reset
    case.write_read(m.ADDR_STAGE0 + 4 * 7, 0x5EED0007)

    # The kind of request served last waits when both are held
    case.write(m.ADDR_STAGE0 + 4 * 8, 0x00000808)
    case.write_read(m.ADDR_STAGE0 + 4 * 8, 0x80808080)
    case.write_read(m.ADDR_STAGE0 + 4 * 8, 0x08080808)
    case.read(m.ADDR_ID)
    case.write_read(m.ADDR_STAGE0 + 4 * 8, 0x5EED0008)

    # Read-only and unmapped addresses
    case.read(m.ADDR_ID)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CTRL)
    case.read(m.ADDR_CMD)
    case.write(m.ADDR_ID, 0xFFFFFFFF)
    case.write(m.ADDR_STATUS, 0xFFFFFFFF)
    case.read(m.ADDR_ID)
    case.read(m.ADDR_STATUS)
    for address in (0x0A0, 0x0A4, 0x0FC, 0x110, 0x114, 0x1FC, 0x200, 0x400, 0x800, 0xFFC, 0x0A2, 0x113):
        case.read(address)
        case.write(address, 0x12345678)

    # Every staging register, with the low address bits ignored
    for index in range(m.STAGE_WORDS):
        case.write(4 * index + (index % 4), (0x01010101 * (index + 1)) ^ (1 << (index % 32)))
    for index in range(m.STAGE_WORDS):
        case.read(4 * index + ((index + 1) % 4))
    for index in range(m.STAGE_WORDS):
        case.write(4 * index, ~((0x01010101 * (index + 1)) ^ (1 << (index % 32))) & m.MASK32)
    case.read_staging()

    # Partial strobes change nothing
    for strobe in (0x0, 0x1, 0x2, 0x4, 0x8, 0x7, 0xE, 0xB):
        case.write(m.ADDR_STAGE0 + 4 * (strobe % 40), 0xA5A5A5A5, strobe)
        case.read(m.ADDR_STAGE0 + 4 * (strobe % 40))
        case.write(m.ADDR_CTRL, 0x3, strobe)
        case.read(m.ADDR_CTRL)
        case.write(m.ADDR_CMD, m.CMD_COMMIT << 12 | 5, strobe)
        case.read(m.ADDR_STATUS)
        case.read(m.ADDR_CMD)

    # Control fields, with reserved bits written as ones
    for value in (0xFFFFFFFF, 0x00000000, 0x00000001, 0x00000002, 0xFFFFFFFC, 0x80000003):
        case.write(m.ADDR_CTRL, value)
        case.read(m.ADDR_CTRL)
    case.write(m.ADDR_CTRL, 0)

    # Requests to other registers leave the staging register alone
    case.stage(case.random_word(list(range(1, 13))), note="staging pattern")
    for address in (m.ADDR_CMD, m.ADDR_STATUS, m.ADDR_CTRL, m.ADDR_ID, 0x1A0, 0x19C):
        case.read(address)
        case.write(address, 0xFFFFFFFF if address != m.ADDR_CMD else m.CMD_ABORT << 12 | 0xFFFFCEC0)
    case.read_staging()
    case.read_staging()

    # Commands while idle: no command, abort, commit and read-back
    case.command(0)
    case.read(m.ADDR_CMD)
    case.command(0, 1, 63, RESERVED_CMD & ~0x3000)
    case.command(m.CMD_ABORT)
    case.read(m.ADDR_CMD)
    load_words(case, (0, 1), 4, list(range(1, 13)), nop_share=(0.3, 0.0))
    case.read(m.ADDR_CMD)
    case.command(m.CMD_READBACK, 0, 2)
    case.wait_idle_command()
    case.read(m.ADDR_CMD)
    case.read_staging()
    case.write(m.ADDR_CTRL, 3)

    # Traffic that reads table 0 at every edge and table 1 at most
    hot0 = [case.random_header([1.0, 0.7], [range(4), range(4)]) for _ in range(24)]
    case.start_loop(hot0, note="table 0 hit at every edge")

    # Commit and read-back of table 1 find free edges
    case.read(m.ADDR_ID)
    case.stage(case.random_word(list(range(1, 13))), note="word for table 1 address 10")
    case.command(m.CMD_COMMIT, 1, 10, RESERVED_CMD & ~0x3000)
    case.wait_idle_command()
    case.read(m.ADDR_CMD)
    case.command(m.CMD_READBACK, 1, 2)
    case.wait_idle_command()
    case.read_staging()
    case.command(m.CMD_READBACK, 1, 10)
    case.wait_idle_command()
    case.read_staging()
    case.write(m.ADDR_CTRL, 3)
    case.read(m.ADDR_CTRL)

    # A read-back of table 0 stays pending, and refusals change nothing
    case.command(m.CMD_READBACK, 0, 3)
    for _ in range(3):
        case.read(m.ADDR_STATUS)
        case.wait(30)
    case.write(m.ADDR_STAGE0 + 4 * 9, 0x99999999)
    case.read(m.ADDR_STAGE0 + 4 * 9)
    case.command(m.CMD_COMMIT, 0, 7)
    case.command(m.CMD_READBACK, 1, 1)
    case.command(0, 0, 0)
    case.read(m.ADDR_CMD)
    case.read(m.ADDR_STATUS)
    case.write(m.ADDR_CTRL, 3)
    case.read(m.ADDR_STAGE0 + 4 * 39)
    case.command(m.CMD_ABORT, 1, 5)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CMD)
    case.command(m.CMD_ABORT)
    case.read(m.ADDR_STATUS)

    # A commit of table 0 stays pending until aborted
    case.command(m.CMD_COMMIT, 0, 9)
    case.read(m.ADDR_STATUS)
    case.write(m.ADDR_STAGE0, 1)
    case.read(m.ADDR_CMD)
    case.command(m.CMD_ABORT, 0, 0, RESERVED_CMD & ~0x3000)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CMD)

    # Traffic that reads table 1 at every edge
    hot1 = [case.random_header([0.6, 1.0], [range(4), range(4)]) for _ in range(24)]
    case.switch([case.random_header([1.0, 1.0], [range(4), range(4)])])
    case.start_loop(hot1, note="table 1 hit at every edge")
    case.command(m.CMD_COMMIT, 1, 11)
    case.read(m.ADDR_STATUS)
    case.command(m.CMD_ABORT)
    case.command(m.CMD_READBACK, 1, 0)
    case.read(m.ADDR_STATUS)
    case.wait(50)
    case.read(m.ADDR_STATUS)
    case.command(m.CMD_ABORT)
    case.read(m.ADDR_STATUS)
    case.command(m.CMD_READBACK, 0, 1)
    case.wait_idle_command()
    case.read_staging()
    case.stop_loop()
    case.write(m.ADDR_CTRL, 0)
    case.read(m.ADDR_CTRL)
    case.end()
    return case


def case_commit():
    case = Case("commit", 6)
    ops = list(range(1, 13))
    load_words(case, (0, 1), 4, ops, nop_share=(0.2, 0.0))
    case.write(m.ADDR_CTRL, 3)
    addresses = [range(4), range(4)]
    on_two = [[2], range(4)]

    # Commit while idle, then a header that runs the new word
    case.stage(case.random_word(ops), note="new word")
    case.command(m.CMD_COMMIT, 0, 2)
    case.wait_idle_command()
    case.play([case.random_header([1.0, 0.5], on_two)], note="first header on the new word")
    case.play([case.random_header([1.0, 0.5], on_two, gap=case.rng.randrange(3)) for _ in range(8)])

    # Hits at every edge hold a commit until it is aborted
    case.start_loop([case.random_header([1.0, 0.5], on_two) for _ in range(16)], note="table 0 address 2 at every edge")
    case.stage(case.random_word(ops), note="word that is aborted")
    case.command(m.CMD_COMMIT, 0, 2)
    for _ in range(4):
        case.read(m.ADDR_STATUS)
        case.wait(60)
    case.read(m.ADDR_STATUS)
    case.command(m.CMD_ABORT)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CMD)
    case.switch([case.random_header([1.0, 0.5], on_two, gap=3)] + [case.random_header([1.0, 0.5], on_two) for _ in range(6)],
                note="old word after the abort")

    # A commit lands in a one-cycle gap, with no torn word
    case.start_loop([case.random_header([1.0, 0.5], on_two) for _ in range(16)], note="table 0 address 2 at every edge")
    case.stage(case.random_word(ops), note="word for the gap")
    case.command(m.CMD_COMMIT, 0, 2)
    case.read(m.ADDR_STATUS)
    case.switch([case.random_header([1.0, 0.5], on_two, gap=1)] + [case.random_header([1.0, 0.5], on_two) for _ in range(12)],
                note="new word after a one-cycle gap")
    case.wait_idle_command()

    # A header that misses the table leaves a free edge too
    case.start_loop([case.random_header([1.0, 1.0], on_two) for _ in range(16)], note="table 0 address 2 at every edge")
    case.stage(case.random_word(ops), note="word for a missing header")
    case.command(m.CMD_COMMIT, 0, 2)
    case.read(m.ADDR_STATUS)
    case.switch([case.random_header([0.0, 1.0], on_two)] + [case.random_header([1.0, 0.5], on_two) for _ in range(12)],
                note="new word after a header that misses")
    case.wait_idle_command()

    # Hits of a disabled table leave its memory free
    case.write(m.ADDR_CTRL, 1)
    case.start_loop([case.random_header([0.5, 1.0], [range(4), [1]]) for _ in range(16)], note="disabled table 1 at every edge")
    case.stage(case.random_word(ops), note="word for table 1 address 1")
    case.command(m.CMD_COMMIT, 1, 1)
    case.wait_idle_command()
    case.stop_loop()
    case.write(m.ADDR_CTRL, 3)
    case.play([case.random_header([0.5, 1.0], [range(4), [1]]) for _ in range(6)], note="table 1 address 1")

    # Read-back waits for a gap and fills the staging register
    case.start_loop([case.random_header([0.5, 1.0], [range(4), [1, 3]]) for _ in range(16)], note="table 1 at every edge")
    case.command(m.CMD_READBACK, 1, 3)
    case.read(m.ADDR_STATUS)
    case.switch([case.random_header([0.5, 1.0], addresses, gap=1)] + [case.random_header([0.5, 1.0], addresses) for _ in range(4)],
                note="one-cycle gap for the read-back")
    case.wait_idle_command()
    case.read_staging()

    # Read-back under traffic with free edges
    case.start_loop([case.random_header([0.8, 0.8], addresses, gap=case.rng.choice([0, 0, 0, 1])) for _ in range(32)], note="mixed traffic")
    for table, address in ((0, 1), (1, 2), (0, 2)):
        case.command(m.CMD_READBACK, table, address)
        case.wait_idle_command()
        case.read_staging()
    case.stop_loop()
    case.end()
    return case


def case_reset_core():
    case = Case("reset_core", 7)
    ops = list(range(1, 13))
    load_words(case, (0, 1), 4, ops, nop_share=(0.2, 0.0))
    case.write(m.ADDR_CTRL, 3)
    on_one = [[1], range(4)]

    # A commit held by hits at every edge
    case.start_loop([case.random_header([1.0, 0.6], on_one) for _ in range(16)], note="table 0 address 1 at every edge")
    lost = case.random_word(ops)
    case.stage(lost, note="word that the reset drops")
    case.command(m.CMD_COMMIT, 0, 1)
    case.read(m.ADDR_STATUS)
    case.background(True)
    case.wait(40)

    # Reset the core alone, with AXI requests and headers at every cycle
    misses = [case.random_header([0.0, 0.0], on_one) for _ in range(16)]
    case.reset_core(24, misses)
    case.wait(30)
    case.background(False)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CTRL)
    case.read(m.ADDR_CMD)
    case.read_staging()

    # The dropped commit left the old word
    case.write(m.ADDR_CTRL, 3)
    case.switch([case.random_header([1.0, 0.6], on_one) for _ in range(8)], note="old word after the reset")

    # A staging write and a commit after the reset
    case.start_loop(misses, note="headers that miss")
    case.write(m.ADDR_STAGE0 + 4 * 5, 0x0BADCAFE)
    case.stage(case.random_word(ops), note="word after the reset")
    case.command(m.CMD_COMMIT, 0, 1)
    case.wait_idle_command()
    case.switch([case.random_header([1.0, 0.6], on_one) for _ in range(8)], note="new word")

    # Core resets at every phase of the AXI requests, each of which must be answered
    case.write(m.ADDR_CTRL, 3)
    case.start_loop(misses, note="headers that miss")
    case.background(True)
    for phase in range(8):
        case.wait(31 + phase)
        case.reset_core(20, misses)
    case.wait(20)
    case.background(False)
    case.read(m.ADDR_CTRL)

    # A core reset during idle, and one in capture mode
    case.stop_loop()
    case.drain()
    case.reset_core(20)
    case.read(m.ADDR_CTRL)
    case.scan_mode(True)
    case.reset_core(20)
    case.read(m.ADDR_ID)
    case.scan_mode(False)
    case.play([case.random_header([1.0, 1.0], on_one) for _ in range(4)], note="enables are clear")
    case.end()
    return case


def case_reset_axi():
    case = Case("reset_axi", 8)
    ops = list(range(1, 13))
    load_words(case, (0, 1), 4, ops, nop_share=(0.2, 0.0))
    case.write(m.ADDR_CTRL, 3)
    on_three = [[3], range(4)]

    # A commit held by hits at every edge
    case.start_loop([case.random_header([1.0, 0.6], on_three) for _ in range(16)], note="table 0 address 3 at every edge")
    case.stage(case.random_word(ops), note="word that the reset drops")
    case.command(m.CMD_COMMIT, 0, 3)
    case.read(m.ADDR_STATUS)

    # Reset the AXI domain alone, with a read in flight
    case.reset_axi(16)
    case.write(m.ADDR_STAGE0 + 4 * 3, 0x600DF00D)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CTRL)
    case.read(m.ADDR_CMD)
    case.read(m.ADDR_STAGE0 + 4 * 3)
    case.read(m.ADDR_STAGE0 + 4 * 4)

    # A new commit lands in the next gap
    case.stage(case.random_word(ops), note="word after the reset")
    case.command(m.CMD_COMMIT, 0, 3)
    case.read(m.ADDR_STATUS)
    case.switch([case.random_header([1.0, 0.6], on_three, gap=1)] + [case.random_header([1.0, 0.6], on_three) for _ in range(8)],
                note="new word after a one-cycle gap")
    case.wait_idle_command()

    # AXI resets at several phases of a read in flight
    for phase in range(4):
        case.wait(phase)
        case.reset_axi(12)
        case.read(m.ADDR_ID)

    # An AXI reset in capture mode, where the pin drives the synchronized reset
    case.scan_mode(True)
    case.reset_axi(12, read_in_flight=False)
    case.read(m.ADDR_ID)
    case.scan_mode(False)

    # Reset the AXI domain while idle, then a write and a read together
    case.reset_axi(10, read_in_flight=False)
    case.write_read(m.ADDR_STAGE0 + 4 * 11, 0x0FF1CE11)
    case.read(m.ADDR_CMD)
    case.end()
    return case


def case_mbist():
    case = Case("mbist", 9)
    ops = list(range(1, 13))
    load_words(case, (0, 1), 2, ops, nop_share=(0.2, 0.0))
    case.load(0, 5, 0)
    case.write(m.ADDR_CTRL, 3)
    case.play([case.random_header([1.0, 1.0], [range(2), range(2)]) for _ in range(4)], note="normal headers")

    # A start pulse outside mbist mode does nothing
    case.op(MBIST_START, note="mbist_start outside mbist mode")
    case.wait(20)
    case.read(m.ADDR_STATUS)

    # Enter mbist mode with a commit pending behind hits on an empty word
    case.start_loop([case.random_header([1.0, 0.0], [[5], [0]]) for _ in range(8)], note="table 0 empty word at every edge")
    case.stage(case.random_word(ops), note="word that mbist mode cancels")
    case.command(m.CMD_COMMIT, 0, 5)
    case.read(m.ADDR_STATUS)
    case.mbist_mode(True)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CTRL)

    # Headers pass unchanged and commands are refused
    case.switch([case.random_header([1.0, 1.0], [range(2), range(2)]) for _ in range(12)], note="hits in mbist mode")
    case.command(m.CMD_COMMIT, 1, 0)
    case.command(m.CMD_READBACK, 1, 0)
    case.write(m.ADDR_CTRL, 3)
    case.read(m.ADDR_CTRL)
    case.write(m.ADDR_STAGE0, 0x12345678)
    case.read(m.ADDR_STAGE0)
    case.command(m.CMD_ABORT)
    case.read(m.ADDR_STATUS)
    case.drain()

    # A clean memory passes
    case.mbist_start()
    case.wait(100)
    case.read(m.ADDR_STATUS)
    case.mbist_wait()
    case.read(m.ADDR_STATUS)

    # A start during a test begins it again, here at both phases of the read-and-write elements
    case.mbist_start()
    for delay in (300, 301, 302, 303):
        case.wait(delay)
        case.mbist_start()
    case.mbist_wait()
    case.read(m.ADDR_STATUS)

    # A start at the very end of a test begins it again, so done must not rise early
    for delay in range(628, 648):
        case.mbist_start()
        case.wait(delay)
        case.mbist_start()
        case.mbist_wait()

    # Stuck bits fail, with the macro in STATUS: one in each of the ten
    # macros, so that each macro's compare is seen to report
    for memory, macro, bit, value in ((1, 2, 133, 1), (0, 4, 0, 0), (0, 0, 255, 1),
                                      (0, 1, 17, 1), (0, 2, 96, 0), (0, 3, 200, 1), (1, 0, 64, 0),
                                      (1, 1, 31, 1), (1, 3, 250, 0), (1, 4, 128, 1)):
        case.stuck(memory, macro, bit, value)
        case.mbist_start()
        case.mbist_wait()
        case.read(m.ADDR_STATUS)
    case.mbist_start()
    case.wait(137)
    case.mbist_start()
    case.mbist_wait()
    case.read(m.ADDR_STATUS)
    case.unstuck()
    case.mbist_start()
    case.wait(523)
    case.mbist_start()
    case.mbist_wait()
    case.read(m.ADDR_STATUS)

    # Leave mbist mode: results and enables are clear, the memories hold zeros
    case.mbist_mode(False)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CTRL)
    case.play([case.random_header([1.0, 1.0], [range(2), range(2)]) for _ in range(6)], note="hits after BIST")
    case.write(m.ADDR_CTRL, 3)
    case.play([case.random_header([1.0, 1.0], [range(64), range(64)]) for _ in range(12)], note="hits on the zero words")
    case.command(m.CMD_READBACK, 1, 63)
    case.wait_idle_command()
    case.read_staging()

    # Reload and run again
    load_words(case, (0, 1), 2, ops, nop_share=(0.2, 0.0))
    case.play([case.random_header([1.0, 1.0], [range(2), range(2)]) for _ in range(8)], note="reloaded words")
    case.end()
    return case


def case_selects():
    """Every ALU meets every select code on both operands: word w gives ALU i codes (w + i) and (w + 3i + 17) mod 64, never equal."""
    case = Case("selects", 10)
    for word in range(m.IMEM_WORDS):
        slots = [m.slot(m.OP_XOR, (word + alu) % 64, (word + 3 * alu + 17) % 64, case.rng.getrandbits(24)) for alu in range(m.CONTAINERS)]
        case.load(0, word, m.word_from_slots(slots))
    case.load(1, 0, case.random_word([m.OP_MOVE]))
    case.write(m.ADDR_CTRL, 3)
    headers = []
    for _ in range(3):
        for word in range(m.IMEM_WORDS):
            headers.append(case.random_header([1.0, 0.5], [[word], [0]], gap=case.rng.choice([0, 0, 0, 2])))
    case.play(headers, note="each word with three headers")
    case.end()
    return case


CASES = [case_workload, case_idle, case_random, case_gaps, case_registers, case_commit, case_reset_core, case_reset_axi, case_mbist,
         case_selects]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for build in CASES:
        case = build()
        size = case.save(arguments.out)
        total += size
        print(f"{case.name}: {len(case.script)} script records, {len(case.records)} headers, {size / 1e3:.0f} kB")
    print(f"total {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
