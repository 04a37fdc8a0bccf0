# Reference model checks

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import alu_model as m  # noqa: E402


def header_with(values):
    containers = [0] * m.CONTAINERS
    for index, value in values.items():
        containers[index] = value
    return m.header_of(containers)


def adata_with(values):
    return sum(value << (32 * index) for index, value in values.items())


class Operations(unittest.TestCase):

    def test_deposit_byte(self):
        # Rotate 0xAB left by 8 and merge it into bits 15:8 of D
        field = m.deposit_field(rot=8, lo=8, hi=15)
        self.assertEqual(field, 0x3D08)
        self.assertEqual(m.operate(m.OP_DEPOSIT, 0x000000AB, 0, 0x11223344, field), 0x1122AB44)

    def test_deposit_whole_word(self):
        field = m.deposit_field(rot=4, lo=0, hi=31)
        self.assertEqual(m.operate(m.OP_DEPOSIT, 0x12345678, 0, 0xDEADBEEF, field), 0x23456781)

    def test_deposit_single_top_bit(self):
        field = m.deposit_field(rot=31, lo=31, hi=31)
        self.assertEqual(m.operate(m.OP_DEPOSIT, 0x00000001, 0, 0x00000000, field), 0x80000000)
        self.assertEqual(m.operate(m.OP_DEPOSIT, 0x00000000, 0, 0xFFFFFFFF, field), 0x7FFFFFFF)

    def test_deposit_empty_mask(self):
        # lo above hi gives no mask, so D passes
        field = m.deposit_field(rot=3, lo=20, hi=4)
        self.assertEqual(m.operate(m.OP_DEPOSIT, 0xFFFFFFFF, 0, 0x0BADF00D, field), 0x0BADF00D)

    def test_deposit_ignores_upper_field(self):
        field = m.deposit_field(rot=0, lo=0, hi=7) | 0xFF8000
        self.assertEqual(m.operate(m.OP_DEPOSIT, 0x000000C3, 0, 0xAAAAAA00, field), 0xAAAAAAC3)

    def test_arithmetic_wraps(self):
        self.assertEqual(m.operate(m.OP_ADD, 0xFFFFFFFF, 2, 0, 0), 1)
        self.assertEqual(m.operate(m.OP_SUB, 0, 1, 0, 0), 0xFFFFFFFF)

    def test_logic(self):
        self.assertEqual(m.operate(m.OP_AND, 0xF0F0, 0xFF00, 0, 0), 0xF000)
        self.assertEqual(m.operate(m.OP_OR, 0xF0F0, 0xFF00, 0, 0), 0xFFF0)
        self.assertEqual(m.operate(m.OP_XOR, 0xF0F0, 0xFF00, 0, 0), 0x0FF0)
        self.assertEqual(m.operate(m.OP_ANDN, 0xF0F0, 0xFF00, 0, 0), 0x00F0)

    def test_compares(self):
        self.assertEqual(m.operate(m.OP_CMPEQ, 5, 5, 9, 0), 1)
        self.assertEqual(m.operate(m.OP_CMPNE, 5, 5, 9, 0), 0)
        self.assertEqual(m.operate(m.OP_CMPLTU, 0xFFFFFFFF, 1, 9, 0), 0)
        self.assertEqual(m.operate(m.OP_CMPLTS, 0xFFFFFFFF, 1, 9, 0), 1)
        self.assertEqual(m.operate(m.OP_CMPLTS, 0x7FFFFFFF, 0x80000000, 9, 0), 0)
        self.assertEqual(m.operate(m.OP_CMPLTU, 0x7FFFFFFF, 0x80000000, 9, 0), 1)

    def test_nop_and_reserved_pass_destination(self):
        for op in (m.OP_NOP, 13, 14, 15):
            self.assertEqual(m.operate(op, 1, 2, 0x5A5A5A5A, 0xFFFFFF), 0x5A5A5A5A)


class Selects(unittest.TestCase):

    def setUp(self):
        self.containers = [0x100 + index for index in range(32)]
        self.adata = [0xA00 + index for index in range(8)]

    def test_window_is_relative_to_tile(self):
        # Tile 7 starts at container 28, so code 4 wraps to container 0
        self.assertEqual(m.select(4, 7, self.containers, self.adata, 0), 0x100)
        self.assertEqual(m.select(0, 7, self.containers, self.adata, 0), 0x100 + 28)
        self.assertEqual(m.select(31, 0, self.containers, self.adata, 0), 0x100 + 31)

    def test_compiler_code(self):
        self.assertEqual(m.code_for_container(1, 30), 5)
        self.assertEqual(m.select(5, 7, self.containers, self.adata, 0), 0x101)

    def test_action_data_and_immediate(self):
        self.assertEqual(m.select(32, 3, self.containers, self.adata, 0), 0xA00)
        self.assertEqual(m.select(39, 3, self.containers, self.adata, 0), 0xA07)
        self.assertEqual(m.select(40, 3, self.containers, self.adata, 0xABCDEF), 0x00ABCDEF)

    def test_unused_codes_read_zero(self):
        for code in (41, 50, 63):
            self.assertEqual(m.select(code, 2, self.containers, self.adata, 0xFFFFFF), 0)
        self.assertEqual(m.select(20, 2, self.containers, self.adata, 0, reach=16), 0)
        self.assertEqual(m.select(15, 2, self.containers, self.adata, 0, reach=16), 0x100 + 23)


class Merge(unittest.TestCase):

    def test_priority(self):
        move = m.slot(m.OP_MOVE, 40, 0, 0x11)
        add = m.slot(m.OP_ADD, 40, 40, 0x22)
        nop_with_bits = m.slot(m.OP_NOP, 63, 63, 0xFFFFFF)
        reserved = m.slot(14, 40, 40, 0x33)
        word0 = m.word_from_slots([move, nop_with_bits, reserved, 0] + [0] * 28)
        word1 = m.word_from_slots([add, add, add, nop_with_bits] + [add] * 28)
        merged = m.merge(word0, word1, True, True)
        self.assertEqual(m.word_slot(merged, 0), move)
        self.assertEqual(m.word_slot(merged, 1), add)
        self.assertEqual(m.word_slot(merged, 2), reserved)
        self.assertEqual(m.word_slot(merged, 3) >> 36, 0)
        self.assertEqual(m.merge(word0, word1, False, False), 0)
        self.assertEqual(m.word_slot(m.merge(word0, word1, False, True), 0), add)
        self.assertEqual(m.word_slot(m.merge(word0, word1, True, False), 1) >> 36, 0)

    def test_transform(self):
        # ALU 5 (tile 1) adds container 0 (code 28) and action-data word 2
        word = m.word_from_slots([0] * 5 + [m.slot(m.OP_ADD, 28, 34)] + [0] * 26)
        header = header_with({0: 7, 5: 1000})
        adata = adata_with({2: 100})
        result = m.containers_of(m.transform(header, adata, word))
        self.assertEqual(result[5], 107)
        self.assertEqual(result[0], 7)


class Block(unittest.TestCase):

    def setUp(self):
        self.block = m.Block()
        self.word = m.word_from_slots([m.slot(m.OP_MOVE, m.SEL_IMM, 0, 0x77)] * 32)
        self.load(0, 4, self.word)

    def load(self, table, address, word):
        for index in range(m.STAGE_WORDS):
            self.assertEqual(self.block.write(4 * index, (word >> (32 * index)) & m.MASK32), m.OKAY)
        self.assertEqual(self.block.write(m.ADDR_CMD, m.CMD_COMMIT << 12 | table << 8 | address), m.OKAY)
        self.block.cycle(None)

    def header(self, hit0=True, address0=4):
        return {"data": header_with({0: 1}), "adata": 0, "hit": [hit0, False], "addr": [address0, 0]}

    def test_enable_gates_hits(self):
        self.assertEqual(self.block.cycle(self.header()), header_with({0: 1}))
        self.block.write(m.ADDR_CTRL, 1)
        self.assertEqual(m.containers_of(self.block.cycle(self.header()))[0], 0x77)

    def test_mbist_mode_gates_hits(self):
        self.block.write(m.ADDR_CTRL, 1)
        self.block.set_mbist_mode(True)
        self.assertEqual(self.block.read(m.ADDR_CTRL), (m.OKAY, 0))
        self.assertEqual(self.block.cycle(self.header()), header_with({0: 1}))

    def test_commit_waits_for_free_edge(self):
        self.block.write(m.ADDR_CTRL, 1)
        self.assertEqual(self.block.write(m.ADDR_CMD, m.CMD_COMMIT << 12 | 4), m.OKAY)
        self.assertEqual(self.block.read(m.ADDR_STATUS), (m.OKAY, 1))
        self.block.cycle(self.header())
        self.assertEqual(self.block.read(m.ADDR_STATUS), (m.OKAY, 1))
        self.block.cycle(self.header(hit0=False))
        self.assertEqual(self.block.read(m.ADDR_STATUS), (m.OKAY, 0))

    def test_pending_refusals(self):
        self.block.write(m.ADDR_CTRL, 1)
        self.block.write(m.ADDR_CMD, m.CMD_READBACK << 12 | 1 << 8 | 9)
        self.assertEqual(self.block.read(m.ADDR_STATUS), (m.OKAY, 0b111))
        self.assertEqual(self.block.write(m.ADDR_STAGE0, 5), m.SLVERR)
        self.assertEqual(self.block.write(m.ADDR_CMD, m.CMD_COMMIT << 12), m.SLVERR)
        self.assertEqual(self.block.write(m.ADDR_CMD, 0), m.SLVERR)
        self.assertEqual(self.block.read(m.ADDR_CMD), (m.OKAY, 0x2109))
        self.assertEqual(self.block.write(m.ADDR_CMD, m.CMD_ABORT << 12), m.OKAY)
        self.assertEqual(self.block.read(m.ADDR_STATUS), (m.OKAY, 0))
        self.assertEqual(self.block.read(m.ADDR_CMD), (m.OKAY, 0x2109))

    def test_register_rules(self):
        self.assertEqual(self.block.read(m.ADDR_ID), (m.OKAY, 0x414C0120))
        self.assertEqual(self.block.write(m.ADDR_ID, 0), m.SLVERR)
        self.assertEqual(self.block.write(m.ADDR_STATUS, 0), m.SLVERR)
        self.assertEqual(self.block.read(0x0A0), (m.SLVERR, 0))
        self.assertEqual(self.block.write(0x0A0, 1), m.SLVERR)
        self.assertEqual(self.block.write(m.ADDR_STAGE0 + 3, 0x1234), m.OKAY)
        self.assertEqual(self.block.read(m.ADDR_STAGE0 + 1), (m.OKAY, 0x1234))
        self.assertEqual(self.block.write(m.ADDR_STAGE0, 0x99, strobe=0x7), m.SLVERR)
        self.assertEqual(self.block.read(m.ADDR_STAGE0), (m.OKAY, 0x1234))
        self.assertEqual(self.block.write(m.ADDR_CTRL, 0xFFFFFFFF), m.OKAY)
        self.assertEqual(self.block.read(m.ADDR_CTRL), (m.OKAY, 3))
        self.assertEqual(self.block.write(m.ADDR_CMD, 0xFFFFFFFF & ~0x3000 | 0x1000), m.OKAY)
        self.assertEqual(self.block.read(m.ADDR_CMD), (m.OKAY, 0x113F))

    def test_write_and_read_in_turn(self):
        block = m.Block()
        self.assertEqual(block.write_and_read(8, 0x11, 8), (m.OKAY, (m.OKAY, 0x11)))
        block.write(8, 0x22)
        self.assertEqual(block.write_and_read(8, 0x33, 8), (m.OKAY, (m.OKAY, 0x22)))
        block.read(m.ADDR_ID)
        self.assertEqual(block.write_and_read(8, 0x44, 8), (m.OKAY, (m.OKAY, 0x44)))
        block.write(8, 0x55)
        block.reset_axi()
        self.assertEqual(block.write_and_read(8, 0x66, 8), (m.OKAY, (m.OKAY, 0x66)))

    def test_readback(self):
        self.block.write(m.ADDR_CMD, m.CMD_READBACK << 12 | 4)
        self.block.cycle(None)
        self.assertEqual(self.block.staging_word(), self.word)

    def test_mbist(self):
        self.block.write(m.ADDR_CTRL, 3)
        self.block.set_mbist_mode(True)
        self.assertEqual(self.block.write(m.ADDR_CMD, m.CMD_COMMIT << 12), m.SLVERR)
        self.assertEqual(self.block.write(m.ADDR_CTRL, 1), m.SLVERR)
        self.assertEqual(self.block.write(m.ADDR_STAGE0, 1), m.OKAY)
        self.block.stuck = [(1, 2, 133, 1)]
        self.block.start_mbist()
        self.assertEqual(self.block.read(m.ADDR_STATUS), (m.OKAY, 0x300))
        self.block.finish_mbist()
        self.assertEqual(self.block.read(m.ADDR_STATUS), (m.OKAY, 0xD00 | 1 << (16 + 7)))
        self.assertEqual(self.block.mbist_pins(), (True, True))
        self.block.set_mbist_mode(False)
        self.assertEqual(self.block.read(m.ADDR_STATUS), (m.OKAY, 0))
        self.assertEqual(self.block.mbist_pins(), (False, False))
        self.assertEqual(self.block.read(m.ADDR_CTRL), (m.OKAY, 0))
        self.block.stuck = []
        self.assertEqual(self.block.read_word(0, 4), 0)

    def test_march_finds_stuck_bits(self):
        for stuck_value in (0, 1):
            cells = [0] * m.IMEM_WORDS
            mask = 1 << 77

            def read(address):
                return cells[address] | mask if stuck_value else cells[address] & ~mask

            def write(address, value):
                cells[address] = value

            self.assertTrue(m.march_c_minus(read, write))
        clean = [0] * m.IMEM_WORDS
        self.assertFalse(m.march_c_minus(lambda address: clean[address], clean.__setitem__))


if __name__ == "__main__":
    unittest.main(verbosity=2)
