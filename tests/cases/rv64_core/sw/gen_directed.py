#!/usr/bin/env python3
"""Directed programs for rv64_core: traps, redirects, translation and CSRs, each
in an image of its own with the signature that the privileged specification and
the block's README require, worked out here rather than by any simulation."""

import argparse
import os
import sys

from gen_smoke import (CSR, IO_IRQ, IO_SIGNATURE, IO_TOHOST, MEMORY_BYTES, OPS, Assembler, Program, fixed,
                       reg, unsigned)

DIRECTED_OPS = dict(OPS, ebreak=fixed(0x00100073))
DIRECTED_CSR = dict(CSR, mscratch=0x340, minstret=0xb02)

CAUSE_MISALIGNED_FETCH = 0
CAUSE_BREAKPOINT = 3
CAUSE_ECALL = 11
CAUSE_FETCH_FAULT = 12
CAUSE_LOAD_FAULT = 13
CAUSE_STORE_FAULT = 15
CAUSE_EXTERNAL = (1 << 63) | 11

HANDLER = 0x100
MAIN = 0x200
RECORD = 0xb000

# Sv39 leaves (V, R, W, X, A, D) and pointers
POINTER = 0x01
LEAF_RWX = 0xcf
LEAF_RW = 0xc7
LEAF_R = 0xc3
LEAF_X = 0xc9
MODE_SV39 = 8 << 60

# Tables shared by the data-side programs: code and IO through gigapages,
# data through 4 KiB pages at DATA_VA
ROOT_TABLE = 0xc000
LEVEL1_TABLE = 0xd000
LEVEL0_TABLE = 0xe000
DATA_VA = 0x4000_0000
NEGATIVE_VA = unsigned(-(1 << 38))   # root entry 256, the lowest canonical negative address

# The count register of the shadow tests (x5)
COUNT = "t2"


def encode_lui_of(asm, _address, rd, target, extra):
    value = asm.address_of(target) + extra
    return ((((value + 0x800) >> 12) & 0xfffff) << 12) | (rd << 7) | 0x37


def encode_addi_of(asm, _address, rd, target, extra):
    value = asm.address_of(target) + extra
    return ((value & 0xfff) << 20) | (rd << 15) | (rd << 7) | 0x13


class Directed(Program):
    """Program with label loads and expected words that may name a label."""

    def __init__(self, addr_w):
        super().__init__(addr_w)
        self.irq_requests = 0

    def __getattr__(self, name):
        encoder = DIRECTED_OPS[name]
        return lambda *args: self.asm.emit(encoder, *args)

    def la(self, rd, target, extra=0):
        """Load a label's address, resolved once the program is laid out."""
        self.asm.emit(encode_lui_of, reg(rd), target, extra)
        self.asm.emit(encode_addi_of, reg(rd), target, extra)

    def expect(self, *values):
        self.expected.extend(values)

    def csrr(self, rd, name):
        self.csrrs(rd, DIRECTED_CSR[name], "zero")

    def csrw(self, name, source):
        self.csrrw("zero", DIRECTED_CSR[name], source)

    def here(self, prefix):
        name = f"{prefix}_{self.asm.pc:x}"
        self.asm.label(name)
        return name

    def trap_at(self, cause, *instruction):
        """Emit an instruction that must trap; the handler signs mcause and mepc."""
        name = self.here("trap")
        getattr(self, instruction[0])(*instruction[1:])
        self.expect(cause, name)

    def resolved(self):
        return [unsigned(self.asm.labels[value] if isinstance(value, str) else value) for value in self.expected]


def prologue(p, handler_body):
    a = p.asm
    a.org(0)
    p.li("io", p.io_base)
    p.jal("zero", "main")
    a.org(HANDLER)
    a.label("handler")
    handler_body(p)
    a.org(MAIN)
    a.label("main")
    p.la("t0", "handler")
    p.csrw("mtvec", "t0")


def finish(p):
    p.li("t0", 1)
    p.sd("t0", "io", IO_TOHOST)
    p.asm.label("end")
    p.jal("zero", "end")


def trap_handler(dump_count=False, recover=None):
    """Signs mcause and, for a synchronous trap, mepc (and x5), then returns
    to mepc + 4. An instruction page fault goes to the recover label instead."""
    def body(p):
        p.csrr("k0", "mcause")
        p.sd("k0", "io", IO_SIGNATURE)
        if recover:
            p.li("k1", CAUSE_FETCH_FAULT)
            p.bne("k0", "k1", "handler_synchronous")
            p.la("k1", recover)
            p.csrw("mepc", "k1")
            p.mret()
            p.asm.label("handler_synchronous")
        p.csrr("k1", "mepc")
        p.sd("k1", "io", IO_SIGNATURE)
        if dump_count:
            p.sd(COUNT, "io", IO_SIGNATURE)
        p.addi("k1", "k1", 4)
        p.csrw("mepc", "k1")
        p.mret()
    return body


def data_tables(p, leaves):
    """Code and IO through gigapages, and DATA_VA page n through leaves[n]."""
    a = p.asm
    a.data(ROOT_TABLE + 0 * 8, (0 << 10) | LEAF_RWX)
    a.data(ROOT_TABLE + 1 * 8, ((LEVEL1_TABLE >> 12) << 10) | POINTER)
    a.data(ROOT_TABLE + 2 * 8, ((0x8000_0000 >> 12) << 10) | LEAF_RWX)
    a.data(ROOT_TABLE + 256 * 8, ((LEVEL1_TABLE >> 12) << 10) | POINTER)
    a.data(LEVEL1_TABLE + 0 * 8, ((LEVEL0_TABLE >> 12) << 10) | POINTER)
    for page, (physical, flags) in leaves.items():
        a.data(LEVEL0_TABLE + page * 8, ((physical >> 12) << 10) | flags)


def translation_on(p):
    p.li("t0", MODE_SV39 | (ROOT_TABLE >> 12))
    p.csrw("satp", "t0")
    p.sfence_vma()


# Fault 2: nothing behind a MEM redirect may complete

def program_ecall_shadow(p):
    prologue(p, trap_handler(dump_count=True))
    for _ in range(3):
        p.li(COUNT, 0)
        p.trap_at(CAUSE_ECALL, "ecall")
        p.expect(0)
        p.addi(COUNT, COUNT, 1)
        p.signature(COUNT, 1)
    finish(p)


def program_fault_shadow(p):
    prologue(p, trap_handler(dump_count=True))
    data_tables(p, {3: (0x8000, LEAF_RW)})
    translation_on(p)
    p.li("t1", DATA_VA + 0x4000)
    for access in ("ld", "sd") * 2:
        p.li(COUNT, 0)
        p.li("t0", 0x66)
        p.trap_at(CAUSE_LOAD_FAULT if access == "ld" else CAUSE_STORE_FAULT, access, "t0", "t1", 0)
        p.expect(0)
        p.addi(COUNT, COUNT, 1)
        p.signature(COUNT, 1)
        p.signature("t0", 0x66)
    finish(p)


def program_flush_shadow(p):
    prologue(p, trap_handler())
    data_tables(p, {})
    translation_on(p)
    p.li(COUNT, 0)
    for _ in range(8):
        p.sfence_vma()
        p.addi(COUNT, COUNT, 1)
    p.signature(COUNT, 8)
    p.li("k0", MODE_SV39 | (ROOT_TABLE >> 12))
    p.li(COUNT, 0)
    for _ in range(8):
        p.csrw("satp", "k0")
        p.addi(COUNT, COUNT, 1)
    p.signature(COUNT, 8)
    finish(p)


def program_mret_shadow(p):
    prologue(p, trap_handler())
    for index in range(3):
        target = f"mret_target_{index}"
        p.li(COUNT, 0)
        p.la("t0", target)
        p.csrw("mepc", "t0")
        p.mret()
        p.addi(COUNT, COUNT, 1)
        p.sd(COUNT, "io", IO_SIGNATURE)
        p.addi(COUNT, COUNT, 1)
        p.asm.label(target)
        p.signature(COUNT, 0)
    finish(p)


def program_irq_shadow(p):
    """Each attempt enables the interrupt, requests irq and runs 24 additions
    at once, since the request takes longer than a few instructions to arrive.
    The handler records mepc and x5, and the program checks that x5 counts
    exactly the additions before mepc."""
    attempts = 8
    run = 24

    def handler(p):
        p.csrr("k0", "mcause")
        p.sd("k0", "io", IO_SIGNATURE)
        p.lui("k0", RECORD >> 12)
        p.csrr("k1", "mepc")
        p.sd("k1", "k0", 0)
        p.sd(COUNT, "k0", 8)
        p.li("k1", 1)
        p.sd("k1", "k0", 16)
        p.sd("zero", "io", IO_IRQ)
        p.asm.label("handler_wait")
        p.ld("k1", "io", IO_IRQ)
        p.bne("k1", "zero", "handler_wait")
        p.mret()

    prologue(p, handler)
    p.li("t0", 1 << 11)
    p.csrrs("zero", CSR["mie"], "t0")
    p.li("ra", 0)
    for attempt in range(attempts):
        first = f"run_{attempt}"
        p.li(COUNT, 0)
        p.lui("t1", RECORD >> 12)
        p.sd("zero", "t1", 16)
        p.csrrsi("zero", CSR["mstatus"], 8)
        p.li("t0", 1)
        p.sd("t0", "io", IO_IRQ)
        for _ in range(attempt % 4):
            p.addi("zero", "zero", 0)
        p.asm.label(first)
        for _ in range(run):
            p.addi(COUNT, COUNT, 1)
        p.lui("t1", RECORD >> 12)
        p.asm.label(f"spin_{attempt}")
        p.ld("t0", "t1", 16)
        p.beq("t0", "zero", f"spin_{attempt}")
        p.csrrci("zero", CSR["mstatus"], 8)
        p.expect(CAUSE_EXTERNAL)

        # Additions before mepc, clamped to the run
        p.ld("t0", "t1", 0)
        p.ld("t1", "t1", 8)
        p.la("k0", first)
        p.sub("t0", "t0", "k0")
        p.srai("t0", "t0", 2)
        p.bge("t0", "zero", f"low_ok_{attempt}")
        p.li("t0", 0)
        p.asm.label(f"low_ok_{attempt}")
        p.li("k0", run)
        p.blt("t0", "k0", f"high_ok_{attempt}")
        p.addi("t0", "k0", 0)
        p.asm.label(f"high_ok_{attempt}")
        p.sub("t1", "t1", "t0")
        p.signature("t1", 0)
        p.signature(COUNT, run)

        # A hit has additions both before and after mepc
        p.beq("t0", "zero", f"miss_{attempt}")
        p.beq("t0", "k0", f"miss_{attempt}")
        p.addi("ra", "ra", 1)
        p.asm.label(f"miss_{attempt}")
    p.sltu("t0", "zero", "ra")
    p.signature("t0", 1)
    p.irq_requests = attempts
    finish(p)


# Fault 3: the instruction fetched after a satp write goes through the new table

def program_satp_itlb(p):
    a = p.asm
    roots = {"old": 0xa000, "new": 0xb000}
    level1 = {"old": 0xc000, "new": 0xd000}
    level0 = {"old": 0xe000, "new": 0xf000}
    # (page of the csrw, offset of the csrw in it, physical pages behind the next page)
    cases = [(0x2000, 0xffc, {"old": 0x6000, "new": 0x7000}, 0xb1),
             (0x4000, 0xff8, {"old": 0x8000, "new": 0x9000}, 0xb2)]

    prologue(p, trap_handler())
    for index, (page, offset, _, mark) in enumerate(cases):
        p.li("t0", MODE_SV39 | (roots["old"] >> 12))
        p.csrw("satp", "t0")
        p.sfence_vma()
        p.li("t1", MODE_SV39 | (roots["new"] >> 12))
        p.jal("zero", f"switch_{index}")
        a.label(f"back_{index}")
        p.expected.append(mark)
    finish(p)

    for index, (page, offset, physical, mark) in enumerate(cases):
        a.org(page + 0xff0)
        a.label(f"switch_{index}")
        while a.pc < page + offset:
            p.addi(COUNT, COUNT, 1)
        p.csrw("satp", "t1")
        while a.pc < page + 0x1000:
            p.addi(COUNT, COUNT, 1)

        # The next page as bare memory sees it, reached through neither table
        a.org(page + 0x1000)
        p.li("t0", 0xe0 | (index + 1))
        p.sd("t0", "io", IO_SIGNATURE)
        p.jal("zero", f"back_{index}")

    image = bytearray(a.image())
    for index, (page, _, physical, mark) in enumerate(cases):
        for table, value in (("old", 0xa0 | (index + 1)), ("new", mark)):
            snippet = Assembler()
            snippet.labels = a.labels
            snippet.org(page + 0x1000)
            for encoder, args in ((OPS["addi"], ("t0", "zero", value)),
                                  (OPS["sd"], ("t0", "io", IO_SIGNATURE)),
                                  (OPS["jal"], ("zero", f"back_{index}"))):
                snippet.emit(encoder, *args)
            code = snippet.image()[page + 0x1000:snippet.pc]
            image[physical[table]:physical[table] + len(code)] = code

    # Identical tables apart from the page after each csrw
    def put(address, value):
        image[address:address + 8] = value.to_bytes(8, "little")

    for table in ("old", "new"):
        put(roots[table] + 0 * 8, ((level1[table] >> 12) << 10) | POINTER)
        put(roots[table] + 2 * 8, ((0x8000_0000 >> 12) << 10) | LEAF_RWX)
        put(level1[table] + 0 * 8, ((level0[table] >> 12) << 10) | POINTER)
        put(level1[table] + 4 * 8, ((0x80_0000 >> 12) << 10) | LEAF_RWX)
        for number in range(MEMORY_BYTES >> 12):
            put(level0[table] + number * 8, (number << 10) | LEAF_RWX)
        for page, _, physical, _ in cases:
            put(level0[table] + ((page + 0x1000) >> 12) * 8, ((physical[table] >> 12) << 10) | LEAF_RWX)
    return image


# Fault 4: R and W of a leaf are enforced on a walk and on a TLB hit

def program_rw_enforce(p):
    read_only, execute_only, read_write = 0x8000, 0x9000, 0xa000
    pages = {1: (read_only, LEAF_R), 2: (execute_only, LEAF_X), 3: (read_write, LEAF_RW),
             4: (read_only, LEAF_RW), 5: (execute_only, LEAF_RW), 6: (read_write, LEAF_R)}
    ro_va, xo_va, rw_va, ro_alias, xo_alias, rw_readonly = (DATA_VA + n * 0x1000 for n in range(1, 7))
    content = {}
    for base, seed in ((read_only, 0x1111), (execute_only, 0x2222), (read_write, 0x3333)):
        for offset in range(0, 32, 8):
            value = (seed * 0x1_0001_0001_0001) ^ (offset << 56) ^ base
            p.asm.data(base + offset, value)
            content[base + offset] = value
    new = 0x0bad_0bad_0bad_0bad

    prologue(p, trap_handler())
    data_tables(p, pages)
    translation_on(p)
    p.li("t2", new)

    p.li("t1", rw_va)
    p.check(content[read_write], lambda: p.ld("t0", "t1", 0))

    # Store to R=1 W=0 on a walk
    p.sfence_vma()
    p.li("t1", ro_va)
    p.trap_at(CAUSE_STORE_FAULT, "sd", "t2", "t1", 0)
    p.li("t1", ro_alias)
    p.check(content[read_only], lambda: p.ld("t0", "t1", 0))

    # Load and store to R=0 W=0 X=1
    p.sfence_vma()
    p.li("t1", xo_va)
    p.li("t0", 0x77)
    p.trap_at(CAUSE_LOAD_FAULT, "ld", "t0", "t1", 8)
    p.signature("t0", 0x77)
    p.sfence_vma()
    p.trap_at(CAUSE_STORE_FAULT, "sd", "t2", "t1", 8)
    p.li("t1", xo_alias)
    p.check(content[execute_only + 8], lambda: p.ld("t0", "t1", 8))

    # A writable page in the TLB, then a store to a read-only alias of it
    p.sfence_vma()
    p.li("t1", rw_va)
    p.check(content[read_write + 16], lambda: p.ld("t0", "t1", 16))
    p.li("t1", rw_readonly)
    p.trap_at(CAUSE_STORE_FAULT, "sd", "t2", "t1", 16)
    p.li("t1", rw_va)
    p.check(content[read_write + 16], lambda: p.ld("t0", "t1", 16))

    # A read-only entry filled by a load, then hit by a store
    p.sfence_vma()
    p.li("t1", ro_va)
    p.check(content[read_only + 24], lambda: p.ld("t0", "t1", 24))
    p.trap_at(CAUSE_STORE_FAULT, "sd", "t2", "t1", 24)
    p.check(content[read_only + 24], lambda: p.ld("t0", "t1", 24))
    p.li("t1", ro_alias)
    p.check(content[read_only + 24], lambda: p.ld("t0", "t1", 24))
    finish(p)


# Fault 5: ebreak, mscratch, minstret, misaligned targets, canonical addresses

def program_ebreak(p):
    prologue(p, trap_handler())
    p.trap_at(CAUSE_BREAKPOINT, "ebreak")
    p.check(0x42, lambda: p.li("t0", 0x42))
    finish(p)


def program_mscratch(p):
    first, second = 0x0123_4567_89ab_cdef, -0x0fed_cba9_8765_4321
    prologue(p, trap_handler())
    p.li("t0", first)
    p.csrw("mscratch", "t0")
    p.li("t0", 0)
    p.check(first, lambda: p.csrr("t0", "mscratch"))
    p.li("t1", second)
    p.check(first, lambda: p.csrrw("t0", DIRECTED_CSR["mscratch"], "t1"))
    p.check(second, lambda: p.csrr("t0", "mscratch"))
    finish(p)


def program_minstret(p):
    prologue(p, trap_handler())
    p.csrr("t1", "minstret")
    for _ in range(100):
        p.addi(COUNT, COUNT, 1)
    p.csrr("t0", "minstret")
    p.check(101, lambda: p.sub("t0", "t0", "t1"))
    finish(p)


def program_minstret_write(p):
    """A CSR write to minstret is done instead of the writing instruction's own
    increment, so the next instruction reads exactly the value written."""
    prologue(p, trap_handler())

    # Read right after a write
    for value in (1_000_000, 0, 0x1_2345_6789):
        p.li("t1", value)
        p.csrw("minstret", "t1")
        p.csrr("t0", "minstret")
        p.check(0, lambda: p.sub("t0", "t0", "t1"))

    # Set bits with csrrs
    # The count shares bit 2 with the mask, so an OR and an addition differ.
    retired, mask = 5, 0x104
    p.li("t1", mask)
    p.csrw("minstret", "zero")
    for _ in range(retired):
        p.addi(COUNT, COUNT, 1)
    p.csrrs("k0", DIRECTED_CSR["minstret"], "t1")
    p.check(retired | mask, lambda: p.csrr("t0", "minstret"))
    p.check(retired, lambda: p.addi("t0", "k0", 0))
    finish(p)


def program_misaligned(p):
    marker = 0x5e
    prologue(p, trap_handler())
    p.li("t0", 1)

    p.li("ra", marker)
    p.la("t1", "jalr_target", 2)
    p.trap_at(CAUSE_MISALIGNED_FETCH, "jalr", "ra", "t1", 0)
    p.signature("ra", marker)
    p.asm.label("jalr_target")
    p.addi("ra", "zero", marker)

    p.trap_at(CAUSE_MISALIGNED_FETCH, "jal", "ra", p.asm.pc + 6)
    p.signature("ra", marker)
    p.addi("ra", "zero", marker)

    p.trap_at(CAUSE_MISALIGNED_FETCH, "beq", "zero", "zero", p.asm.pc + 10)
    p.check(marker + 1, lambda: p.addi("t0", "zero", marker + 1))

    p.beq("t0", "zero", p.asm.pc + 10)
    p.check(marker + 2, lambda: p.addi("t0", "zero", marker + 2))
    finish(p)


def program_noncanonical(p):
    physical = 0x8000
    mapped = DATA_VA + 0x3000
    negative = NEGATIVE_VA + 0x3000
    content = [0x7777_0000_0000_0000 | offset for offset in range(0, 32, 8)]
    for index, value in enumerate(content):
        p.asm.data(physical + 8 * index, value)
    bad = [mapped | (1 << 63), mapped | (1 << 39), negative & ~(1 << 50)]

    prologue(p, trap_handler(recover="recover"))
    data_tables(p, {3: (physical, LEAF_RW)})
    translation_on(p)
    p.li("t2", 0x0bad)

    # Both canonical addresses reach the page
    p.li("t1", mapped)
    p.check(content[0], lambda: p.ld("t0", "t1", 0))
    p.li("t1", negative)
    p.check(content[0], lambda: p.ld("t0", "t1", 0))

    for index, address in enumerate(bad):
        offset = 8 * (index + 1)
        p.li("t1", address)
        p.li("t0", 0x55)
        p.trap_at(CAUSE_LOAD_FAULT, "ld", "t0", "t1", offset)
        p.signature("t0", 0x55)
        p.trap_at(CAUSE_STORE_FAULT, "sd", "t2", "t1", offset)
        p.li("t1", mapped)
        p.check(content[index + 1], lambda: p.ld("t0", "t1", offset))

    # Fetch from a non-canonical address, whose low bits name mapped code
    p.li("t1", (1 << 63) | 0xe00)
    p.jalr("zero", "t1", 0)
    p.expect(CAUSE_FETCH_FAULT)
    p.asm.label("recover")
    p.check(0x99, lambda: p.li("t0", 0x99))
    finish(p)

    p.asm.org(0xe00)
    p.li("t0", 0xbad)
    p.sd("t0", "io", IO_SIGNATURE)
    p.jal("zero", "recover")


PROGRAMS = {
    "ecall_shadow": program_ecall_shadow,
    "fault_shadow": program_fault_shadow,
    "flush_shadow": program_flush_shadow,
    "mret_shadow": program_mret_shadow,
    "irq_shadow": program_irq_shadow,
    "satp_itlb": program_satp_itlb,
    "rw_enforce": program_rw_enforce,
    "ebreak": program_ebreak,
    "mscratch": program_mscratch,
    "minstret": program_minstret,
    "minstret_write": program_minstret_write,
    "misaligned": program_misaligned,
    "noncanonical": program_noncanonical,
}


def write_sparse(path, header, image):
    """Only the nonzero words, each run behind its own @address."""
    with open(path, "w") as handle:
        handle.write(header)
        previous = None
        for index in range(len(image) // 8):
            value = int.from_bytes(image[8 * index:8 * index + 8], "little")
            if value == 0:
                continue
            if previous != index - 1:
                handle.write(f"@{index:x}\n")
            handle.write(f"{value:016x}\n")
            previous = index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", choices=("full", "reduced"), required=True)
    parser.add_argument("--addr-w", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder for the images, signatures and the list")
    args = parser.parse_args()

    header = f"// Generated by gen_directed.py --config {args.config} --addr-w {args.addr_w}; do not edit\n"
    os.makedirs(args.out, exist_ok=True)
    lines = []
    for name, build in PROGRAMS.items():
        p = Directed(args.addr_w)
        image = build(p) or p.asm.image()
        if len(image) != MEMORY_BYTES:
            raise RuntimeError(f"{name}: image of {len(image)} bytes")
        expected = p.resolved()
        stem = os.path.join(args.out, f"{name}_{args.config}")
        write_sparse(stem + ".hex", header, image)
        with open(stem + "_sig.hex", "w") as handle:
            handle.write(header)
            handle.write(f"{len(expected):016x}\n")
            for value in expected:
                handle.write(f"{value:016x}\n")
        lines.append(f"{name} +irq_requests={p.irq_requests}")
    with open(os.path.join(args.out, f"directed_{args.config}.list"), "w") as handle:
        handle.write(header.replace("// ", "# ", 1))
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
