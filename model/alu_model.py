# Aabenraa-ALU reference model

MASK32 = 0xFFFFFFFF

CONTAINERS = 32
CONT_BITS = 32
ADATA_WORDS = 8
SLOT_BITS = 40
VLIW_BITS = CONTAINERS * SLOT_BITS
ALUS_PER_TILE = 4
IMEM_WORDS = 64
IMEM_MACROS = 5
MACRO_BITS = 256
STAGE_WORDS = VLIW_BITS // 32

OP_NOP = 0
OP_MOVE = 1
OP_ADD = 2
OP_SUB = 3
OP_AND = 4
OP_OR = 5
OP_XOR = 6
OP_ANDN = 7
OP_DEPOSIT = 8
OP_CMPEQ = 9
OP_CMPNE = 10
OP_CMPLTU = 11
OP_CMPLTS = 12

SEL_ADATA0 = 32
SEL_IMM = 40

ADDR_STAGE0 = 0x000
ADDR_STAGE39 = 0x09C
ADDR_CMD = 0x100
ADDR_STATUS = 0x104
ADDR_CTRL = 0x108
ADDR_ID = 0x10C

CMD_NONE = 0
CMD_COMMIT = 1
CMD_READBACK = 2
CMD_ABORT = 3
CMD_FIELDS = 0x313F

OKAY = 0
SLVERR = 2


def id_value(reach=32):
    return 0x414C0100 | reach


# Slot fields

def slot(op, src_a=0, src_b=0, field=0):
    return (op & 0xF) << 36 | (src_a & 0x3F) << 30 | (src_b & 0x3F) << 24 | (field & 0xFFFFFF)


def slot_fields(value):
    return (value >> 36) & 0xF, (value >> 30) & 0x3F, (value >> 24) & 0x3F, value & 0xFFFFFF


def deposit_field(rot, lo, hi):
    return (hi & 0x1F) << 10 | (lo & 0x1F) << 5 | (rot & 0x1F)


def word_slot(word, alu):
    return (word >> (SLOT_BITS * alu)) & ((1 << SLOT_BITS) - 1)


def word_from_slots(slots):
    word = 0
    for alu, value in enumerate(slots):
        word |= value << (SLOT_BITS * alu)
    return word


# Containers and action data

def containers_of(header):
    return [(header >> (CONT_BITS * index)) & MASK32 for index in range(CONTAINERS)]


def header_of(containers):
    header = 0
    for index, value in enumerate(containers):
        header |= (value & MASK32) << (CONT_BITS * index)
    return header


def adata_words(adata):
    return [(adata >> (32 * index)) & MASK32 for index in range(ADATA_WORDS)]


# Operand selection

def select(code, tile, containers, adata, field, reach=32):
    if code < 32:
        if code >= reach:
            return 0
        return containers[(ALUS_PER_TILE * tile + code) % CONTAINERS]
    if code < SEL_IMM:
        return adata[code - SEL_ADATA0]
    if code == SEL_IMM:
        return field
    return 0


def code_for_container(container, alu):
    return (container - ALUS_PER_TILE * (alu // ALUS_PER_TILE)) % CONTAINERS


# Operations

def rotl(value, amount):
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & MASK32 if amount else value


def deposit_mask(lo, hi):
    if lo > hi:
        return 0
    return ((1 << (hi - lo + 1)) - 1) << lo


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def operate(op, a, b, d, field):
    if op == OP_NOP:
        return d
    if op == OP_MOVE:
        return a
    if op == OP_ADD:
        return (a + b) & MASK32
    if op == OP_SUB:
        return (a - b) & MASK32
    if op == OP_AND:
        return a & b
    if op == OP_OR:
        return a | b
    if op == OP_XOR:
        return a ^ b
    if op == OP_ANDN:
        return a & ~b & MASK32
    if op == OP_DEPOSIT:
        rot = field & 0x1F
        lo = (field >> 5) & 0x1F
        hi = (field >> 10) & 0x1F
        mask = deposit_mask(lo, hi)
        return (rotl(a, rot) & mask) | (d & ~mask & MASK32)
    if op == OP_CMPEQ:
        return int(a == b)
    if op == OP_CMPNE:
        return int(a != b)
    if op == OP_CMPLTU:
        return int(a < b)
    if op == OP_CMPLTS:
        return int(signed(a) < signed(b))
    return d


def run_slot(value, alu, containers, adata, reach=32):
    op, src_a, src_b, field = slot_fields(value)
    tile = alu // ALUS_PER_TILE
    a = select(src_a, tile, containers, adata, field, reach)
    b = select(src_b, tile, containers, adata, field, reach)
    return operate(op, a, b, containers[alu], field)


# Priority merge of the two words that a header hits

def merge(word0, word1, hit0, hit1):
    merged = 0
    for alu in range(CONTAINERS):
        chosen = 0
        slot0 = word_slot(word0, alu) if hit0 else 0
        if hit0 and (slot0 >> 36) & 0xF:
            chosen = slot0
        elif hit1:
            chosen = word_slot(word1, alu)
        merged |= chosen << (SLOT_BITS * alu)
    return merged


def transform(header, adata, word, reach=32):
    containers = containers_of(header)
    words = adata_words(adata)
    results = [run_slot(word_slot(word, alu), alu, containers, words, reach) for alu in range(CONTAINERS)]
    return header_of(results)


class UnknownWord(Exception):
    pass


class Block:
    """The block as seen at its ports: header path, memories, commands, registers and BIST."""

    def __init__(self, reach=32):
        self.reach = reach
        self.memory = [[None] * IMEM_WORDS for _ in range(2)]
        self.staging = [None] * STAGE_WORDS
        self.stuck = []
        self.mbist_mode = False
        self.mbist_busy = False
        self.read_turn = False
        self.reset_core()

    # Resets

    def reset_core(self):
        self.ctrl = 0
        self.cmd = 0
        self.pending = None
        self.mbist_done = False
        self.mbist_fail = False
        self.mbist_fail_macros = 0
        self.mbist_busy = False

    def reset_axi(self):
        self.pending = None
        self.read_turn = False

    # Memories

    def read_word(self, table, address):
        word = self.memory[table][address]
        if word is None:
            raise UnknownWord(f"table {table} address {address} was never written")
        for memory, macro, bit, value in self.stuck:
            if memory == table:
                position = MACRO_BITS * macro + bit
                word = word | (1 << position) if value else word & ~(1 << position)
        return word

    def staging_word(self):
        if any(value is None for value in self.staging):
            raise UnknownWord("the staging register was never fully written")
        return sum(value << (32 * index) for index, value in enumerate(self.staging))

    # Header path

    def qualified(self, valid, hit, table):
        return bool(valid and hit and (self.ctrl >> table) & 1 and not self.mbist_mode)

    def reads(self, header, table):
        if header is None:
            return False
        return self.qualified(True, header["hit"][table], table)

    def free_edge(self, header):
        """Run a pending command when the header in stage 1 does not read its memory."""
        if self.pending is None:
            return
        operation, table, address = self.pending
        if self.reads(header, table):
            return
        if operation == CMD_COMMIT:
            self.memory[table][address] = self.staging_word()
        else:
            word = self.read_word(table, address)
            self.staging = [(word >> (32 * index)) & MASK32 for index in range(STAGE_WORDS)]
        self.pending = None

    def header_result(self, header):
        hits = [self.reads(header, table) for table in range(2)]
        words = [self.read_word(table, header["addr"][table]) if hits[table] else 0 for table in range(2)]
        return transform(header["data"], header["adata"], merge(words[0], words[1], hits[0], hits[1]), self.reach)

    def cycle(self, header):
        """One clock edge with header (or None) in stage 1; returns the header's result."""
        result = None if header is None else self.header_result(header)
        self.free_edge(header)
        return result

    # AXI registers

    def status(self):
        value = 0
        if self.pending is not None:
            operation, table, _ = self.pending
            value |= 1
            value |= (operation == CMD_READBACK) << 1
            value |= table << 2
        value |= self.mbist_mode << 8
        value |= self.mbist_busy << 9
        value |= self.mbist_done << 10
        value |= self.mbist_fail << 11
        value |= self.mbist_fail_macros << 16
        return value

    def write(self, address, data, strobe=0xF):
        """An AXI write; returns the response."""
        self.read_turn = True
        return self._write(address, data, strobe)

    def _write(self, address, data, strobe):
        address &= 0xFFC
        data &= MASK32
        if strobe != 0xF:
            return SLVERR
        if ADDR_STAGE0 <= address <= ADDR_STAGE39:
            if self.pending is not None:
                return SLVERR
            self.staging[address >> 2] = data
            return OKAY
        if address == ADDR_CMD:
            operation = (data >> 12) & 3
            if operation == CMD_NONE:
                return SLVERR
            if operation == CMD_ABORT:
                self.pending = None
                return OKAY
            if self.pending is not None or self.mbist_mode:
                return SLVERR
            self.cmd = data & CMD_FIELDS
            self.pending = (operation, (data >> 8) & 1, data & 0x3F)
            return OKAY
        if address == ADDR_CTRL:
            if self.mbist_mode:
                return SLVERR
            self.ctrl = data & 3
            return OKAY
        return SLVERR

    def read(self, address):
        """An AXI read; returns (response, data), with None for data that the block does not fix."""
        self.read_turn = False
        return self._read(address)

    def write_and_read(self, write_address, data, read_address):
        """A write and a read held together, served in turn: the kind served last waits."""
        if self.read_turn:
            read = self.read(read_address)
            return self.write(write_address, data), read
        response = self.write(write_address, data)
        return response, self.read(read_address)

    def _read(self, address):
        address &= 0xFFC
        if ADDR_STAGE0 <= address <= ADDR_STAGE39:
            return OKAY, self.staging[address >> 2]
        if address == ADDR_CMD:
            return OKAY, self.cmd
        if address == ADDR_STATUS:
            return OKAY, self.status()
        if address == ADDR_CTRL:
            return OKAY, self.ctrl
        if address == ADDR_ID:
            return OKAY, id_value(self.reach)
        return SLVERR, 0

    # Memory BIST

    def set_mbist_mode(self, mode):
        if mode and not self.mbist_mode:
            self.ctrl = 0
            self.pending = None
        if not mode:
            self.mbist_done = False
            self.mbist_fail = False
            self.mbist_fail_macros = 0
            self.mbist_busy = False
        self.mbist_mode = bool(mode)

    def start_mbist(self):
        if self.mbist_mode:
            self.mbist_busy = True
            self.mbist_done = False
            self.mbist_fail = False
            self.mbist_fail_macros = 0

    def finish_mbist(self):
        """The end of a March C- run: every word is zero and every stuck bit is found."""
        if not self.mbist_busy:
            return
        self.mbist_busy = False
        self.mbist_done = True
        for table in range(2):
            self.memory[table] = [0] * IMEM_WORDS
        for memory, macro, _, _ in self.stuck:
            self.mbist_fail_macros |= 1 << (IMEM_MACROS * memory + macro)
        self.mbist_fail = self.mbist_fail_macros != 0

    def mbist_pins(self):
        """mbist_done and mbist_fail as the pins show them."""
        if not self.mbist_mode:
            return False, False
        return self.mbist_done, self.mbist_fail


def march_c_minus(read, write, words=IMEM_WORDS):
    """March C- over one memory through read(address) and write(address, value); returns whether it failed."""
    ones = (1 << MACRO_BITS) - 1
    failed = False
    up = range(words)
    down = range(words - 1, -1, -1)
    elements = [(up, None, 0), (up, 0, ones), (up, ones, 0), (down, 0, ones), (down, ones, 0), (up, 0, None)]
    for order, expected, written in elements:
        for address in order:
            if expected is not None and read(address) != expected:
                failed = True
            if written is not None:
                write(address, written)
    return failed
