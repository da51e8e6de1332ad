#!/usr/bin/env python3
"""Write the testbench scripts in tests/cases/ from the reference model."""

import argparse
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import tiu_model as tm  # noqa: E402
from tiu_model import (ADDRESS_REG, DATA_BASE, FOLD_REG, PAIR_REG, R_CNT_BCAST,  # noqa: E402
                       R_CNT_INTAKE, R_CNT_START, R_CNT_UNIFORM, R_CONFIG, R_GROUP_MAP, R_ID,
                       R_MEASURE, R_STATUS, R_WINDOW, SCRATCH_BASE, THREAD_REG, Script, dump, fold,
                       load_constant, open_group, set_predicate)

GENERATOR = "tests/gen_cases.py"
GROUPS = (0, 1)


def both(script, build):
    """Run the same builder for both groups, instruction by instruction interleaved."""
    streams = [build(script, group) for group in GROUPS]
    while streams:
        for stream in list(streams):
            try:
                next(stream)
            except StopIteration:
                streams.remove(stream)


def data_words(seed, count=1024):
    rng = random.Random(seed)
    return {DATA_BASE // 4 + i: tm.random_word(rng) for i in range(count)}


def filler(script, group, count, reg=20):
    """Lane instructions that keep the lanes busy and touch no register under test."""
    for _ in range(count):
        script.instr(group, "IADD", rd=reg, ra=ADDRESS_REG, rb=THREAD_REG)


def fold_both(script, regs, seed_value):
    """fold() for both groups, interleaved so that each chain hides the other's latency."""
    for group in GROUPS:
        load_constant(script, group, tm.FOLD_FACTOR_REG, 0x9E3779B1)
        script.instr(group, "MOV", rd=FOLD_REG, bi=1, imm=seed_value + group)
    for reg in regs:
        for group in GROUPS:
            script.instr(group, "IMAD", rd=FOLD_REG, ra=FOLD_REG, rb=tm.FOLD_FACTOR_REG, rc=reg)


def lane_values(script, group, reg, factor):
    """A register that differs in every thread: thread index times factor, plus one."""
    script.instr(group, "IMUL", rd=reg, ra=ADDRESS_REG, bi=1, imm=factor)
    script.instr(group, "IADD", rd=reg, ra=reg, bi=1, imm=1)


# WORKLOAD

def workload(scale):
    script = Script(seed=11)
    script.case("sustained workload: lane, uniform and combined windows")
    lane_count = 44 * scale
    for group in GROUPS:
        open_group(script, group)
        lane_values(script, group, 1, 3)
        lane_values(script, group, 2, 5)
        script.instr(group, "I2F", rd=3, ra=1)
        script.instr(group, "I2F", rd=4, ra=2)

    # Two-source lane instructions, including same-bank and repeated-register mixes
    mixes = [("FADD", 6, 2, 4), ("IADD", 5, 1, 2), ("FMUL", 7, 1, 3), ("IMUL", 8, 2, 2),
             ("XOR", 9, 1, 2), ("FADD", 10, 3, 4), ("ISUB", 11, 4, 2), ("FMAX", 12, 3, 3)]
    script.wait_idle()
    for index in range(lane_count):
        for group in GROUPS:
            name, rd, ra, rb = mixes[(index + group) % len(mixes)]
            script.instr(group, name, rd=rd, ra=ra, rb=rb)
    script.wait(160)
    script.measure(1024 * scale, "thread_ops_per_cycle")
    script.reg_read(R_CNT_START, 512 * scale)
    script.wait_idle()

    # Independent two-source uniform instructions, back to back
    for group in GROUPS:
        for reg in (13, 14, 15, 16):
            load_constant(script, group, reg, 0x3F800000 + reg * 0x1234567)
    script.wait_idle()
    uniform_mixes = [("IADD", 17, 13, 14), ("FADD", 18, 15, 16), ("XOR", 19, 13, 16),
                     ("FMUL", 20, 14, 15), ("IMUL", 21, 16, 13), ("AND", 22, 14, 14)]
    uniform_count = 256 * scale + 220
    for index in range(uniform_count):
        group = index % 2
        name, rd, ra, rb = uniform_mixes[(index // 2) % len(uniform_mixes)]
        script.instr(group, name, rd=rd, ra=ra, rb=rb)
    script.wait(60)
    script.measure(256 * scale, "uniform_ops_per_cycle")
    script.reg_read(R_CNT_UNIFORM, 256 * scale)
    script.wait_idle()

    # Combined: one lane instruction in every sixteen intake slots
    combined_lanes = 32 * scale
    for index in range(combined_lanes * 2):
        group = index % 2
        name, rd, ra, rb = mixes[(index // 2) % len(mixes)]
        script.instr(group, name, rd=rd, ra=ra, rb=rb)
        for slot in range(15):
            name, rd, ra, rb = uniform_mixes[(index + slot) % len(uniform_mixes)]
            script.instr((group + slot + 1) % 2, name, rd=rd, ra=ra, rb=rb)
    script.wait(200)
    script.measure(512 * scale, "combined_uniform_ops_per_cycle")
    script.record("FIGURE", a=tm.FIGURES["combined_thread_ops_per_cycle"], c=512 * scale)
    script.reg_read(R_CNT_UNIFORM, 480 * scale)
    script.reg_read(R_CNT_START, 256 * scale)
    script.wait_idle()

    # Results: two registers directly, the rest folded, uniform ones from one thread a lane
    for group in GROUPS:
        dump(script, group, 6, 0)
        dump(script, group, 8, 1)
        fold(script, group, [5, 7, 9, 10, 11, 12], seed_value=group + 7)
        dump(script, group, FOLD_REG, 2)
        script.instr(group, "ISETEQ", pd=3, ra=THREAD_REG, bi=1, imm=0)
        for slot, reg in enumerate((17, 18, 19, 20, 21, 22)):
            dump(script, group, reg, 3 + slot, pe=1, ps=3)
    script.check()
    return script


# UNIFORM PATH

def uniform_cases():
    script = Script(seed=21)

    # Finding 1: read x, write x, read x, in both groups, with the lanes behind
    script.case("uniform write between two lane readers, both groups")

    def read_write_read(script, group):
        open_group(script, group)
        yield
        lane_values(script, group, 1, 7)
        script.instr(group, "MOV", rd=7, bi=1, imm=3 + group)
        filler(script, group, 4)
        yield
        script.instr(group, "IMUL", rd=1, ra=1, rb=7)
        script.instr(group, "IADD", rd=7, ra=7, bi=1, imm=1)
        script.instr(group, "IADD", rd=1, ra=1, rb=7)
        script.instr(group, "IADD", rd=7, ra=7, bi=1, imm=10)
        script.instr(group, "IADD", rd=7, ra=7, bi=1, imm=100)
        script.instr(group, "ISUB", rd=2, ra=1, rb=7)
        yield
        dump(script, group, 1, 0)
        dump(script, group, 2, 1)

    both(script, read_write_read)

    # Finding 1 and 8 across a block start: the reader before BLOCK keeps the old value

    def across_block(script, group):
        open_group(script, group)
        lane_values(script, group, 1, 9)
        script.instr(group, "MOV", rd=7, bi=1, imm=5)
        filler(script, group, 3)
        yield
        script.instr(group, "IMUL", rd=2, ra=1, rb=7)
        dump(script, group, 2, 2)
        script.instr(group, "BLOCK")
        script.instr(group, "MOV", rd=7, bi=1, imm=100 + group)
        yield
        open_group(script, group)
        script.instr(group, "TID", rd=3)
        script.instr(group, "IMUL", rd=3, ra=3, rb=7)
        dump(script, group, 3, 3)

    both(script, across_block)

    # Finding 8: a uniform instruction is the first after BLOCK
    for group in GROUPS:
        load_constant(script, group, 9, 0x11111111 * (group + 1))
    script.wait_idle()
    for group in GROUPS:
        script.instr(group, "BLOCK")
        script.instr(group, "MOV", rd=9, bi=1, imm=0x77 + group)
        open_group(script, group)
        script.instr(group, "IADD", rd=10, ra=ADDRESS_REG, rb=9)
        dump(script, group, 10, 4)
    script.check()

    # Finding 2 and the second review: masked threads of a uniform destination
    script.case("predicated lane write to a uniform-tagged register")

    def masked_uniform(script, group):
        open_group(script, group)
        lane_values(script, group, 1, 3)
        lane_values(script, group, 2, 11)
        script.instr(group, "ISETLT", pd=0, ra=THREAD_REG, bi=1, imm=16)
        yield
        script.instr(group, "MOV", rd=5, bi=1, imm=7)
        script.instr(group, "IMUL", rd=5, ra=1, rb=2, pe=1, ps=0)
        script.instr(group, "IADD", rd=6, ra=5, rb=1)
        dump(script, group, 5, 0)
        yield
        # Scalar writes then a predicated lane write to the same register
        script.instr(group, "MOV", rd=8, bi=1, imm=0x55)
        script.instr(group, "MOV", rd=8, bi=1, imm=0x66)
        script.instr(group, "IADD", rd=8, ra=1, rb=2, pe=1, pn=1, ps=0)
        fold(script, group, [6, 8], seed_value=group)
        dump(script, group, FOLD_REG, 1)

    both(script, masked_uniform)

    # The same with the lanes idle when the scalar write arrives
    for group in GROUPS:
        lane_values(script, group, 11, 13)
        script.instr(group, "ISETLT", pd=1, ra=THREAD_REG, bi=1, imm=5)
        script.instr(group, "MOV", rd=12, bi=1, imm=0x123)
    script.wait_idle()
    script.wait(40)
    for group in GROUPS:
        script.instr(group, "MOV", rd=12, bi=1, imm=0x321 + group)
        script.instr(group, "IADD", rd=12, ra=11, bi=1, imm=9, pe=1, ps=1)
    for group in GROUPS:
        dump(script, group, 12, 2)

    # Finding 3: all-uniform sources under a predicate, and uniform compares
    def divergent(script, group):
        load_constant(script, group, 1, 40)
        load_constant(script, group, 2, 2 + group)
        script.instr(group, "TID", rd=9)
        script.instr(group, "ISETLE", pd=0, ra=THREAD_REG, bi=1, imm=9)
        yield
        script.instr(group, "IADD", rd=9, ra=1, rb=2, pe=1, ps=0)
        script.instr(group, "ISETLT", pd=1, ra=2, rb=1)
        script.instr(group, "FSETLT", pd=2, ra=1, rb=2)
        script.instr(group, "TID", rd=10)
        script.instr(group, "MOV", rd=10, bi=1, imm=0x1AB, pe=1, ps=1)
        script.instr(group, "MOV", rd=10, bi=1, imm=0x2CD, pe=1, ps=2)
        script.instr(group, "IMUL", rd=11, ra=1, rb=2, pe=1, pn=1, ps=0)
        yield
        dump(script, group, 9, 3)
        script.instr(group, "TID", rd=12)
        script.instr(group, "MOV", rd=12, ra=0, rb=11, pe=1, pn=1, ps=0)
        fold(script, group, [10, 12], seed_value=group)
        dump(script, group, FOLD_REG, 4)

    both(script, divergent)
    script.check()

    # Finding 15: dependent and independent uniform chains, two- and three-source
    script.case("dependent and independent uniform chains, hazards at each stream offset")
    for group in GROUPS:
        open_group(script, group)
        script.instr(group, "ISETEQ", pd=3, ra=THREAD_REG, bi=1, imm=0)
    script.wait_idle()
    for group in GROUPS:
        script.instr(group, "MOV", rd=1, bi=1, imm=5 + group)
        script.instr(group, "IADD", rd=2, ra=1, bi=1, imm=1)
        script.instr(group, "IMUL", rd=3, ra=2, rb=2)
        script.instr(group, "IMAD", rd=4, ra=3, rb=2, rc=1)
        script.instr(group, "I2F", rd=5, ra=4)
        script.instr(group, "FFMA", rd=6, ra=5, rb=5, rc=5)
        script.instr(group, "FMUL", rd=7, ra=6, rb=5)
        script.instr(group, "F2I", rd=8, ra=7)
        script.instr(group, "MOV", rd=9, bi=1, imm=0x7FFF)
        script.instr(group, "MOV", rd=10, bi=1, imm=0x1234)
        script.instr(group, "IMAD", rd=11, ra=9, rb=10, rc=1)
        script.instr(group, "IMAD", rd=12, ra=10, rb=9, rc=2)
        script.instr(group, "ISUB", rd=13, ra=12, rb=11)
        script.instr(group, "SHL", rd=14, ra=13, rb=1)
    for group in GROUPS:
        fold(script, group, list(range(1, 15)), seed_value=group + 3)
        dump(script, group, FOLD_REG, 0, pe=1, ps=3)
        for slot, reg in enumerate((4, 8, 14)):
            dump(script, group, reg, 1 + slot, pe=1, ps=3)

    # Hazard at every offset of a full-rate stream: uniform writes that wait on lane readers
    for group in GROUPS:
        lane_values(script, group, 1, 5)
    script.wait_idle()
    for offset in range(8):
        for group in GROUPS:
            script.instr(group, "MOV", rd=2, bi=1, imm=offset * 16 + group)
            for step in range(offset):
                script.instr(group, "IADD", rd=3 + step % 4, ra=2, bi=1, imm=step)
            script.instr(group, "IADD", rd=1, ra=1, rb=2)
    for group in GROUPS:
        dump(script, group, 1, 8)
        for slot, reg in enumerate((3, 4, 5, 6)):
            dump(script, group, reg, 9 + slot, pe=1, ps=3)
    script.check()
    return script


# OPERATIONS

OPERAND_PAIRS = [
    (0x00000000, 0x80000000), (0x80000000, 0x80000000), (0x3F800000, 0xBF800000),
    (0x7F800000, 0xFF800000), (0x7F800000, 0x00000000), (0x7FC00000, 0x3F800000),
    (0x00000001, 0x3F800000), (0x807FFFFF, 0x80000000), (0x7F7FFFFF, 0x7F7FFFFF),
    (0x00800000, 0x3F000000), (0x01000000, 0x3EFFFFFF), (0x4B000001, 0x3F000000),
    (0x4F000000, 0xCF000000), (0x4EFFFFFF, 0x3F800000), (0xFFFFFFFF, 0x00000001),
    (0x80000000, 0xFFFFFFFF), (0x7FFFFFFF, 0x00000021), (0x12345678, 0x9ABCDEF0),
]


FP_A_BASE = 0x2000
FP_B_BASE = 0x2800
FP_C_BASE = 0x3000


def fp_word(sign, significand, exponent):
    """sign * 1.fraction * 2**exponent, with exponent clamped to the normal range."""
    exponent = max(-126, min(127, exponent))
    return sign << 31 | (exponent + 127) << 23 | (significand & 0x7FFFFF)


def fp_exponent(bits):
    return (bits >> 23 & 0xFF) - 127


def fp_triple(rng, kind):
    """Operands a, b, c for one thread, aimed at one corner of the FMA datapath."""
    def normal(low=-60, high=60):
        return fp_word(rng.getrandbits(1), rng.getrandbits(23), rng.randint(low, high))

    a, b = normal(), normal()
    product = tm.fp_mul(a, b)
    if kind == "zero addend":
        c = rng.choice([0x00000000, 0x80000000, 0x00000001, 0x807FFFFF])
    elif kind == "zero product":
        zero = rng.choice([0x00000000, 0x80000000, 0x00400000, 0x80000001])
        a, b = (zero, b) if rng.getrandbits(1) else (a, zero)
        c = rng.choice([0x00000000, 0x80000000, normal()])
    elif kind == "far addend":
        shift = rng.randint(20, 64) * rng.choice([-1, 1])
        c = fp_word(rng.getrandbits(1), rng.getrandbits(23), fp_exponent(product) + shift)
    elif kind == "cancellation":
        c = (product ^ 0x80000000) + rng.randint(-3, 3)
        b = a ^ 0x80000000 if rng.getrandbits(1) else a + rng.randint(-2, 2)
    elif kind == "binade carry":
        # The exact sum or product lies within half an ulp below a power of two
        significand = rng.getrandbits(22) | 0x400000
        a = fp_word(rng.getrandbits(1), significand, rng.randint(-40, 40))
        exact = ((1 << 48) - 1) // (significand | 0x800000)
        b = fp_word(rng.getrandbits(1), exact, rng.randint(-40, 40))
        product = tm.fp_mul(a, b)
        target = fp_word(product >> 31, 0, fp_exponent(product) + 1)
        c = tm.fp_add(target, product ^ 0x80000000)
        if rng.getrandbits(1):
            c = fp_word(c >> 31, rng.getrandbits(23), fp_exponent(product) - 25)
    else:
        a, b, c = (rng.getrandbits(32) for _ in range(3))
    return a, b, c


FP_KINDS = ["zero addend", "zero product", "far addend", "cancellation", "binade carry",
            "random", "random"]


def fp_operands(seed):
    """Memory image of a, b and c for all 512 threads, the kinds dealt in turn."""
    rng = random.Random(seed)
    image = {}
    for thread in range(tm.NUM_LANES * tm.NUM_THREADS):
        kind = FP_KINDS[(thread + thread // 32) % len(FP_KINDS)]
        for base, value in zip((FP_A_BASE, FP_B_BASE, FP_C_BASE), fp_triple(rng, kind)):
            image[base // 4 + thread] = value & 0xFFFFFFFF
    return image


def operations():
    script = Script(seed=31)
    data = data_words(31)
    for index, (a, b) in enumerate(OPERAND_PAIRS):
        data[index] = a
        data[32 + index] = b
    names = [name for name, cls, _ in tm.OPERATIONS.values() if cls == "A"]
    compares = sorted(tm.COMPARES)

    # Lanes: group 0 takes the listed pairs in lane 0, group 1 random words in lane 8,
    # and only those threads run, under p3
    def lane_setup(name):
        script.case(name, memory=data)
        for group in GROUPS:
            open_group(script, group)
            script.instr(group, "AND", rd=26, ra=ADDRESS_REG, bi=1, imm=0x3FC)
            threads = len(OPERAND_PAIRS) if group == 0 else 32
            script.instr(group, "ISETLT", pd=3, ra=26, bi=1, imm=4 * threads)
            script.instr(group, "ISETEQ", pd=0, ra=ADDRESS_REG, rb=ADDRESS_REG)
            script.instr(group, "ISETEQ", pd=1, ra=ADDRESS_REG, rb=ADDRESS_REG)
            script.instr(group, "LD", rd=3, ra=ADDRESS_REG, imm=DATA_BASE + 4 * 300, pe=1, ps=3)
            if group == 0:
                script.instr(group, "LD", rd=4, ra=ADDRESS_REG, imm=DATA_BASE, pe=1, ps=3)
                script.instr(group, "LD", rd=5, ra=ADDRESS_REG, imm=DATA_BASE + 4 * 32, pe=1, ps=3)
            else:
                script.instr(group, "LD", rd=1, ra=ADDRESS_REG, imm=DATA_BASE + 4 * 64 - 1024, pe=1, ps=3)
                script.instr(group, "LD", rd=2, ra=ADDRESS_REG, imm=DATA_BASE + 4 * 600 - 1024, pe=1, ps=3)

    lane_setup("every operation on the lanes")
    slot = 0
    for index, name in enumerate(names + compares):
        for group in GROUPS:
            ra, rb = (4, 5) if group == 0 else (1, 2)
            if name in tm.COMPARES:
                script.instr(group, name, pd=index % 2, ra=ra, rb=rb, rd=10, pe=1, ps=3)
                script.instr(group, "MOV", rd=10, bi=1, imm=0)
                script.instr(group, "MOV", rd=10, bi=1, imm=1, pe=1, ps=index % 2)
            else:
                script.instr(group, name, rd=10, ra=ra, rb=rb, rc=3, imm=0x8421 + index, pe=1, ps=3)
            dump(script, group, 10, slot, pe=1, ps=3)
        slot += 1
    script.check(counters=False)

    # Scalar path: the same operations on constants, folded one operation a store
    constants = sorted({value for pair in OPERAND_PAIRS for value in pair})
    constant_regs = list(range(1, 15)) + [26, 27]
    result_regs = list(range(15, 24))

    def scalar_setup(name):
        script.case(name)
        for group in GROUPS:
            open_group(script, group)
            script.instr(group, "ISETEQ", pd=3, ra=THREAD_REG, bi=1, imm=0)
        for group in GROUPS:
            for reg, value in zip(constant_regs, constants[group::2] + constants[:2]):
                load_constant(script, group, reg, value)

    scalar_setup("every operation on the scalar path")
    slot = 0
    for index, name in enumerate(names):
        for pair, reg in enumerate(result_regs):
            for group in GROUPS:
                ra = constant_regs[pair % 16]
                rb = constant_regs[(pair * 5 + 3 + index) % 16]
                rc = constant_regs[(pair * 3 + 7) % 16]
                script.instr(group, name, rd=reg, ra=ra, rb=rb, rc=rc, imm=0x8421 + pair)
        fold_both(script, result_regs, seed_value=index)
        for group in GROUPS:
            dump(script, group, FOLD_REG, slot, pe=1, ps=3)
        slot += 1
    script.check()

    # Full-range FP32 in every thread of every lane
    script.case("full-range FP32 in every thread of every lane", memory=fp_operands(37))
    for group in GROUPS:
        open_group(script, group)
    for group in GROUPS:
        for reg, base in ((4, FP_A_BASE), (5, FP_B_BASE), (6, FP_C_BASE)):
            script.instr(group, "LD", rd=reg, ra=ADDRESS_REG, imm=base)
    for group in GROUPS:
        script.instr(group, "FFMA", rd=10, ra=4, rb=5, rc=6)
        script.instr(group, "FMUL", rd=11, ra=4, rb=5)
        script.instr(group, "FADD", rd=12, ra=11, rb=6)
        script.instr(group, "FADD", rd=13, ra=4, rb=5)
        script.instr(group, "FFMA", rd=14, ra=6, rb=5, rc=4)
    for slot, reg in enumerate((10, 11, 12, 13, 14)):
        for group in GROUPS:
            dump(script, group, reg, slot)
    script.check()

    # Codes that are not operations act as NOP; the intake ignores the uniform bits
    script.case("unused codes and the intake's uniform bits")
    for group in GROUPS:
        open_group(script, group)
        lane_values(script, group, 1, 3)
    for code in (0x17, 0x1E, 0x1F, 0x23, 0x3F):
        for group in GROUPS:
            script.raw(group, tm.encode(code, rd=1, ra=1, rb=1))
    for group in GROUPS:
        script.instr(group, "IADD", rd=2, ra=1, bi=1, imm=5, fill=15)
        script.instr(group, "MOV", rd=3, bi=1, imm=0x99, fill=15)
        script.instr(group, "IADD", rd=3, ra=3, rb=1, fill=0)
        script.instr(group, "NOP")
        dump(script, group, 1, 0)
        dump(script, group, 2, 1)
        dump(script, group, 3, 2)
    script.check()
    return script


# MEMORY

def memory_cases():
    script = Script(seed=41)
    data = data_words(41)

    # Finding 5: load write-after-write with returns out of order
    script.case("load then predicated write of the same register; last return held", memory=data)
    script.memory_mode(min_latency=20, spread=120, capacity=64)

    def load_waw(script, group):
        open_group(script, group)
        lane_values(script, group, 2, 5)
        lane_values(script, group, 3, 9)
        set_predicate(script, group, 0, 0x5A5A0FF0 ^ group)
        yield
        script.instr(group, "LD", rd=5, ra=ADDRESS_REG, imm=DATA_BASE + 8)
        script.instr(group, "IADD", rd=5, ra=2, rb=3, pe=1, pn=1, ps=0)
        script.instr(group, "LD", rd=6, ra=PAIR_REG, imm=DATA_BASE + 2048)
        script.instr(group, "LD", rd=6, ra=ADDRESS_REG, imm=DATA_BASE + 1024, pe=1, ps=0)
        yield
        dump(script, group, 5, 0)
        dump(script, group, 6, 1)

    both(script, load_waw)

    # Finding 6: the last return of a load, then a dependent instruction
    script.wait_idle()
    script.memory_mode(min_latency=1, spread=4, capacity=64)
    script.hold_word(DATA_BASE + 4 * 31 + 32 * 4 * 3)
    for group in GROUPS:
        script.instr(group, "LD", rd=5, ra=ADDRESS_REG, imm=DATA_BASE)
        script.instr(group, "IADD", rd=6, ra=5, bi=1, imm=1)
        script.instr(group, "IADD", rd=7, ra=6, rb=5)
    script.wait(400)
    script.release()
    for group in GROUPS:
        dump(script, group, 6, 2)
        dump(script, group, 7, 3)
    script.check()

    # Finding 16: masked three-source instruction during a return burst, stores without credits
    script.case("masked three-source instruction during a return burst", memory=data)
    script.memory_mode(min_latency=30, spread=200, capacity=128)

    def burst(script, group):
        open_group(script, group)
        for reg, offset in ((1, 0), (2, 700), (3, 1400)):
            script.instr(group, "LD", rd=reg, ra=ADDRESS_REG, imm=DATA_BASE + offset)
        set_predicate(script, group, 1, 0x9C3F00F1)
        yield
        script.instr(group, "LD", rd=8, ra=ADDRESS_REG, imm=DATA_BASE + 300)
        script.instr(group, "LD", rd=9, ra=PAIR_REG, imm=DATA_BASE + 900)
        script.instr(group, "FFMA", rd=4, ra=1, rb=2, rc=3, pe=1, ps=1)
        script.instr(group, "IMAD", rd=10, ra=1, rb=2, rc=3, pe=1, pn=1, ps=1)
        yield
        dump(script, group, 4, 0)
        fold(script, group, [10, 8, 9], seed_value=group)
        dump(script, group, FOLD_REG, 1)

    both(script, burst)
    script.wait(300)
    script.memory_mode(credit_percent=0, capacity=64)
    script.wait(400)
    script.memory_mode(credit_percent=30, capacity=2)
    script.wait(300)
    script.memory_mode()
    script.check()

    # Second review: a store to A and a load of A in the next instruction
    script.case("store then load of the same address; predicated load to a uniform register",
                memory=data)
    script.memory_mode(min_latency=0, spread=90, capacity=64)
    for group in GROUPS:
        open_group(script, group)
        lane_values(script, group, 1, 17)
        lane_values(script, group, 2, 19)
        script.instr(group, "ISETLT", pd=3, ra=THREAD_REG, bi=1, imm=6)
    p3 = {"pe": 1, "ps": 3}
    for group in GROUPS:
        script.instr(group, "ST", ra=ADDRESS_REG, rb=1, imm=SCRATCH_BASE, **p3)
        script.instr(group, "LD", rd=3, ra=ADDRESS_REG, imm=SCRATCH_BASE, **p3)
        script.instr(group, "ST", ra=PAIR_REG, rb=2, imm=SCRATCH_BASE + 2048, **p3)
        script.instr(group, "LD", rd=4, ra=PAIR_REG, imm=SCRATCH_BASE + 2048, **p3)
        script.instr(group, "ST", ra=ADDRESS_REG, rb=2, imm=SCRATCH_BASE, **p3)
        script.instr(group, "ST", ra=ADDRESS_REG, rb=4, imm=SCRATCH_BASE, **p3)
        script.instr(group, "LD", rd=5, ra=ADDRESS_REG, imm=SCRATCH_BASE, **p3)
        dump(script, group, 3, 0, **p3)
        dump(script, group, 4, 1, **p3)
        dump(script, group, 5, 2, **p3)

    # Second review: predicated load to a uniform-tagged register
    script.memory_mode(min_latency=10, spread=60, capacity=32)
    for group in GROUPS:
        lane_values(script, group, 1, 3)
        set_predicate(script, group, 0, 0x00010301)
        load_constant(script, group, 11, 0x1111 + group)
        load_constant(script, group, 12, 0x2222)
        script.instr(group, "MOV", rd=5, bi=1, imm=7)
    for group in GROUPS:
        script.instr(group, "LD", rd=5, ra=ADDRESS_REG, imm=DATA_BASE + 40, pe=1, ps=0)
        script.instr(group, "IADD", rd=6, ra=1, rb=11)
        script.instr(group, "IADD", rd=7, ra=12, rb=1)
        script.instr(group, "IADD", rd=8, ra=5, rb=11)
        dump(script, group, 5, 3)
        dump(script, group, 8, 4)
        dump(script, group, 6, 5)
    script.check()
    script.memory_mode()

    window_exact(script, data)
    queue_wrap(script, data)
    return script


def queue_wrap(script, data):
    """Partition 0 alone in group 0 fills its six-entry request queue while the
    memory grants no request credit, then drains it one credit at a time."""
    script.case("request queue of one partition full and wrapping, credits stalled",
                group_map=0xFFFC, memory=data)

    # Every lane loads once with a small credit capacity, so that the block
    # spends the credits left from earlier cases and holds at most eight.
    script.memory_mode(capacity=8)
    for group in GROUPS:
        open_group(script, group)
        lane_values(script, group, 1, 13)
        script.instr(group, "LD", rd=2, ra=ADDRESS_REG, imm=DATA_BASE + 4 * 7)
    script.wait_idle()
    script.wait(200)

    # A burst of 320 requests from lanes 0 and 1 against no credits, with
    # stores and loads of the same words among them
    script.memory_mode(credit_percent=0, capacity=8)
    script.instr(0, "LD", rd=3, ra=ADDRESS_REG, imm=DATA_BASE + 4 * 100)
    script.instr(0, "ST", ra=ADDRESS_REG, rb=1, imm=SCRATCH_BASE)
    script.instr(0, "LD", rd=4, ra=ADDRESS_REG, imm=SCRATCH_BASE)
    script.instr(0, "ST", ra=ADDRESS_REG, rb=3, imm=SCRATCH_BASE)
    script.instr(0, "LD", rd=5, ra=PAIR_REG, imm=SCRATCH_BASE)
    script.wait(300)

    # One credit at a time, then the rest at full rate
    script.memory_mode(capacity=1)
    script.wait(800)
    script.memory_mode(min_latency=0, spread=40, capacity=6)
    for group in GROUPS:
        dump(script, group, 2, 0)
        if group == 0:
            dump(script, group, 4, 1)
            fold(script, group, [3, 5], seed_value=0x31)
            dump(script, group, FOLD_REG, 2)
    script.check()
    script.memory_mode()
    script.wait_idle()
    script.reg_write(R_GROUP_MAP, 0xFF00)


# WINDOW AND BUFFERS

def window_exact(script, data, window=4):
    """One lane of each group waits on a load; the others run exactly W ahead and stop."""
    script.case("lanes stop exactly the window ahead of a lane waiting on a load",
                window=window, memory=data)
    script.memory_mode(capacity=200)
    for group in GROUPS:
        open_group(script, group)
        lane_values(script, group, 1, 3)
        script.instr(group, "ISETEQ", pd=3, ra=THREAD_REG, bi=1, imm=0)
    script.wait_idle()
    script.record("REQCLEAR")
    script.model.clear_requests()
    held = {0: 2, 1: 13}
    for lane in held.values():
        script.hold_lane(lane)
    for group in GROUPS:
        script.instr(group, "LD", rd=5, ra=ADDRESS_REG, imm=DATA_BASE)
        script.instr(group, "ST", ra=ADDRESS_REG, rb=5, imm=SCRATCH_BASE, pe=1, ps=3)
        for step in range(window + 4):
            script.instr(group, "ST", ra=ADDRESS_REG, rb=1, imm=SCRATCH_BASE + 2048 * (1 + step % 8),
                         pe=1, ps=3)
    # The sixteen lanes' loads share one request a cycle at the port, so the
    # last lane reaches the window about 512 + 32 * W cycles after the loads.
    script.wait(max(1500, 1000 + 32 * window))
    for group in GROUPS:
        for lane in script.model.lanes_of(group):
            if lane != held[group]:
                script.request_count(lane, 32 + window)
    script.release()
    script.check()
    script.memory_mode()
    script.reg_write(R_WINDOW, 16)


def long_cases(wrap_count, wrap_lane_count, burst_count):
    script = Script(seed=61)
    data = data_words(61)

    # Old hazard records must not hold later uniform writes: group 0 reads r5 at its
    # tenth lane instruction and writes it after 300 more, group 1 reads r5 early and
    # writes it after passing 512 at window 127, and runs on alone at the end
    script.case("hazard records after 300 and after 512 lane instructions, window 127",
                window=127, memory=data)
    program = tm.RandomProgram(61, script=script)
    open_group(script, 0)
    for reg, factor in ((6, 3), (7, 5), (8, 7), (9, 11)):
        lane_values(script, 0, reg, factor)
    script.instr(0, "MOV", rd=5, bi=1, imm=44)
    program.init_group(1)
    script.instr(1, "MOV", rd=13, bi=1, imm=66)
    script.instr(1, "IADD", rd=14, ra=ADDRESS_REG, rb=13)
    group0 = []
    mix = [("IADD", 6, 7, 8), ("XOR", 7, 8, 9), ("IMUL", 8, 9, 6), ("SHL", 9, 6, 7)]
    for index in range(wrap_count):
        if index == 10:
            group0.append(("IADD", 2, ADDRESS_REG, 5))
        else:
            group0.append(mix[index % len(mix)])
    body = program.body(1, length=10 * wrap_lane_count, memory=False)
    lanes_sent = 0
    for name, rd, ra, rb in group0:
        script.instr(0, name, rd=rd, ra=ra, rb=rb)
        while lanes_sent < wrap_lane_count and next(body) != "lane":
            pass
        lanes_sent += 1
    script.instr(0, "MOV", rd=5, bi=1, imm=55)
    script.instr(0, "IADD", rd=4, ra=ADDRESS_REG, rb=5)
    dump(script, 0, 4, 0)
    fold(script, 0, [2, 6, 7, 8, 9], seed_value=5)
    dump(script, 0, FOLD_REG, 1)
    while lanes_sent < wrap_lane_count:
        if next(body) == "lane":
            lanes_sent += 1
    script.instr(1, "MOV", rd=13, bi=1, imm=77)
    script.instr(1, "IADD", rd=15, ra=ADDRESS_REG, rb=13)
    dump(script, 1, 15, 4)
    dump(script, 1, 14, 5)
    program.finish_group(1)
    script.wait((wrap_count + 40) * 32 + 3000)
    for lane in script.model.lanes_of(0):
        script.request_count(lane, script.model.request_count[lane])
    script.check()

    # A lane moves from group 1, which ran 220 instructions more, to group 0, which
    # then takes a burst into empty buffers that fills them, while group 1 waits
    script.wait_idle()
    script.reg_write(R_WINDOW, 16)
    script.reg_write(R_GROUP_MAP, 0xFE00)
    script.reg_read(R_GROUP_MAP)
    script.case("lane moved after unequal groups, then a burst that fills the buffers", memory=data)
    open_group(script, 0)
    script.instr(0, "TID", rd=1)
    for index in range(burst_count):
        script.instr(0, "IADD", rd=1, ra=1, rb=ADDRESS_REG if index % 3 else THREAD_REG)
    dump(script, 0, 1, 0)
    open_group(script, 1)
    script.instr(1, "MOV", rd=2, bi=1, imm=0x4D)
    script.instr(1, "IADD", rd=3, ra=THREAD_REG, rb=2)
    dump(script, 1, 3, 0)
    script.check()
    script.wait_idle()
    script.reg_write(R_GROUP_MAP, 0xFF00)
    return script


# RESETS

def reset_cases():
    script = Script(seed=71)
    data = data_words(71)

    def traffic(script):
        for group in GROUPS:
            open_group(script, group)
            lane_values(script, group, 1, 3)
            script.instr(group, "MOV", rd=2, bi=1, imm=9)
            for index in range(6):
                script.instr(group, "LD", rd=3, ra=ADDRESS_REG, imm=DATA_BASE + 4 * index)
                script.instr(group, "ST", ra=ADDRESS_REG, rb=1, imm=SCRATCH_BASE + 2048 * index)
                script.instr(group, "IADD", rd=2, ra=2, bi=1, imm=1)

    def first_program(script, name):
        """Opened with no wait, so the first instruction meets the first in_ready."""
        script.case(name, memory=data, after_reset=True)
        for group in GROUPS:
            script.instr(group, "TID", rd=1)
            script.instr(group, "SHL", rd=ADDRESS_REG, ra=1, bi=1, imm=2)
            script.instr(group, "LD", rd=2, ra=ADDRESS_REG, imm=DATA_BASE + 12)
        script.wait(400)
        script.memory_mode()
        for group in GROUPS:
            open_group(script, group)
            script.instr(group, "MOV", rd=3, bi=1, imm=0x31 + group)
            script.instr(group, "IADD", rd=4, ra=2, rb=3)
            dump(script, group, 4, 0)
            dump(script, group, 1, 1)
        for address in (R_WINDOW, R_GROUP_MAP):
            script.reg_read(address)
        script.check(counters=False)
        script.reg_read(R_CNT_INTAKE, 0)
        script.reg_read(R_MEASURE, 0)

    for cycles in (1, 7):
        script.case("%d-cycle core reset in mid-traffic" % cycles, memory=data, window=9)
        script.memory_mode(min_latency=5, spread=40, capacity=48)
        traffic(script)
        script.wait(500)
        script.core_reset(cycles)
        script.memory_mode(min_latency=0, spread=0, capacity=1)
        first_program(script, "first instruction and return after a %d-cycle core reset" % cycles)

    # A stray return in the first cycle that the memory holds a return credit
    script.case("core reset, then an unknown return at the first return credit")
    script.core_reset(2)
    script.bad_return(6)
    script.wait(60)
    script.reg_read(R_STATUS)
    script.reg_write(R_STATUS, 0x100)
    script.model.return_error = 0
    script.reg_read(R_STATUS)

    # Register accesses against core resets
    script.case("core reset during a register read, at several offsets")
    for offset in (0, 2, 5, 9, 14, 30):
        script.procedure(2, offset, resets_core=True)
    script.case("core reset in each cycle after a register ack")
    script.procedure(3, 24, resets_core=True)
    script.case("register write while the core is in reset")
    script.procedure(4, 40, resets_core=True)
    script.reg_read(R_WINDOW)

    # Register-side reset during an access, with the core running a program
    script.case("register-side reset during an access, core running", memory=data)
    for group in GROUPS:
        open_group(script, group)
        lane_values(script, group, 1, 21)
        for index in range(12):
            script.instr(group, "IADD", rd=1, ra=1, rb=THREAD_REG)
        dump(script, group, 1, 0)
    for offset in (0, 1, 2, 3):
        script.procedure(1, offset, resets_core=False)
    script.reg_read(R_WINDOW)
    script.register_reset(3)
    script.reg_read(R_ID)
    script.reg_read(R_WINDOW)
    script.check()

    broadcasts_after_reset(script, data)
    return script


def broadcasts_after_reset(script, data):
    """Lane broadcasts from the first in_ready after a core reset, the groups
    taking turns. The broadcast register's group is reset to 0, so one reset
    follows a group 1 broadcast and is followed by group 1 first, the other
    the same with group 0. p0 is 0 after a reset, so @!p0 runs every thread."""
    for cycles, first in ((1, 1), (3, 0)):
        second = 1 - first
        script.case("core reset after a group %d broadcast" % first, memory=data)
        for group in (second, first):
            open_group(script, group)
            for reg in (5, 6, 7, 8, 10):
                lane_values(script, group, reg, reg + 2 * group)
        script.wait_idle()
        script.core_reset(cycles)
        script.case("lane broadcasts of both groups from the first in_ready, group %d first" % first,
                    memory=data, after_reset=True)
        every = {"pe": 1, "pn": 1, "ps": 0}
        for step, reg in enumerate((5, 6, 7, 8)):
            for group in (first, second):
                script.instr(group, "MOV", rd=reg, bi=1, imm=0x100 * (group + 1) + 0x10 * step + cycles,
                             **every)
        for group in (first, second):
            script.instr(group, "MOV", rd=9, bi=1, imm=0x55 + group)
            script.instr(group, "IADD", rd=10, ra=9, rb=5, **every)
        for group in GROUPS:
            open_group(script, group)
            dump(script, group, 5, 0)
            dump(script, group, 6, 1)
            fold(script, group, [7, 8, 10], seed_value=group + 0x20)
            dump(script, group, FOLD_REG, 2)
        script.check(counters=False)
        script.reg_read(R_GROUP_MAP)


# REGISTERS

def register_cases():
    script = Script(seed=81)
    data = data_words(81)
    script.case("register map after reset", after_reset=True)
    for address in (R_ID, R_CONFIG, R_WINDOW, R_GROUP_MAP, R_STATUS, R_MEASURE,
                    R_CNT_INTAKE, R_CNT_BCAST, R_CNT_UNIFORM, R_CNT_START):
        script.reg_read(address, *script.model.read_register(address)[:1], mask=0xFFFFFFFF)

    script.case("every register: read-only fields, window limits, unmapped addresses")
    for address in (R_ID, R_CONFIG, R_CNT_INTAKE, R_CNT_BCAST, R_CNT_UNIFORM, R_CNT_START):
        script.reg_write(address, 0xFFFFFFFF)
    for address in (R_ID, R_CONFIG):
        script.reg_read(address)
    for value, stored in ((0, 1), (127, 127), (0x1FF, 0x7F), (0x80, 1), (5, 5), (16, 16)):
        script.reg_write(R_WINDOW, value)
        script.reg_read(R_WINDOW, stored)
    script.model.window = 16
    for address in (0x05, 0x06, 0x07, 0x0D, 0x0E, 0x10, 0x3F, 0x80, 0xC3, 0xFF):
        script.reg_write(address, 0xA5A5A5A5)
        script.reg_read(address, 0)
    for address in (R_ID, R_CONFIG, R_WINDOW, R_GROUP_MAP, R_STATUS):
        script.reg_read(address)
    script.reg_write(R_STATUS, 0x3)
    script.reg_read(R_STATUS)
    script.reg_write(R_GROUP_MAP, 0x12345)
    script.reg_read(R_GROUP_MAP)
    script.reg_write(R_GROUP_MAP, 0xFF00)

    # Counters count only inside the window
    script.case("counters inside and outside a measuring window")
    for group in GROUPS:
        open_group(script, group)
    script.wait_idle()
    script.reg_write(R_MEASURE, 900)
    script.model.counting = True
    for group in GROUPS:
        script.instr(group, "MOV", rd=1, bi=1, imm=4)
        script.instr(group, "IADD", rd=2, ra=1, bi=1, imm=1)
        script.instr(group, "IADD", rd=3, ra=ADDRESS_REG, rb=2)
        script.instr(group, "NOP")
    script.wait_idle()
    for address in (R_CNT_INTAKE, R_CNT_BCAST, R_CNT_UNIFORM, R_CNT_START):
        script.reg_read(address)
    script.reg_read(R_MEASURE, 0, 0xFFFFFC00)
    script.poll(R_MEASURE, 0)
    script.model.counting = False
    for group in GROUPS:
        script.instr(group, "IADD", rd=3, ra=ADDRESS_REG, rb=2)
        script.instr(group, "MOV", rd=4, bi=1, imm=4)
    script.wait_idle()
    for address in (R_CNT_INTAKE, R_CNT_BCAST, R_CNT_UNIFORM, R_CNT_START):
        script.reg_read(address)
    script.counters_known = False
    script.check()

    # Finding 23: a return whose lane has no load in flight
    script.case("return with an unknown tag", memory=data)
    for group in GROUPS:
        open_group(script, group)
    script.wait_idle()
    script.bad_return(9)
    script.wait(40)
    script.reg_read(R_STATUS)
    script.reg_write(R_STATUS, 0x200)
    script.reg_read(R_STATUS)
    for group in GROUPS:
        script.instr(group, "LD", rd=1, ra=ADDRESS_REG, imm=DATA_BASE + 4)
        dump(script, group, 1, 0)
    script.check()
    script.reg_write(R_STATUS, 0x100)
    script.model.return_error = 0
    script.reg_read(R_STATUS)

    # Finding 8: map writes at each stage of traffic
    script.case("map write refused while lane instructions wait", memory=data)
    for group in GROUPS:
        open_group(script, group)
        lane_values(script, group, 1, 3)
    script.wait_idle()
    for index in range(30):
        script.instr(1, "IADD", rd=1, ra=1, rb=THREAD_REG)
    script.wait(60)
    script.reg_write(R_GROUP_MAP, 0x00FF, idle=False)
    script.reg_read(R_GROUP_MAP)
    script.reg_read(R_STATUS, 1 << 9, 1 << 9)
    dump(script, 1, 1, 0)
    script.check()
    script.reg_write(R_STATUS, 0x200)
    script.reg_read(R_STATUS)

    script.case("map write taken while a load is in flight and every lane has started", memory=data)
    for group in GROUPS:
        open_group(script, group)
    script.wait_idle()
    script.hold_lane(8)
    script.instr(1, "LD", rd=5, ra=ADDRESS_REG, imm=DATA_BASE + 32)
    script.wait_idle()
    script.reg_write(R_GROUP_MAP, 0x0F0F)
    script.reg_read(R_GROUP_MAP)
    script.reg_read(R_STATUS, 0, 1 << 9)
    script.release()
    for group in GROUPS:
        script.instr(group, "BLOCK")
        open_group(script, group)
        script.instr(group, "MOV", rd=5, bi=1, imm=0x5A + group)
        script.instr(group, "IADD", rd=6, ra=THREAD_REG, rb=5)
        script.instr(group, "MOV", rd=5, bi=1, imm=0x77)
        script.instr(group, "TID", rd=7)
        script.instr(group, "IADD", rd=7, ra=7, rb=5)
        dump(script, group, 6, 0)
        dump(script, group, 7, 1)
    script.check()

    script.case("map write against a burst of uniform instructions")
    for group in GROUPS:
        script.instr(group, "MOV", rd=9, bi=1, imm=3)
        for index in range(40):
            script.instr(group, "IADD", rd=1 + index % 8, ra=9, bi=1, imm=index)
    script.record("REGWRITE", a=R_GROUP_MAP, c=0xFF00)
    script.record("MAPCHECK", c=0xFF00, d=0x0F0F)
    script.wait_idle()
    script.reg_write(R_GROUP_MAP, 0xFF00)
    script.reg_write(R_STATUS, 0x200)
    script.reg_read(R_GROUP_MAP)
    script.reg_read(R_STATUS)
    return script


# LOAD PRESSURE, UNIFORM COPIES AND RESETS IN TRAFFIC

def pressure_cases():
    script = Script(seed=101)
    data = data_words(101)
    held = (1, 6, 9, 14)

    # A one-pair load takes one return-buffer entry, so eight of them in a held lane
    # need eight load trackers at once, more than a lane has. Every lane is held,
    # and the first reader takes the oldest load's register alone.
    script.case("more loads in flight than a lane tracks, one thread of a pair masked", memory=data)
    script.memory_mode(min_latency=10, spread=80, capacity=255)
    for group in GROUPS:
        open_group(script, group)
        for reg in range(1, 13):
            lane_values(script, group, reg, 2 * reg + 1)
        set_predicate(script, group, 0, 0x00000020 if group == 0 else 0x04000000)
        set_predicate(script, group, 1, 0x00003000)
    script.wait_idle()
    for lane in range(16):
        script.hold_lane(lane)
    for group in GROUPS:
        for reg, pattern in ((1, 0), (2, 1), (3, 0), (4, 0), (5, 1), (6, 0), (7, 0), (8, 1)):
            script.instr(group, "LD", rd=reg, ra=ADDRESS_REG, imm=DATA_BASE + 64 * (reg - 1), pe=1, ps=pattern)
        script.instr(group, "IADD", rd=9, ra=1, bi=1, imm=7)
        script.instr(group, "ISUB", rd=10, ra=6, rb=2)
        script.instr(group, "IADD", rd=4, ra=THREAD_REG, bi=1, imm=5)
        script.instr(group, "IADD", rd=9, ra=9, rb=8)
        script.instr(group, "MOV", rd=11, bi=1, imm=0x77 + group)
        script.instr(group, "LD", rd=11, ra=ADDRESS_REG, imm=DATA_BASE + 512, pe=1, ps=0)
        script.instr(group, "IADD", rd=12, ra=11, rb=3)
    script.wait(700)
    script.release()
    for lane, thread in ((3, 12), (11, 13)):
        script.hold_word(DATA_BASE + 4 * (32 * lane + thread) + 64)
    for group in GROUPS:
        script.instr(group, "LD", rd=13, ra=ADDRESS_REG, imm=DATA_BASE + 64, pe=1, ps=1)
        script.instr(group, "IADD", rd=14, ra=THREAD_REG, rb=5)
    script.wait(300)
    script.release()
    for group in GROUPS:
        dump(script, group, 4, 0)
        dump(script, group, 11, 1)
        dump(script, group, 13, 3)
        fold(script, group, list(range(1, 13)), seed_value=group + 1)
        dump(script, group, FOLD_REG, 2)
    script.check()

    # Odd threads masked while a one-pair load waits for its returns
    script.case("predicated work with one thread of a pair masked while returns wait", memory=data)
    script.memory_mode(min_latency=20, spread=100, capacity=200)
    for group in GROUPS:
        open_group(script, group)
        for reg in range(1, 4):
            lane_values(script, group, reg, 4 * reg + 3)
        set_predicate(script, group, 1, 0x00C00000)
        set_predicate(script, group, 2, 0x55555555)
    script.wait_idle()
    for lane in held:
        script.hold_lane(lane)
    for group in GROUPS:
        script.instr(group, "LD", rd=13, ra=ADDRESS_REG, imm=DATA_BASE + 600, pe=1, ps=1)
        script.instr(group, "IADD", rd=15, ra=1, rb=2, pe=1, ps=2)
        script.instr(group, "IADD", rd=16, ra=1, rb=3, pe=1, pn=1, ps=2)
        script.instr(group, "LD", rd=14, ra=ADDRESS_REG, imm=DATA_BASE + 1200, pe=1, ps=1)
        script.instr(group, "IMAD", rd=17, ra=1, rb=2, rc=3, pe=1, ps=2)
        script.instr(group, "ST", ra=ADDRESS_REG, rb=2, imm=SCRATCH_BASE, pe=1, pn=1, ps=2)
        script.instr(group, "XOR", rd=18, ra=2, rb=3, pe=1, pn=1, ps=2)
        script.instr(group, "LD", rd=19, ra=ADDRESS_REG, imm=DATA_BASE + 1800, pe=1, ps=2)
    script.wait(500)
    script.release()
    for group in GROUPS:
        dump(script, group, 13, 0)
        dump(script, group, 14, 1)
        dump(script, group, 19, 2)
        fold(script, group, [15, 16, 17, 18], seed_value=group + 5)
        dump(script, group, FOLD_REG, 3)
    script.check()
    script.memory_mode()

    # Each register of one group is written on the scalar path between the other
    # group's write of it and the other group's lane read of it
    script.case("uniform writes of the other group while a lane reads, every register")
    for group in GROUPS:
        open_group(script, group)
    for tested, sums in ((range(0, 16), range(16, 24)), (range(16, 32), range(0, 8))):
        for group in GROUPS:
            for reg in sums:
                script.instr(group, "TID", rd=reg)
        for reg in tested:
            for order in (GROUPS, GROUPS[::-1]):
                for group in order:
                    script.instr(group, "MOV", rd=reg, bi=1, imm=0x100 * (group + 1) + 3 * reg + order[0])
                for group in order:
                    total = sums[reg % len(sums)]
                    script.instr(group, "IMAD", rd=total, ra=reg, bi=1, imm=2 * reg + 1, rc=total)
        for group in GROUPS:
            if tested[0] == 16:
                open_group(script, group)
            fold(script, group, list(sums), seed_value=group + 9)
            dump(script, group, FOLD_REG, tested[0] // 16)
    script.check()

    # A core reset while loads and uniform-operand instructions are under way; the
    # first lane instruction after it reads the uniform copy
    script.case("core reset in load traffic", memory=data)
    script.memory_mode(min_latency=10, spread=60, capacity=100)
    for group in GROUPS:
        open_group(script, group)
        lane_values(script, group, 1, 5)
        set_predicate(script, group, 0, 0x00000300)
        script.instr(group, "MOV", rd=5, bi=1, imm=0x44 + group)
    for group in GROUPS:
        script.instr(group, "ISETEQ", pd=1, ra=5, bi=1, imm=0x44 + group)
        script.instr(group, "LD", rd=2, ra=ADDRESS_REG, imm=DATA_BASE + 100)
        script.instr(group, "IMAD", rd=3, ra=1, rb=5, rc=2)
        for reg in (6, 7, 8, 9, 10):
            script.instr(group, "LD", rd=reg, ra=ADDRESS_REG, imm=DATA_BASE + 40 * reg, pe=1, ps=0)
        script.instr(group, "IADD", rd=4, ra=3, rb=5)
    script.wait(180)
    script.core_reset(3)
    script.memory_mode(min_latency=10, spread=60, capacity=100)
    script.case("uniform operand first and loads after a core reset", memory=data, after_reset=True)
    for group in GROUPS:
        script.instr(group, "MOV", rd=5, bi=1, imm=0x33 + group)
        script.instr(group, "ISETEQ", pd=1, ra=5, bi=1, imm=0x33 + group)
    for group in GROUPS:
        open_group(script, group)
        lane_values(script, group, 1, 7)
        set_predicate(script, group, 0, 0x00000300)
        for reg in (6, 7, 8, 9, 10, 11):
            script.instr(group, "LD", rd=reg, ra=ADDRESS_REG, imm=DATA_BASE + 40 * reg, pe=1, ps=0)
        script.instr(group, "IMAD", rd=12, ra=6, rb=11, rc=5)
        dump(script, group, THREAD_REG, 0, pe=1, ps=1)
        fold(script, group, [1, 6, 7, 8, 9, 10, 11, 12], seed_value=group + 3)
        dump(script, group, FOLD_REG, 1)
    script.check(counters=False)
    script.memory_mode()

    # A pair takes a return-buffer entry before its requests leave, so a lane
    # whose returns are held sends the first eight pairs of a load and stops.
    # Both lanes of pairs 0 and 7 are held, and the other lanes keep eight
    # loads in flight against a slow memory that returns out of order.
    script.case("return buffer filled in held lanes, eight loads in flight in the others",
                memory=data)
    script.memory_mode(min_latency=40, spread=250, capacity=255)
    for group in GROUPS:
        open_group(script, group)
        for reg in (7, 8):
            lane_values(script, group, reg, 6 * reg + 1)
        set_predicate(script, group, 2, 0x55555555)
    script.wait_idle()
    script.record("REQCLEAR")
    script.model.clear_requests()
    full = (0, 1, 6, 9, 14, 15)
    for lane in full:
        script.hold_lane(lane)
    for group in GROUPS:
        script.instr(group, "LD", rd=1, ra=ADDRESS_REG, imm=DATA_BASE)
        for reg in range(2, 7):
            script.instr(group, "LD", rd=reg, ra=ADDRESS_REG, imm=DATA_BASE + 2048 - 4 * 73 * (reg - 2))
        script.instr(group, "LD", rd=7, ra=PAIR_REG, imm=DATA_BASE + 1536, pe=1, ps=2)
        script.instr(group, "LD", rd=8, ra=ADDRESS_REG, imm=DATA_BASE + 1028, pe=1, pn=1, ps=2)
    script.wait(1200)
    for lane in full:
        script.request_count(lane, 16)
    script.release()
    for group in GROUPS:
        script.instr(group, "IADD", rd=9, ra=1, rb=8)
        script.instr(group, "XOR", rd=10, ra=7, rb=2)
        script.instr(group, "FFMA", rd=11, ra=3, rb=4, rc=5)
        script.instr(group, "ISUB", rd=12, ra=6, rb=1)
        dump(script, group, 1, 0)
        dump(script, group, 7, 1)
        dump(script, group, 8, 2)
        fold(script, group, list(range(2, 13)), seed_value=group + 11)
        dump(script, group, FOLD_REG, 3)
    script.check()
    script.memory_mode()

    # The window's thresholds at other values than the memory cases' own
    window_exact(script, data, window=37)
    return script


# BANK PRIORITY
# Lane 0 alone in group 0 meets the memory port as a one-lane bench does,
# while the fifteen lanes of group 1 share it.

LONE_LANE_MAP = 0xFFFE
PRIORITY_LATENCIES = (20, 27)


def priority_setup(script, group, seed):
    """p0 = (t & 1) == 0, p1 = (t & 2) == 0, p2 = (t & 5) == 4, r26 = (t & 0xfc) + 0x400."""
    for pd, mask, value in ((0, 1, 0), (1, 2, 0), (2, 5, 4)):
        script.instr(group, "AND", rd=26, ra=THREAD_REG, bi=1, imm=mask)
        script.instr(group, "ISETEQ", pd=pd, ra=26, bi=1, imm=value)
    script.instr(group, "AND", rd=26, ra=THREAD_REG, bi=1, imm=0xFC)
    script.instr(group, "IADD", rd=26, ra=26, bi=1, imm=0x400)
    for index, reg in enumerate((2, 3, 4, 8, 14, 17, 18, 19, 23)):
        lane_values(script, group, reg, 2 * (seed + index) + 3)


def priority_sequence(script, group):
    """Three loads that leave pairs partial, then two multiply-adds."""
    for rd, ps, pn in ((19, 1, 0), (17, 2, 0), (14, 1, 1)):
        script.instr(group, "LD", rd=rd, ra=26, imm=0x200, pe=1, ps=ps, pn=pn)
    script.instr(group, "IMAD", rd=8, ra=3, rb=4, rc=3, pe=1, ps=1)
    script.instr(group, "IMAD", rd=23, ra=14, rb=18, rc=2, pe=1, ps=0)


def priority_results(script, group, slot):
    fold(script, group, [8, 23, 14, 17, 19], seed_value=slot + 16 * group)
    dump(script, group, FOLD_REG, slot)


def read_stream(script, group, count):
    """Three-source instructions with every odd thread masked, which keep both banks reading."""
    for index in range(count):
        script.instr(group, "IMAD", rd=9 + index % 2, ra=3, rb=4, rc=2, pe=1, ps=0)


def bank_cases():
    script = Script(seed=111)
    data = data_words(111)

    # A result write alone in its queue waits while reads of its bank wait.
    # Group 0 runs first and alone on the port. Latency 20 gives the longest
    # wait on this memory model, and 27 is the sequence as first found.
    script.case("lone result write against a stream of reads", group_map=LONE_LANE_MAP, memory=data)
    for group in GROUPS:
        open_group(script, group)
    for slot, latency in enumerate(PRIORITY_LATENCIES):
        for group in GROUPS:
            priority_setup(script, group, slot)
        script.wait_idle()
        script.memory_mode(min_latency=latency, spread=0, random_order=False)
        priority_sequence(script, 0)
        script.wait_idle()
        priority_sequence(script, 1)
        script.wait_idle()
        for group in GROUPS:
            priority_results(script, group, slot)
    script.memory_mode()
    script.check()

    # Partial three-source pairs bring an old-destination read with every
    # write, so results of both banks queue behind reads and then win as two
    script.case("two write-backs waiting behind reads", memory=data)
    for group in GROUPS:
        open_group(script, group)
        priority_setup(script, group, 20)
    script.wait_idle()
    for group in GROUPS:
        read_stream(script, group, 6)
        script.instr(group, "IMAD", rd=11, ra=9, rb=10, rc=3, pe=1, ps=2)
        script.instr(group, "IADD", rd=12, ra=11, rb=9, pe=1, ps=1, pn=1)
    for group in GROUPS:
        fold(script, group, [9, 10, 11, 12], seed_value=group + 40)
        dump(script, group, FOLD_REG, 0)
    script.check()

    # Eight merged load returns are released at once into back-to-back results,
    # so the queue and the results in flight take all four entries
    script.case("write-back queue full of returns and results", memory=data)
    script.memory_mode(min_latency=4, spread=8, capacity=128)
    for group in GROUPS:
        open_group(script, group)
        priority_setup(script, group, 30)
    script.wait_idle()
    for lane in range(16):
        script.hold_lane(lane)
    for group in GROUPS:
        script.instr(group, "LD", rd=5, ra=ADDRESS_REG, imm=DATA_BASE + 256)
        script.instr(group, "LD", rd=6, ra=PAIR_REG, imm=DATA_BASE + 1024, pe=1, ps=0)
        for index in range(8):
            script.instr(group, "IADD", rd=9 + index % 3, ra=2 + index % 3, rb=18)
    script.wait(120)
    script.release()
    for group in GROUPS:
        for index in range(8):
            script.instr(group, "IMAD", rd=12 + index % 2, ra=3, rb=4, rc=2)
    for group in GROUPS:
        fold(script, group, [5, 6, 9, 10, 11, 12, 13], seed_value=group + 50)
        dump(script, group, FOLD_REG, 0)
    script.check()
    script.memory_mode()

    # The last return of a load lands while reads stream, and the instruction
    # after the stream waits on its pending bit
    script.case("load write-back that a pending bit waits for, returns held", memory=data)
    script.memory_mode(min_latency=2, spread=0, random_order=False, capacity=64)
    for group in GROUPS:
        open_group(script, group)
        priority_setup(script, group, 40)
    script.wait_idle()
    for step, hold in enumerate((0, 80)):
        script.hold_word(DATA_BASE + 4 * 31 + 128 * step)
        for group in GROUPS:
            script.instr(group, "LD", rd=5 + step % 2, ra=ADDRESS_REG, imm=DATA_BASE + 128 * step)
            read_stream(script, group, 2)
            script.instr(group, "IADD", rd=7, ra=5 + step % 2, rb=7)
            script.instr(group, "ST", ra=ADDRESS_REG, rb=7, imm=SCRATCH_BASE + 2048 * step)
        script.wait(150 + hold)
        script.release()
        script.wait_idle()
    for group in GROUPS:
        fold(script, group, [5, 6, 7, 9, 10], seed_value=group + 60)
        dump(script, group, FOLD_REG, 0)
    script.check()
    script.memory_mode()

    # A core reset while writes of group 1 wait behind reads. The first program
    # after it must see only its own writes.
    for cycles, offset in ((1, 782),):
        script.case("%d-cycle core reset %d cycles into the priority sequence, writes waiting" % (cycles, offset),
                    group_map=LONE_LANE_MAP, memory=data)
        for group in GROUPS:
            open_group(script, group)
            priority_setup(script, group, offset)
        script.wait_idle()
        script.memory_mode(min_latency=20, spread=0, random_order=False)
        for group in GROUPS:
            priority_sequence(script, group)
            read_stream(script, group, 4)
        script.wait(offset)
        script.core_reset(cycles)
        script.memory_mode()
        script.case("priority sequence first after the %d-cycle reset" % cycles, memory=data,
                    after_reset=True)
        for group in GROUPS:
            open_group(script, group)
            priority_setup(script, group, offset + 1)
            priority_sequence(script, group)
            read_stream(script, group, 2)
            priority_results(script, group, 0)
            fold(script, group, [9, 10], seed_value=group + 70)
            dump(script, group, FOLD_REG, 1)
        script.check(counters=False)

    return script


# MURPHI COUNTEREXAMPLES
# Each line of the list is one counterexample: the intake steps of the lockstep
# model in order, as "o:OP g:G x:X" groups (the model's rule parameters), where
# OP is UNIFORM_WRITE, BLOCK_START, LANE_READ, LANE_WRITE or LANE_LOAD. Model
# register x is register 5 + x; every lane read stores what thread 0 saw.

STEP = re.compile(r"o\s*:\s*(UNIFORM_WRITE|BLOCK_START|LANE_READ|LANE_WRITE|LANE_LOAD)")
FIELD = re.compile(r"\b([gx])\s*:\s*(\d+)")


def parse_counterexample(line, number):
    steps = []
    for segment in re.split(r"[;|]|fired", line):
        match = STEP.search(segment)
        if not match:
            continue
        fields = dict((key, int(value)) for key, value in FIELD.findall(segment))
        if "g" not in fields or (match.group(1) != "BLOCK_START" and match.group(1) != "LANE_LOAD"
                                 and "x" not in fields):
            raise SystemExit("murphi counterexample %d: step without g or x: %s" % (number, segment.strip()))
        steps.append((match.group(1), fields["g"], fields.get("x", 0)))
    if not steps:
        raise SystemExit("murphi counterexample %d: no intake step found" % number)
    return steps


def murphi_cases(path):
    script = Script(seed=91)
    data = data_words(91)
    with open(path) as listing:
        lines = [line.strip() for line in listing]
    lines = [line for line in lines if line and not line.startswith(("#", "--", "//"))]
    for number, line in enumerate(lines, 1):
        steps = parse_counterexample(line, number)
        script.case("Murphi counterexample %d" % number, memory=data)
        for group in GROUPS:
            open_group(script, group)
            script.instr(group, "ISETEQ", pd=3, ra=THREAD_REG, bi=1, imm=0)
            for x in range(3):
                script.instr(group, "MOV", rd=5 + x, bi=1, imm=0x100 * (group + 1) + x)
        script.wait_idle()
        slots = {0: 0, 1: 0}
        value = 1
        for op, group, x in steps:
            reg = 5 + x
            if op == "UNIFORM_WRITE":
                script.instr(group, "MOV", rd=reg, bi=1, imm=0x1000 + value)
            elif op == "BLOCK_START":
                script.instr(group, "BLOCK")
                open_group(script, group)
                script.instr(group, "ISETEQ", pd=3, ra=THREAD_REG, bi=1, imm=0)
                for other in range(3):
                    script.instr(group, "MOV", rd=5 + other, bi=1, imm=0x2000 + value + other)
            elif op == "LANE_READ":
                if slots[group] < 16:
                    dump(script, group, reg, slots[group], pe=1, ps=3)
                    slots[group] += 1
                else:
                    script.instr(group, "IADD", rd=20, ra=ADDRESS_REG, rb=reg)
            elif op == "LANE_WRITE":
                script.instr(group, "IADD", rd=reg, ra=ADDRESS_REG, bi=1, imm=value)
            else:
                script.instr(group, "LD", rd=21, ra=ADDRESS_REG, imm=DATA_BASE + 4 * (value % 256))
            value += 1
        script.check()
    return script


# MAIN

def write(script, name, directory):
    path = os.path.join(directory, name + ".hex")
    script.write(path, GENERATOR)
    instructions = sum(1 for line in script.lines if line.startswith("02"))
    print("%-12s %3d cases %6d records %6d instructions" % (
        name, len(script.case_names), len(script.lines), instructions))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--scale", type=int, default=1, help="workload windows in units of 1024 cycles")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write(workload(args.scale), "workload", args.out)
    write(uniform_cases(), "uniform", args.out)
    write(operations(), "operations", args.out)
    write(memory_cases(), "memory", args.out)
    write(long_cases(wrap_count=300, wrap_lane_count=520, burst_count=150), "long", args.out)
    write(reset_cases(), "resets", args.out)
    write(register_cases(), "registers", args.out)
    write(pressure_cases(), "pressure", args.out)
    write(bank_cases(), "banks", args.out)
    for seed in (1, 2):
        program = tm.RandomProgram(seed)
        write(program.build("random program, seed %d" % seed), "random_%d" % seed, args.out)
    listing = os.path.join(args.out, "murphi_counterexamples.txt")
    if os.path.exists(listing):
        write(murphi_cases(listing), "murphi", args.out)
    else:
        print("no %s: the murphi run has no script and fails" % listing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
