#!/usr/bin/env python3
"""Smoke program for rv64_core: a small RV64IM encoder, the program, and its
expected signature computed here in Python rather than by any simulation."""

import argparse
import sys

MASK64 = (1 << 64) - 1

# Memory map (physical, bytes)
MEMORY_BYTES = 0x10000
FUNCTION_BASE = 0x4000      # three functions 2 KiB apart share a cache set
ARRAY_BASE = 0x8000         # four lines 2 KiB apart share a cache set
FLAG_ADDR = 0xA000
PAGE_DATA_PA = 0xB000
ROOT_TABLE = 0xC000
LEVEL1_TABLE = 0xD000
LEVEL0_TABLE = 0xE000
MAPPED_VA = 0x4000_3000     # level-0 leaf to PAGE_DATA_PA
ALIAS_VA = 0x4000_5000      # second leaf to PAGE_DATA_PA
UNMAPPED_VA = 0x4000_4000   # invalid level-0 entry

IO_TOHOST = 0x00
IO_SIGNATURE = 0x08
IO_IRQ = 0x10

CAUSE_ECALL = 11
CAUSE_LOAD_FAULT = 13
CAUSE_EXTERNAL = (1 << 63) | 11

REGISTERS = {"zero": 0, "ra": 1, "io": 2, "t0": 3, "t1": 4, "t2": 5, "k0": 6, "k1": 7}


def signed(value, bits=64):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits=64):
    return value & ((1 << bits) - 1)


# Reference semantics of the checked instructions
def ref_div(a, b, bits=64):
    a, b = signed(a, bits), signed(b, bits)
    if b == 0:
        return -1
    if a == -(1 << (bits - 1)) and b == -1:
        return a
    quotient = abs(a) // abs(b)
    return quotient if (a < 0) == (b < 0) else -quotient


def ref_rem(a, b, bits=64):
    a, b = signed(a, bits), signed(b, bits)
    if b == 0:
        return a
    if a == -(1 << (bits - 1)) and b == -1:
        return 0
    remainder = abs(a) % abs(b)
    return remainder if a >= 0 else -remainder


def ref_divu(a, b, bits=64):
    a, b = unsigned(a, bits), unsigned(b, bits)
    return (1 << bits) - 1 if b == 0 else a // b


def ref_remu(a, b, bits=64):
    a, b = unsigned(a, bits), unsigned(b, bits)
    return a if b == 0 else a % b


def word(value):
    return unsigned(signed(value, 32))


class Assembler:
    def __init__(self):
        self.items = []          # (address, kind, payload)
        self.labels = {}
        self.pc = 0

    def org(self, address):
        assert address >= self.pc, hex(address)
        self.pc = address

    def label(self, name):
        assert name not in self.labels, name
        self.labels[name] = self.pc

    def emit(self, encoder, *args):
        self.items.append((self.pc, encoder, args))
        self.pc += 4

    def data(self, address, value):
        self.items.append((address, "data", (value,)))

    def image(self):
        memory = bytearray(MEMORY_BYTES)
        for address, encoder, args in self.items:
            if encoder == "data":
                memory[address:address + 8] = unsigned(args[0]).to_bytes(8, "little")
            else:
                instruction = encoder(self, address, *args)
                memory[address:address + 4] = instruction.to_bytes(4, "little")
        return memory

    def address_of(self, target):
        return self.labels[target] if isinstance(target, str) else target


def reg(name):
    return REGISTERS[name] if isinstance(name, str) else name


def check_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{what} {value} out of range")


def r_type(funct7, funct3, opcode):
    def encode(_asm, _address, rd, rs1, rs2):
        return (funct7 << 25) | (reg(rs2) << 20) | (reg(rs1) << 15) | (funct3 << 12) | (reg(rd) << 7) | opcode
    return encode


def i_type(funct3, opcode):
    def encode(_asm, _address, rd, rs1, imm):
        check_range(imm, 12, "immediate")
        return ((imm & 0xfff) << 20) | (reg(rs1) << 15) | (funct3 << 12) | (reg(rd) << 7) | opcode
    return encode


def shift_type(funct3, opcode, high, limit):
    def encode(_asm, _address, rd, rs1, amount):
        assert 0 <= amount < limit
        return ((amount | (high << 6)) << 20) | (reg(rs1) << 15) | (funct3 << 12) | (reg(rd) << 7) | opcode
    return encode


def s_type(funct3):
    def encode(_asm, _address, rs2, rs1, imm):
        check_range(imm, 12, "offset")
        imm &= 0xfff
        return ((imm >> 5) << 25) | (reg(rs2) << 20) | (reg(rs1) << 15) | (funct3 << 12) | ((imm & 0x1f) << 7) | 0x23
    return encode


def b_type(funct3):
    def encode(asm, address, rs1, rs2, target):
        offset = asm.address_of(target) - address
        check_range(offset, 13, "branch offset")
        offset &= 0x1fff
        return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3f) << 25) | (reg(rs2) << 20) | \
            (reg(rs1) << 15) | (funct3 << 12) | (((offset >> 1) & 0xf) << 8) | (((offset >> 11) & 1) << 7) | 0x63
    return encode


def encode_lui(_asm, _address, rd, imm20):
    return ((imm20 & 0xfffff) << 12) | (reg(rd) << 7) | 0x37


def encode_jal(asm, address, rd, target):
    offset = asm.address_of(target) - address
    check_range(offset, 21, "jump offset")
    offset &= 0x1fffff
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3ff) << 21) | (((offset >> 11) & 1) << 20) | \
        (((offset >> 12) & 0xff) << 12) | (reg(rd) << 7) | 0x6f


def csr_type(funct3):
    def encode(_asm, _address, rd, csr, source):
        return (csr << 20) | (reg(source) << 15) | (funct3 << 12) | (reg(rd) << 7) | 0x73
    return encode


def fixed(value):
    def encode(_asm, _address):
        return value
    return encode


OPS = {
    "add": r_type(0, 0, 0x33), "sub": r_type(0x20, 0, 0x33), "sll": r_type(0, 1, 0x33),
    "slt": r_type(0, 2, 0x33), "sltu": r_type(0, 3, 0x33), "xor": r_type(0, 4, 0x33),
    "srl": r_type(0, 5, 0x33), "sra": r_type(0x20, 5, 0x33), "or_": r_type(0, 6, 0x33),
    "and_": r_type(0, 7, 0x33),
    "addw": r_type(0, 0, 0x3b), "subw": r_type(0x20, 0, 0x3b), "sllw": r_type(0, 1, 0x3b),
    "srlw": r_type(0, 5, 0x3b), "sraw": r_type(0x20, 5, 0x3b),
    "mul": r_type(1, 0, 0x33), "mulh": r_type(1, 1, 0x33), "mulhsu": r_type(1, 2, 0x33),
    "mulhu": r_type(1, 3, 0x33), "div": r_type(1, 4, 0x33), "divu": r_type(1, 5, 0x33),
    "rem": r_type(1, 6, 0x33), "remu": r_type(1, 7, 0x33),
    "mulw": r_type(1, 0, 0x3b), "divw": r_type(1, 4, 0x3b), "divuw": r_type(1, 5, 0x3b),
    "remw": r_type(1, 6, 0x3b), "remuw": r_type(1, 7, 0x3b),
    "addi": i_type(0, 0x13), "slti": i_type(2, 0x13), "sltiu": i_type(3, 0x13),
    "xori": i_type(4, 0x13), "ori": i_type(6, 0x13), "andi": i_type(7, 0x13),
    "addiw": i_type(0, 0x1b),
    "slli": shift_type(1, 0x13, 0, 64), "srli": shift_type(5, 0x13, 0, 64), "srai": shift_type(5, 0x13, 0x10, 64),
    "slliw": shift_type(1, 0x1b, 0, 32), "srliw": shift_type(5, 0x1b, 0, 32), "sraiw": shift_type(5, 0x1b, 0x10, 32),
    "lb": i_type(0, 0x03), "lh": i_type(1, 0x03), "lw": i_type(2, 0x03), "ld": i_type(3, 0x03),
    "lbu": i_type(4, 0x03), "lhu": i_type(5, 0x03), "lwu": i_type(6, 0x03),
    "sb": s_type(0), "sh": s_type(1), "sw": s_type(2), "sd": s_type(3),
    "beq": b_type(0), "bne": b_type(1), "blt": b_type(4), "bge": b_type(5), "bltu": b_type(6), "bgeu": b_type(7),
    "jal": encode_jal, "jalr": i_type(0, 0x67), "lui": encode_lui,
    "csrrw": csr_type(1), "csrrs": csr_type(2), "csrrc": csr_type(3),
    "csrrwi": csr_type(5), "csrrsi": csr_type(6), "csrrci": csr_type(7),
    "ecall": fixed(0x00000073), "mret": fixed(0x30200073), "sfence_vma": fixed(0x12000073),
    "fence": fixed(0x0ff0000f),
}

CSR = {"mstatus": 0x300, "mie": 0x304, "mtvec": 0x305, "mepc": 0x341, "mcause": 0x342,
       "mip": 0x344, "satp": 0x180, "mcycle": 0xb00}


class Program:
    def __init__(self, addr_w):
        self.asm = Assembler()
        self.io_base = 1 << (addr_w - 1)
        self.expected = []

    def __getattr__(self, name):
        encoder = OPS[name]
        return lambda *args: self.asm.emit(encoder, *args)

    def li(self, rd, value):
        value = signed(value)
        if -(1 << 31) <= value < (1 << 31):
            high = ((value + 0x800) >> 12) & 0xfffff
            low = signed(value & 0xfff, 12)
            if high:
                self.lui(rd, high)
                if low:
                    self.addiw(rd, rd, low)
            else:
                self.addi(rd, "zero", low)
            return
        low = signed(value & 0xfff, 12)
        high = (value - low) >> 12
        shift = 12
        while high & 1 == 0:
            high >>= 1
            shift += 1
        self.li(rd, high)
        self.slli(rd, rd, shift)
        if low:
            self.addi(rd, rd, low)

    def signature(self, source, expected):
        self.sd(source, "io", IO_SIGNATURE)
        self.expected.append(unsigned(expected))

    def check(self, expected, *operations):
        """Run operations that leave their result in t0, then sign it."""
        for operation in operations:
            operation()
        self.signature("t0", expected)


def build(config, addr_w):
    p = Program(addr_w)
    a = p.asm
    full = config == "full"

    # Entry
    a.org(0)
    a.label("start")
    p.li("io", p.io_base)
    p.li("t0", 0)
    p.jal("zero", "main")

    # Trap handler: signs mcause, skips a faulting instruction, and for the
    # interrupt asks the testbench to drop irq and counts the entry
    a.org(0x100)
    a.label("handler")
    p.csrrs("k0", CSR["mcause"], "zero")
    p.sd("k0", "io", IO_SIGNATURE)
    p.blt("k0", "zero", "handler_irq")
    p.csrrs("k1", CSR["mepc"], "zero")
    p.addi("k1", "k1", 4)
    p.csrrw("zero", CSR["mepc"], "k1")
    p.mret()
    a.label("handler_irq")
    p.sd("zero", "io", IO_IRQ)
    a.label("handler_wait")
    p.ld("k1", "io", IO_IRQ)
    p.bne("k1", "zero", "handler_wait")
    p.li("k0", FLAG_ADDR)
    p.ld("k1", "k0", 0)
    p.addi("k1", "k1", 1)
    p.sd("k1", "k0", 0)
    p.mret()

    a.org(0x200)
    a.label("main")
    p.li("t0", 0x100)
    p.csrrw("zero", CSR["mtvec"], "t0")

    # Integer operations
    x = 0x0123_4567_89ab_cdef
    y = -0x0fed_cba9_8765_4321
    p.check(x, lambda: p.li("t0", x))
    p.check(y, lambda: p.li("t0", y))
    p.li("t1", x)
    p.li("t2", y)
    p.check(x + y, lambda: p.add("t0", "t1", "t2"))
    p.check(x - y, lambda: p.sub("t0", "t1", "t2"))
    p.check(x ^ y, lambda: p.xor("t0", "t1", "t2"))
    p.check(x & y, lambda: p.and_("t0", "t1", "t2"))
    p.check(x | y, lambda: p.or_("t0", "t1", "t2"))
    p.check(1, lambda: p.slt("t0", "t2", "t1"))
    p.check(0, lambda: p.sltu("t0", "t2", "t1"))
    p.check(unsigned(x << 13), lambda: p.slli("t0", "t1", 13))
    p.check(unsigned(y) >> 7, lambda: p.srli("t0", "t2", 7))
    p.check(y >> 9, lambda: p.srai("t0", "t2", 9))
    p.check(signed(word(x) << 5, 32), lambda: p.slliw("t0", "t1", 5))
    p.check(signed(word(y) >> 3, 32), lambda: p.srliw("t0", "t2", 3))
    p.check(signed(word(y), 32) >> 3, lambda: p.sraiw("t0", "t2", 3))
    p.check(signed(x + y, 32), lambda: p.addw("t0", "t1", "t2"))
    p.check(signed(x - y, 32), lambda: p.subw("t0", "t1", "t2"))
    p.check(signed(x + 0x7ff, 32), lambda: p.addiw("t0", "t1", 0x7ff))
    p.li("t0", 37)
    p.check(unsigned(x << 37), lambda: p.sll("t0", "t1", "t0"))
    p.li("t0", 61)
    p.check(y >> 61, lambda: p.sra("t0", "t2", "t0"))
    p.li("t0", 44)
    p.check(unsigned(x) >> 44, lambda: p.srl("t0", "t1", "t0"))

    # Multiply and divide
    m_a = -0x1234_5678_9abc_def1
    m_b = 0x0fed_cba9_8765_4321
    p.li("t1", m_a)
    p.li("t2", m_b)
    p.check(m_a * m_b, lambda: p.mul("t0", "t1", "t2"))
    p.check((m_a * m_b) >> 64, lambda: p.mulh("t0", "t1", "t2"))
    p.check((m_a * unsigned(m_b)) >> 64, lambda: p.mulhsu("t0", "t1", "t2"))
    p.check((unsigned(m_a) * unsigned(m_b)) >> 64, lambda: p.mulhu("t0", "t1", "t2"))
    p.check(signed(m_a * m_b, 32), lambda: p.mulw("t0", "t1", "t2"))
    p.check(ref_div(m_a, 12345), lambda: (p.li("t0", 12345), p.div("t0", "t1", "t0")))
    p.check(ref_rem(m_a, 12345), lambda: (p.li("t0", 12345), p.rem("t0", "t1", "t0")))
    p.check(ref_divu(m_a, m_b), lambda: p.divu("t0", "t1", "t2"))
    p.check(ref_remu(m_a, m_b), lambda: p.remu("t0", "t1", "t2"))
    p.check(ref_div(m_b, -7), lambda: (p.li("t0", -7), p.div("t0", "t2", "t0")))
    p.check(ref_rem(m_b, -7), lambda: (p.li("t0", -7), p.rem("t0", "t2", "t0")))
    p.check(ref_div(m_a, 0), lambda: p.div("t0", "t1", "zero"))
    p.check(ref_rem(m_a, 0), lambda: p.rem("t0", "t1", "zero"))
    p.check(ref_divu(m_a, 0), lambda: p.divu("t0", "t1", "zero"))
    p.li("t1", -(1 << 63))
    p.check(ref_div(-(1 << 63), -1), lambda: (p.li("t0", -1), p.div("t0", "t1", "t0")))
    p.check(ref_rem(-(1 << 63), -1), lambda: (p.li("t0", -1), p.rem("t0", "t1", "t0")))
    p.li("t1", m_a)
    p.check(signed(ref_div(m_a, m_b, 32), 32), lambda: p.divw("t0", "t1", "t2"))
    p.check(signed(ref_divu(m_a, m_b, 32), 32), lambda: p.divuw("t0", "t1", "t2"))
    p.check(signed(ref_rem(m_a, m_b, 32), 32), lambda: p.remw("t0", "t1", "t2"))
    p.check(signed(ref_remu(m_a, m_b, 32), 32), lambda: p.remuw("t0", "t1", "t2"))
    # Back-to-back dependent multiplies
    p.li("t1", 3)
    p.mul("t0", "t1", "t1")
    p.mul("t0", "t0", "t1")
    p.check(81, lambda: p.mul("t0", "t0", "t1"))

    # Loop: sum of 1..20 counted down, the backward branch trains the predictor
    p.li("t0", 0)
    p.li("t1", 20)
    a.label("sum_loop")
    p.add("t0", "t0", "t1")
    p.addi("t1", "t1", -1)
    p.bne("t1", "zero", "sum_loop")
    p.signature("t0", sum(range(1, 21)))

    # Calls and returns through three functions that share an instruction cache set
    p.li("t0", 0)
    p.li("t2", 4)
    a.label("call_loop")
    p.jal("ra", "function_a")
    p.jal("ra", "function_b")
    p.jal("ra", "function_c")
    p.addi("t2", "t2", -1)
    p.bne("t2", "zero", "call_loop")
    p.signature("t0", 4 * (1 + 2 * 20 + 3 * 300))

    # Data cache: fill four lines of one set, forcing dirty evictions, with
    # partial stores and sign-extending loads on top
    pattern = [0x1111_2222_3333_4444 * (n + 1) for n in range(4)]
    for n in range(4):
        p.li("t1", ARRAY_BASE + n * 0x800)
        p.li("t2", pattern[n])
        p.sd("t2", "t1", 0)
        p.sd("t2", "t1", 24)
    p.li("t1", ARRAY_BASE + 0x800)
    p.li("t2", -2)
    p.sb("t2", "t1", 3)
    p.sh("t2", "t1", 10)
    p.sw("t2", "t1", 28)
    lines = []
    for n in range(4):
        line = bytearray(32)
        line[0:8] = pattern[n].to_bytes(8, "little")
        line[24:32] = pattern[n].to_bytes(8, "little")
        lines.append(line)
    lines[1][3] = 0xfe
    lines[1][10:12] = (0xfffe).to_bytes(2, "little")
    lines[1][28:32] = (0xffff_fffe).to_bytes(4, "little")
    total = sum(int.from_bytes(line[0:8], "little") + int.from_bytes(line[24:32], "little") for line in lines)
    p.li("t0", 0)
    for n in range(4):
        p.li("t1", ARRAY_BASE + n * 0x800)
        p.ld("t2", "t1", 0)
        p.add("t0", "t0", "t2")
        p.ld("t2", "t1", 24)
        p.add("t0", "t0", "t2")
    p.signature("t0", total)
    p.li("t1", ARRAY_BASE + 0x800)
    p.check(signed(0xfe, 8), lambda: p.lb("t0", "t1", 3))
    p.check(0xfe, lambda: p.lbu("t0", "t1", 3))
    p.check(signed(0xfffe, 16), lambda: p.lh("t0", "t1", 10))
    p.check(0xfffe, lambda: p.lhu("t0", "t1", 10))
    p.check(signed(0xffff_fffe, 32), lambda: p.lw("t0", "t1", 28))
    p.check(0xffff_fffe, lambda: p.lwu("t0", "t1", 28))
    p.check(int.from_bytes(lines[1][8:16], "little"), lambda: p.ld("t0", "t1", 8))
    # Load-use: a loaded address feeds the next load at once
    p.li("t1", ARRAY_BASE + 0x1000 + 16)
    p.li("t2", ARRAY_BASE + 0x1800)
    p.sd("t2", "t1", 0)
    p.ld("t0", "t1", 0)
    p.ld("t0", "t0", 24)
    p.signature("t0", pattern[3])

    # Environment call
    p.ecall()
    p.expected.append(CAUSE_ECALL)

    # Translation on: code runs through a gigapage, data through 4 KiB pages
    p.li("t0", (8 << 60) | (ROOT_TABLE >> 12))
    p.csrrw("zero", CSR["satp"], "t0")
    p.sfence_vma()
    p.li("t1", MAPPED_VA)
    p.li("t2", 0x5a5a_0000_1234_5678)
    p.sd("t2", "t1", 8)
    p.li("t1", ALIAS_VA)
    p.check(0x5a5a_0000_1234_5678, lambda: p.ld("t0", "t1", 8))
    p.li("t1", PAGE_DATA_PA)
    p.check(0x5a5a_0000_1234_5678, lambda: p.ld("t0", "t1", 8))
    # A load from an unmapped page traps and leaves t0 alone
    p.li("t1", UNMAPPED_VA)
    p.li("t0", 77)
    p.ld("t0", "t1", 0)
    p.expected.append(CAUSE_LOAD_FAULT)
    p.signature("t0", 77)

    # Interrupt while spinning on a flag that the handler sets
    p.li("t1", FLAG_ADDR)
    p.sd("zero", "t1", 0)
    p.li("t0", 1 << 11)
    p.csrrs("zero", CSR["mie"], "t0")
    p.csrrsi("zero", CSR["mstatus"], 8)
    p.li("t0", 1)
    p.sd("t0", "io", IO_IRQ)
    a.label("spin")
    p.ld("t0", "t1", 0)
    p.beq("t0", "zero", "spin")
    # Wait a while so that a second entry would show in the count
    p.li("t2", 40)
    a.label("settle")
    p.addi("t2", "t2", -1)
    p.bne("t2", "zero", "settle")
    p.csrrci("zero", CSR["mstatus"], 8)
    p.expected.append(CAUSE_EXTERNAL)
    p.check(1, lambda: p.ld("t0", "t1", 0))

    # Cycle counter moves (the reduced configuration has none and reads zero)
    p.csrrs("t1", CSR["mcycle"], "zero")
    p.li("t2", 10)
    a.label("count_loop")
    p.addi("t2", "t2", -1)
    p.bne("t2", "zero", "count_loop")
    p.csrrs("t0", CSR["mcycle"], "zero")
    p.check(1 if full else 0, lambda: p.sltu("t0", "t1", "t0"))

    # Done
    p.li("t0", 1)
    p.sd("t0", "io", IO_TOHOST)
    a.label("end")
    p.jal("zero", "end")

    # Functions sharing an instruction cache set; their returns sit at
    # different offsets so that they do not also share a BTB entry
    for index, (name, amount) in enumerate((("function_a", 1), ("function_b", 20), ("function_c", 300))):
        a.org(FUNCTION_BASE + index * 0x800)
        a.label(name)
        for _ in range(index + 1):
            p.addi("t0", "t0", amount)
        p.jalr("zero", "ra", 0)

    # Sv39 tables
    leaf = 0xcf
    a.data(ROOT_TABLE + 0 * 8, (0 << 10) | leaf)
    a.data(ROOT_TABLE + 1 * 8, ((LEVEL1_TABLE >> 12) << 10) | 0x01)
    a.data(ROOT_TABLE + 2 * 8, ((0x8000_0000 >> 12) << 10) | leaf)
    a.data(LEVEL1_TABLE + 0 * 8, ((LEVEL0_TABLE >> 12) << 10) | 0x01)
    a.data(LEVEL0_TABLE + 3 * 8, ((PAGE_DATA_PA >> 12) << 10) | leaf)
    a.data(LEVEL0_TABLE + 5 * 8, ((PAGE_DATA_PA >> 12) << 10) | leaf)

    if p.asm.pc > FUNCTION_BASE + 3 * 0x800:
        raise RuntimeError("program overlaps the data area")
    main_end = max(address for address, kind, _ in a.items if kind != "data" and address < FUNCTION_BASE)
    if main_end >= FUNCTION_BASE:
        raise RuntimeError("main program runs into the functions")
    return a.image(), p.expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", choices=("full", "reduced"), required=True)
    parser.add_argument("--addr-w", type=int, required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--signature", required=True)
    args = parser.parse_args()

    image, expected = build(args.config, args.addr_w)
    header = f"// Generated by gen_smoke.py --config {args.config} --addr-w {args.addr_w}; do not edit\n"
    with open(args.image, "w") as handle:
        handle.write(header)
        for offset in range(0, len(image), 8):
            handle.write(f"{int.from_bytes(image[offset:offset + 8], 'little'):016x}\n")
    with open(args.signature, "w") as handle:
        handle.write(header)
        handle.write(f"{len(expected):016x}\n")
        for value in expected:
            handle.write(f"{value:016x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
