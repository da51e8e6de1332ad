#!/usr/bin/env python3
"""Reference model of Atacamite-TIU as seen at its ports and registers."""

import argparse
import random
import sys

MASK32 = 0xFFFFFFFF
QNAN = 0x7FC00000
NUM_LANES = 16
NUM_THREADS = 32
NUM_REGS = 32
NUM_PREDS = 4
MEM_WORDS = 1 << 16                     # bench memory, 256 KB

# REGISTER ADDRESSES
R_ID = 0x00
R_CONFIG = 0x01
R_WINDOW = 0x02
R_GROUP_MAP = 0x03
R_STATUS = 0x04
R_MEASURE = 0x08
R_CNT_INTAKE = 0x09
R_CNT_BCAST = 0x0A
R_CNT_UNIFORM = 0x0B
R_CNT_START = 0x0C
BLOCK_ID = 0x54490001
WINDOW_RESET = 16
GROUP_MAP_RESET = 0xFF00

# OPERATIONS
# code: (name, class, operands read)
OPERATIONS = {
    0x00: ("NOP", None, ""),
    0x01: ("BLOCK", None, ""),
    0x02: ("IADD", "A", "ab"),
    0x03: ("ISUB", "A", "ab"),
    0x04: ("IMUL", "A", "ab"),
    0x05: ("IMAD", "A", "abc"),
    0x06: ("AND", "A", "ab"),
    0x07: ("OR", "A", "ab"),
    0x08: ("XOR", "A", "ab"),
    0x09: ("SHL", "A", "ab"),
    0x0A: ("SHR", "A", "ab"),
    0x0B: ("SRA", "A", "ab"),
    0x0C: ("IMIN", "A", "ab"),
    0x0D: ("IMAX", "A", "ab"),
    0x0E: ("MOV", "A", "b"),
    0x0F: ("LUI", "A", ""),
    0x10: ("FADD", "A", "ab"),
    0x11: ("FMUL", "A", "ab"),
    0x12: ("FFMA", "A", "abc"),
    0x13: ("FMIN", "A", "ab"),
    0x14: ("FMAX", "A", "ab"),
    0x15: ("I2F", "A", "a"),
    0x16: ("F2I", "A", "a"),
    0x18: ("ISETLT", "L", "ab"),
    0x19: ("ISETEQ", "L", "ab"),
    0x1A: ("ISETLE", "L", "ab"),
    0x1B: ("FSETLT", "L", "ab"),
    0x1C: ("FSETEQ", "L", "ab"),
    0x1D: ("FSETLE", "L", "ab"),
    0x20: ("TID", "L", ""),
    0x21: ("LD", "L", "a"),
    0x22: ("ST", "L", "ab"),
}
OP = {name: code for code, (name, _, _) in OPERATIONS.items()}
COMPARES = {"ISETLT", "ISETEQ", "ISETLE", "FSETLT", "FSETEQ", "FSETLE"}
ZERO_EXTENDED = {"AND", "OR", "XOR", "SHL", "SHR", "SRA"}


class ModelError(Exception):
    """A program that the specification leaves undefined, or a misuse of the model."""


# INSTRUCTION WORD

def encode(op, rd=0, ra=0, rb=0, rc=0, pe=0, pn=0, ps=0, pd=0, bi=0, imm=0, fill=0):
    code = OP[op] if isinstance(op, str) else op
    return ((code & 0x3F) << 58 | (rd & 31) << 53 | (ra & 31) << 48 | (rb & 31) << 43
            | (rc & 31) << 38 | (pe & 1) << 37 | (pn & 1) << 36 | (ps & 3) << 34
            | (pd & 3) << 32 | (fill & 15) << 28 | (bi & 1) << 27 | (imm & 0xFFFF))


class Instr:
    def __init__(self, word):
        self.word = word
        self.code = word >> 58 & 0x3F
        self.name, self.cls, reads = OPERATIONS.get(self.code, ("NOP", None, ""))
        self.rd = word >> 53 & 31
        self.ra = word >> 48 & 31
        self.rb = word >> 43 & 31
        self.rc = word >> 38 & 31
        self.pe = word >> 37 & 1
        self.pn = word >> 36 & 1
        self.ps = word >> 34 & 3
        self.pd = word >> 32 & 3
        self.bi = word >> 27 & 1
        self.imm = word & 0xFFFF
        if self.name in ("LD", "ST"):
            self.bi = 0
        self.reads = [r for r in reads if not (r == "b" and self.bi)]

    def read_regs(self):
        return [getattr(self, "r" + r) for r in self.reads]

    def writes_reg(self):
        return self.cls is not None and self.name not in COMPARES and self.name != "ST"

    def immediate(self):
        if self.name in ZERO_EXTENDED:
            return self.imm
        return sext16(self.imm)


def sext16(value):
    value &= 0xFFFF
    return (value - 0x10000 if value & 0x8000 else value) & MASK32


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


# FP32

def unpack(bits):
    """Classify an FP32 word: (kind, sign, significand, exponent), value = sig * 2**exp."""
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf", sign, 0, 0)
    if exponent == 0:
        return ("zero", sign, 0, 0)     # subnormal inputs count as zero
    return ("num", sign, fraction | 0x800000, exponent - 150)


def round_fp32(sign, significand, exponent):
    """Round sign * significand * 2**exponent (significand > 0) to nearest even."""
    width = significand.bit_length()
    if width > 24:
        shift = width - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = significand << (24 - width)
        exponent -= 24 - width
    top = exponent + 23
    if top < -126:
        return sign << 31
    if top > 127:
        return sign << 31 | 0x7F800000
    return sign << 31 | (top + 127) << 23 | (kept & 0x7FFFFF)


def exact_sum(terms):
    """Sum of (sign, significand, exponent) terms as (sign, magnitude, exponent)."""
    base = min(t[2] for t in terms)
    total = 0
    for sign, significand, exponent in terms:
        value = significand << (exponent - base)
        total += -value if sign else value
    return (1 if total < 0 else 0, abs(total), base)


def flush(bits):
    kind, sign, _, _ = unpack(bits)
    return sign << 31 if kind == "zero" else bits


def fp_add(a, b):
    ua, ub = unpack(a), unpack(b)
    if "nan" in (ua[0], ub[0]):
        return QNAN
    if ua[0] == "inf" or ub[0] == "inf":
        if ua[0] == "inf" and ub[0] == "inf" and ua[1] != ub[1]:
            return QNAN
        return a if ua[0] == "inf" else b
    if ua[0] == "zero" and ub[0] == "zero":
        return (ua[1] & ub[1]) << 31
    if ua[0] == "zero":
        return b
    if ub[0] == "zero":
        return a
    sign, magnitude, exponent = exact_sum([ua[1:], ub[1:]])
    if magnitude == 0:
        return 0
    return round_fp32(sign, magnitude, exponent)


def fp_mul(a, b):
    ua, ub = unpack(a), unpack(b)
    sign = ua[1] ^ ub[1]
    if "nan" in (ua[0], ub[0]):
        return QNAN
    if "inf" in (ua[0], ub[0]):
        if "zero" in (ua[0], ub[0]):
            return QNAN
        return sign << 31 | 0x7F800000
    if "zero" in (ua[0], ub[0]):
        return sign << 31
    return round_fp32(sign, ua[2] * ub[2], ua[3] + ub[3])


def fp_fma(a, b, c):
    ua, ub, uc = unpack(a), unpack(b), unpack(c)
    product_sign = ua[1] ^ ub[1]
    if "nan" in (ua[0], ub[0], uc[0]):
        return QNAN
    if "inf" in (ua[0], ub[0]):
        if "zero" in (ua[0], ub[0]):
            return QNAN
        if uc[0] == "inf" and uc[1] != product_sign:
            return QNAN
        return product_sign << 31 | 0x7F800000
    if uc[0] == "inf":
        return c
    if "zero" in (ua[0], ub[0]):
        if uc[0] == "zero":
            return (product_sign & uc[1]) << 31
        return c
    product = (product_sign, ua[2] * ub[2], ua[3] + ub[3])
    if uc[0] == "zero":
        return round_fp32(*product)
    sign, magnitude, exponent = exact_sum([product, uc[1:]])
    if magnitude == 0:
        return 0
    return round_fp32(sign, magnitude, exponent)


def fp_value_key(bits):
    kind, sign, significand, exponent = unpack(bits)
    if kind == "zero":
        return 0
    if kind == "inf":
        return -(1 << 400) if sign else 1 << 400
    magnitude = significand << (exponent + 200)
    return -magnitude if sign else magnitude


def fp_min_max(a, b, want_max):
    ua, ub = unpack(a), unpack(b)
    if ua[0] == "nan" and ub[0] == "nan":
        return QNAN
    if ua[0] == "nan":
        return flush(b)
    if ub[0] == "nan":
        return flush(a)
    key_a = (fp_value_key(a), 0 if ua[0] == "zero" and ua[1] else 1)
    key_b = (fp_value_key(b), 0 if ub[0] == "zero" and ub[1] else 1)
    if want_max:
        return flush(a) if key_a >= key_b else flush(b)
    return flush(a) if key_a <= key_b else flush(b)


def fp_compare(a, b, relation):
    if unpack(a)[0] == "nan" or unpack(b)[0] == "nan":
        return False
    key_a, key_b = fp_value_key(a), fp_value_key(b)
    return {"LT": key_a < key_b, "EQ": key_a == key_b, "LE": key_a <= key_b}[relation]


def int_to_fp(a):
    value = signed(a)
    if value == 0:
        return 0
    return round_fp32(1 if value < 0 else 0, abs(value), 0)


def fp_to_int(a):
    kind, sign, significand, exponent = unpack(a)
    if kind in ("nan", "zero"):
        return 0
    if kind == "inf":
        return 0x80000000 if sign else 0x7FFFFFFF
    magnitude = significand << exponent if exponent >= 0 else significand >> -exponent
    value = -magnitude if sign else magnitude
    value = max(-(1 << 31), min((1 << 31) - 1, value))
    return value & MASK32


# OPERATION RESULTS

def compute(name, a, b, c, imm):
    """Result of one thread: a 32-bit word, or a bool for compares, or None if undefined."""
    if name == "LUI":
        return imm << 16 & MASK32
    if name == "MOV":
        return b
    operands = {"a": a, "b": b, "c": c}
    needed = OPERATIONS[OP[name]][2]
    if any(operands[r] is None for r in needed):
        return None
    if name == "IADD":
        return (a + b) & MASK32
    if name == "ISUB":
        return (a - b) & MASK32
    if name == "IMUL":
        return (a * b) & MASK32
    if name == "IMAD":
        return (a * b + c) & MASK32
    if name == "AND":
        return a & b
    if name == "OR":
        return a | b
    if name == "XOR":
        return a ^ b
    if name == "SHL":
        return (a << (b & 31)) & MASK32
    if name == "SHR":
        return a >> (b & 31)
    if name == "SRA":
        return (signed(a) >> (b & 31)) & MASK32
    if name == "IMIN":
        return a if signed(a) <= signed(b) else b
    if name == "IMAX":
        return a if signed(a) >= signed(b) else b
    if name == "FADD":
        return fp_add(a, b)
    if name == "FMUL":
        return fp_mul(a, b)
    if name == "FFMA":
        return fp_fma(a, b, c)
    if name == "FMIN":
        return fp_min_max(a, b, False)
    if name == "FMAX":
        return fp_min_max(a, b, True)
    if name == "I2F":
        return int_to_fp(a)
    if name == "F2I":
        return fp_to_int(a)
    if name == "ISETLT":
        return signed(a) < signed(b)
    if name == "ISETEQ":
        return a == b
    if name == "ISETLE":
        return signed(a) <= signed(b)
    if name == "FSETLT":
        return fp_compare(a, b, "LT")
    if name == "FSETEQ":
        return fp_compare(a, b, "EQ")
    if name == "FSETLE":
        return fp_compare(a, b, "LE")
    raise ModelError("no result rule for " + name)


def request_hash(state, word):
    """Running hash of one lane's request stream; the testbench computes the same."""
    return ((state ^ word) * 0x01000193) & MASK32


def request_word(address, store, thread, rd):
    return (address >> 2 & 0xFFFF) | thread << 16 | store << 21 | (0 if store else rd) << 22


# BLOCK

class Tiu:
    """Program-order model of the block: registers, tags, predicates, memory, counters.

    It has no clock, banks or write-back queues, so both revisions of the bank
    priority give the same expected values."""

    def __init__(self, lanes_per_pair=2):
        self.built = [lane for lane in range(NUM_LANES) if lanes_per_pair == 2 or lane % 2 == 0]
        self.memory = {}
        self.writers = {}
        self.readers = {}
        self.reset()

    # RESET AND REGISTERS

    def reset(self):
        self.window = WINDOW_RESET
        self.group_map = self.built_mask() & GROUP_MAP_RESET
        self.regs = [[[None] * NUM_THREADS for _ in range(NUM_REGS)] for _ in range(NUM_LANES)]
        self.preds = [[0] * NUM_PREDS for _ in range(NUM_LANES)]
        self.tags = [[False] * NUM_REGS for _ in range(2)]
        self.uniform = [[None] * NUM_REGS for _ in range(2)]
        self.return_error = 0
        self.map_refused = 0
        self.counting = False
        self.clear_counters()
        self.clear_requests()

    def built_mask(self):
        return sum(1 << lane for lane in self.built)

    def clear_counters(self):
        self.counters = {"intake": 0, "bcast": 0, "uniform": 0, "start": 0}

    def count(self, name, amount=1):
        if self.counting:
            self.counters[name] += amount

    def clear_requests(self):
        self.request_count = [0] * NUM_LANES
        self.request_state = [0x811C9DC5] * NUM_LANES

    def lanes_of(self, group):
        return [lane for lane in self.built if (self.group_map >> lane & 1) == group]

    def undefine(self, lanes):
        for lane in lanes:
            self.regs[lane] = [[None] * NUM_THREADS for _ in range(NUM_REGS)]

    def write_register(self, address, value, idle=True):
        value &= MASK32
        if address == R_WINDOW:
            self.window = (value & 0x7F) or 1
        elif address == R_GROUP_MAP:
            if idle:
                self.group_map = value & 0xFFFF & self.built_mask()
                self.undefine(range(NUM_LANES))
                self.tags = [[False] * NUM_REGS for _ in range(2)]
                self.uniform = [[None] * NUM_REGS for _ in range(2)]
            else:
                self.map_refused = 1
        elif address == R_STATUS:
            if value >> 8 & 1:
                self.return_error = 0
            if value >> 9 & 1:
                self.map_refused = 0
        elif address == R_MEASURE:
            self.clear_counters()
            self.counting = value != 0

    def read_register(self, address):
        """Value and mask of the bits that the model knows when the block is idle."""
        if address == R_ID:
            return BLOCK_ID, MASK32
        if address == R_CONFIG:
            return len(self.built), MASK32
        if address == R_WINDOW:
            return self.window, MASK32
        if address == R_GROUP_MAP:
            return self.group_map, MASK32
        if address == R_STATUS:
            return 0x3 | self.return_error << 8 | self.map_refused << 9, MASK32
        if address == R_CNT_INTAKE:
            return self.counters["intake"], MASK32
        if address == R_CNT_BCAST:
            return self.counters["bcast"], MASK32
        if address == R_CNT_UNIFORM:
            return self.counters["uniform"], MASK32
        if address == R_CNT_START:
            return self.counters["start"], MASK32
        if address == R_MEASURE:
            return 0, 0
        return 0, MASK32

    # MEMORY

    def load_word(self, lane, address):
        word = address >> 2 & (MEM_WORDS - 1)
        others = self.writers.get(word, set()) - {lane}
        if others:
            raise ModelError("lane %d loads word 0x%x that lane %s stores" % (lane, word, sorted(others)))
        self.readers.setdefault(word, set()).add(lane)
        return self.memory.get(word, 0)

    def store_word(self, lane, address, value):
        word = address >> 2 & (MEM_WORDS - 1)
        others = (self.writers.get(word, set()) | self.readers.get(word, set())) - {lane}
        if others:
            raise ModelError("lane %d stores word 0x%x that lane %s uses" % (lane, word, sorted(others)))
        self.writers.setdefault(word, set()).add(lane)
        self.memory[word] = value

    def clear_memory(self, image=None):
        self.memory = dict(image or {})
        self.writers = {}
        self.readers = {}

    # INSTRUCTIONS

    def issue(self, group, word):
        """Take one instruction at the intake; return 'nop', 'block', 'uniform' or 'lane'."""
        instr = Instr(word)
        self.count("intake")
        if instr.name == "NOP":
            return "nop"
        if instr.name == "BLOCK":
            self.tags[group] = [False] * NUM_REGS
            self.uniform[group] = [None] * NUM_REGS
            lanes = self.lanes_of(group)
            self.undefine(lanes)
            for lane in lanes:
                self.preds[lane] = [None] * NUM_PREDS
            return "block"
        if instr.cls == "A" and not instr.pe and all(self.tags[group][r] for r in instr.read_regs()):
            self.run_uniform(group, instr)
            return "uniform"
        self.run_lanes(group, instr)
        return "lane"

    def run_uniform(self, group, instr):
        values = self.uniform[group]
        result = compute(instr.name, values[instr.ra],
                         instr.immediate() if instr.bi else values[instr.rb],
                         values[instr.rc], instr.imm)
        self.count("uniform")
        self.tags[group][instr.rd] = True
        self.uniform[group][instr.rd] = result
        for lane in self.lanes_of(group):
            self.regs[lane][instr.rd] = [result] * NUM_THREADS

    def active_mask(self, lane, instr):
        if not instr.pe:
            return MASK32
        predicate = self.preds[lane][instr.ps]
        if predicate is None:
            raise ModelError("lane %d reads undefined p%d" % (lane, instr.ps))
        return predicate ^ MASK32 if instr.pn else predicate

    def run_lanes(self, group, instr):
        lanes = self.lanes_of(group)
        self.count("bcast")
        self.count("start", len(lanes))
        if instr.writes_reg():
            self.tags[group][instr.rd] = False
            self.uniform[group][instr.rd] = None
        for lane in lanes:
            self.run_lane(lane, instr)

    def run_lane(self, lane, instr):
        mask = self.active_mask(lane, instr)
        regs = self.regs[lane]
        name = instr.name
        for thread in range(NUM_THREADS):
            if not mask >> thread & 1:
                continue
            a = regs[instr.ra][thread]
            b = instr.immediate() if instr.bi else regs[instr.rb][thread]
            c = regs[instr.rc][thread]
            if name == "TID":
                regs[instr.rd][thread] = 32 * lane + thread
            elif name in ("LD", "ST"):
                if a is None:
                    raise ModelError("lane %d thread %d: undefined address" % (lane, thread))
                address = (a + sext16(instr.imm)) & MASK32
                store = 1 if name == "ST" else 0
                self.request_count[lane] += 1
                self.request_state[lane] = request_hash(
                    self.request_state[lane], request_word(address, store, thread, instr.rd))
                if store:
                    self.store_word(lane, address, b)
                else:
                    regs[instr.rd][thread] = self.load_word(lane, address)
            elif name in COMPARES:
                result = compute(name, a, b, c, instr.imm)
                if result is None:
                    raise ModelError("lane %d thread %d: compare of undefined values" % (lane, thread))
                predicate = self.preds[lane][instr.pd]
                if predicate is None:
                    predicate = 0 if mask == MASK32 else None
                    if predicate is None:
                        raise ModelError("lane %d: predicated compare into undefined p%d" % (lane, instr.pd))
                    self.preds[lane][instr.pd] = predicate
                bit = 1 << thread
                self.preds[lane][instr.pd] = (predicate & ~bit) | (bit if result else 0)
            else:
                regs[instr.rd][thread] = compute(name, a, b, c, instr.imm)

    # QUERIES FOR PROGRAM WRITERS

    def defined(self, group, reg):
        lanes = self.lanes_of(group)
        return all(v is not None for lane in lanes for v in self.regs[lane][reg])


# TESTBENCH SCRIPT
# One 128-bit record a line: kind [127:120], a [119:112], b [111:96], c [95:64], d [63:0].

KIND = {
    "END": 0x00, "CASE": 0x01, "INSTR": 0x02, "MEMCLEAR": 0x03, "MEMINIT": 0x04,
    "EXPECT": 0x05, "DONTCARE": 0x06, "CHECK": 0x07, "REGWRITE": 0x08, "REGREAD": 0x09,
    "WAIT": 0x0A, "WAITFEED": 0x0B, "WAITIDLE": 0x0C, "MEMMODE": 0x0D, "HOLD": 0x0E,
    "RELEASE": 0x0F, "FEEDMODE": 0x10, "RESET": 0x11, "REQCLEAR": 0x12, "REQCOUNT": 0x13,
    "FIGURE": 0x14, "POLL": 0x15, "MAPCHECK": 0x16, "REGRESET": 0x17, "REQHASH": 0x18,
    "PROC": 0x19, "BADRETURN": 0x1A,
}

FIGURES = {"thread_ops_per_cycle": 1, "uniform_ops_per_cycle": 2,
           "combined_uniform_ops_per_cycle": 3, "combined_thread_ops_per_cycle": 4}


class Script:
    """A testbench script built alongside the model, which supplies every expected value."""

    def __init__(self, lanes_per_pair=2, seed=1):
        self.model = Tiu(lanes_per_pair)
        self.rng = random.Random(seed)
        self.lines = []
        self.case_names = []
        self.image = {}                 # what the testbench's expected image holds
        self.undefined_words = set()
        self.counters_known = True

    def record(self, kind, a=0, b=0, c=0, d=0, note=None):
        line = "%02x%02x%04x%08x%016x" % (KIND[kind], a & 0xFF, b & 0xFFFF, c & MASK32,
                                         d & ((1 << 64) - 1))
        self.lines.append(line + ("  // " + note if note else ""))

    def comment(self, text):
        self.lines.append("// " + text)

    # CASES

    def case(self, name, window=None, group_map=None, memory=None, after_reset=False):
        """Open a case: fresh memory, both groups opened by BLOCK, counters cleared.

        After a core reset the first instruction goes out at once, with no wait."""
        self.case_names.append(name)
        number = len(self.case_names)
        self.comment("case %d: %s" % (number, name))
        self.record("CASE", c=number)
        if not after_reset:
            self.wait_idle()
        self.record("MEMCLEAR")
        self.model.clear_memory()
        self.image = {}
        self.undefined_words = set()
        for word, value in sorted((memory or {}).items()):
            self.record("MEMINIT", c=word, d=value)
        self.model.clear_memory(memory)
        self.image = dict(memory or {})
        self.model.clear_requests()
        self.record("REQCLEAR")
        if after_reset:
            return
        if window is not None and window != self.model.window:
            self.reg_write(R_WINDOW, window)
        if group_map is not None and group_map != self.model.group_map:
            self.reg_write(R_GROUP_MAP, group_map)
        self.instr(0, "BLOCK")
        self.instr(1, "BLOCK")
        self.wait_idle()
        if self.model.return_error or self.model.map_refused:
            self.reg_write(R_STATUS, 0x300)
        self.start_counting()

    def start_counting(self, cycles=0x7FFFFFFF):
        self.reg_write(R_MEASURE, cycles)
        self.counters_known = True

    def measure(self, cycles, figure):
        """A short window for a figure; the counters are then not checked."""
        self.reg_write(R_MEASURE, cycles)
        self.model.counting = False
        self.counters_known = False
        self.record("FIGURE", a=FIGURES[figure], c=cycles)

    def instr(self, group, op, fill=None, **fields):
        if fill is None:
            fill = self.rng.getrandbits(4)
        word = encode(op, fill=fill, **fields)
        self.record("INSTR", a=group, d=word)
        return self.model.issue(group, word)

    def raw(self, group, word):
        self.record("INSTR", a=group, d=word)
        return self.model.issue(group, word)

    def reg_write(self, address, value, idle=True):
        self.record("REGWRITE", a=address, c=value)
        self.model.write_register(address, value, idle)

    def reg_read(self, address, expected=None, mask=None):
        if expected is None:
            expected, known = self.model.read_register(address)
            mask = known if mask is None else mask
        self.record("REGREAD", a=address, c=expected, d=MASK32 if mask is None else mask)

    def poll(self, address, value, mask=MASK32):
        self.record("POLL", a=address, c=value, d=mask)

    def wait(self, cycles):
        self.record("WAIT", c=cycles)

    def wait_feed(self):
        self.record("WAITFEED")

    def wait_idle(self):
        self.record("WAITIDLE")

    def memory_mode(self, min_latency=2, spread=24, credit_percent=100, perform_percent=100,
                    capacity=32, random_order=True):
        timing = perform_percent << 24 | credit_percent << 16 | spread << 8 | min_latency
        self.record("MEMMODE", c=timing, d=(1 if random_order else 0) << 8 | capacity)

    def feed_mode(self, gap_percent):
        self.record("FEEDMODE", c=gap_percent)

    def hold_word(self, address):
        self.record("HOLD", a=0, c=address >> 2)

    def hold_lane(self, lane):
        self.record("HOLD", a=1, c=lane)

    def release(self):
        self.record("RELEASE")

    def core_reset(self, cycles):
        """rst_n low for some cycles; the model returns to its reset state."""
        self.record("RESET", c=cycles)
        self.model.reset()
        self.counters_known = True

    def register_reset(self, cycles):
        self.record("REGRESET", c=cycles)

    def procedure(self, number, parameter, resets_core):
        self.record("PROC", a=number, c=parameter)
        if resets_core:
            self.model.reset()
            self.counters_known = True
        if number in (1, 4):
            self.model.window = 5

    def bad_return(self, lane):
        self.record("BADRETURN", a=lane)
        self.model.return_error = 1

    def request_count(self, lane, count):
        self.record("REQCOUNT", a=lane, c=count)

    def check(self, counters=True):
        """Drain, then compare memory, the lanes' request streams and the counters."""
        for word, value in sorted(self.model.memory.items()):
            if value is None:
                if word not in self.undefined_words:
                    self.record("DONTCARE", c=word)
                    self.undefined_words.add(word)
            elif self.image.get(word, 0) != value or word in self.undefined_words:
                self.record("EXPECT", c=word, d=value)
                self.undefined_words.discard(word)
            self.image[word] = value
        self.record("CHECK")
        for lane in self.model.built:
            self.record("REQHASH", a=lane, c=self.model.request_count[lane],
                        d=self.model.request_state[lane])
        if counters and self.counters_known:
            for address in (R_CNT_INTAKE, R_CNT_BCAST, R_CNT_UNIFORM, R_CNT_START):
                self.reg_read(address)
        self.reg_read(R_STATUS)

    def write(self, path, generator):
        out = sys.stdout if path == "-" else open(path, "w")
        out.write("// Generated by %s; do not edit.\n" % generator)
        for line in self.lines:
            out.write(line + "\n")
        out.write("%02x%030x\n" % (KIND["END"], 0))
        if out is not sys.stdout:
            out.close()


# PROGRAM HELPERS

DATA_BASE = 0x0000                       # read-only words, 4 KB
SCRATCH_BASE = 0x1000                    # lane-private words, 2 KB a region
DUMP_BASE = 0x10000                      # register dumps, 2 KB a slot
ADDRESS_REG = 31                         # 4 * thread index
DUMP_REG = 30                            # DUMP_BASE + 4 * thread index
PAIR_REG = 29                            # 4 * thread index with bit 2 cleared
THREAD_REG = 28                          # thread number within the lane
SCRATCH_REGS = (26, 27)
FOLD_REG = 24
FOLD_FACTOR_REG = 25

FP_SPECIALS = [0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
               0x7FC00000, 0x7F800001, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
               0x7F7FFFFF, 0xFF7FFFFF, 0x33800000, 0x4B000001, 0x4F000000, 0xCF000000,
               0x4EFFFFFF, 0x3EFFFFFF, 0x00FFFFFF, 0x01000000, 0x3F000000, 0xFF7FFFFE]


def random_word(rng):
    choice = rng.random()
    if choice < 0.25:
        return rng.choice(FP_SPECIALS)
    if choice < 0.5:
        return round_fp32(rng.getrandbits(1), rng.getrandbits(24) | 1, rng.randint(-150, 100))
    if choice < 0.6:
        return rng.choice([0, 1, 0x7FFFFFFF, 0x80000000, MASK32, 31, 32])
    return rng.getrandbits(32)


def open_group(script, group):
    """Address, dump-base, pair and thread-number registers of one group."""
    script.instr(group, "TID", rd=THREAD_REG)
    script.instr(group, "SHL", rd=ADDRESS_REG, ra=THREAD_REG, bi=1, imm=2)
    script.instr(group, "AND", rd=THREAD_REG, ra=THREAD_REG, bi=1, imm=31)
    script.instr(group, "AND", rd=PAIR_REG, ra=ADDRESS_REG, bi=1, imm=0xFFFB)
    script.instr(group, "LUI", rd=DUMP_REG, imm=DUMP_BASE >> 16)
    script.instr(group, "IADD", rd=DUMP_REG, ra=DUMP_REG, rb=ADDRESS_REG)


def load_constant(script, group, reg, value):
    """Two scalar instructions, so reg ends tagged uniform."""
    script.instr(group, "LUI", rd=reg, imm=value >> 16)
    script.instr(group, "OR", rd=reg, ra=reg, bi=1, imm=value & 0xFFFF)


def set_predicate(script, group, pd, pattern):
    """p[pd] bit t = bit t of pattern, in every lane of the group."""
    low, high = SCRATCH_REGS
    load_constant(script, group, high, pattern)
    script.instr(group, "SHR", rd=low, ra=high, rb=THREAD_REG)
    script.instr(group, "AND", rd=low, ra=low, bi=1, imm=1)
    script.instr(group, "ISETEQ", pd=pd, ra=low, bi=1, imm=1)


def dump(script, group, reg, slot, **fields):
    """Store one register of every thread of the group to its own 2 KB slot.

    Slots 16 to 31 lie below DUMP_BASE, reached with a negative offset."""
    if not 0 <= slot < 32:
        raise ModelError("dump slot %d out of range" % slot)
    offset = slot * 2048 if slot < 16 else (15 - slot) * 2048
    script.instr(group, "ST", ra=DUMP_REG, rb=reg, imm=offset, **fields)


def fold(script, group, regs, seed_value=1):
    """Hash registers into FOLD_REG; one store then checks them all."""
    load_constant(script, group, FOLD_FACTOR_REG, 0x9E3779B1)
    script.instr(group, "MOV", rd=FOLD_REG, bi=1, imm=seed_value)
    for reg in regs:
        script.instr(group, "IMAD", rd=FOLD_REG, ra=FOLD_REG, rb=FOLD_FACTOR_REG, rc=reg)


# RANDOM PROGRAMS

RANDOM_REGS = list(range(1, 13))


class RandomProgram:
    """A random program of both groups, checked through the memory image."""

    def __init__(self, seed, length=40, lanes_per_pair=2, script=None):
        self.rng = random.Random(seed)
        self.length = length
        self.script = script or Script(lanes_per_pair, seed)

    def pick_source(self, group):
        model = self.script.model
        return self.rng.choice([r for r in RANDOM_REGS if model.defined(group, r)])

    def build(self, name):
        rng = self.rng
        script = self.script
        data = {DATA_BASE // 4 + i: random_word(rng) for i in range(1024)}
        script.case(name, memory=data)
        script.memory_mode(min_latency=rng.randrange(0, 8), spread=rng.randrange(0, 60),
                           credit_percent=rng.choice([100, 100, 70]), capacity=rng.choice([16, 32, 64]))
        script.feed_mode(rng.choice([0, 0, 20, 50]))
        for group in (0, 1):
            self.init_group(group)
        streams = [self.body(0), self.body(1)]
        while streams:
            stream = rng.choice(streams)
            try:
                next(stream)
            except StopIteration:
                streams.remove(stream)
        for group in (0, 1):
            self.finish_group(group)
        script.check()
        script.memory_mode()
        script.feed_mode(0)
        return script

    def init_group(self, group):
        rng, script = self.rng, self.script
        open_group(script, group)
        for reg in RANDOM_REGS:
            kind = rng.random()
            if kind < 0.35:
                load_constant(script, group, reg, random_word(rng))
            elif kind < 0.7:
                script.instr(group, "LD", rd=reg, ra=ADDRESS_REG, imm=DATA_BASE + 4 * rng.randrange(0, 512))
            else:
                script.instr(group, "TID", rd=reg)
                script.instr(group, "IMUL", rd=reg, ra=reg, bi=1, imm=rng.getrandbits(15))
        for pred in range(NUM_PREDS):
            script.instr(group, rng.choice(sorted(COMPARES)), pd=pred, ra=self.pick_source(group),
                         rb=self.pick_source(group), rd=rng.randrange(32))

    def predicate_fields(self):
        rng = self.rng
        if rng.random() < 0.35:
            return {"pe": 1, "pn": rng.getrandbits(1), "ps": rng.randrange(4)}
        return {}

    def body(self, group, length=None, memory=True):
        """Yield the kind of each instruction issued: 'lane' or 'uniform'."""
        rng, script = self.rng, self.script
        alu = [name for name, cls, _ in OPERATIONS.values() if cls == "A"]
        for _ in range(self.length if length is None else length):
            roll = rng.random()
            if not memory:
                roll = 0.15 + 0.85 * roll
            fields = self.predicate_fields()
            if roll < 0.08:
                kind = script.instr(group, "LD", rd=rng.choice(RANDOM_REGS), ra=ADDRESS_REG,
                                    imm=DATA_BASE + 4 * rng.randrange(0, 512), **fields)
            elif roll < 0.12:
                kind = script.instr(group, "ST", ra=rng.choice([ADDRESS_REG, PAIR_REG]),
                                    rb=self.pick_source(group), rd=rng.randrange(32),
                                    imm=SCRATCH_BASE + 2048 * rng.randrange(4), **fields)
            elif roll < 0.15:
                kind = script.instr(group, "LD", rd=rng.choice(RANDOM_REGS),
                                    ra=rng.choice([ADDRESS_REG, PAIR_REG]),
                                    imm=SCRATCH_BASE + 2048 * rng.randrange(4), **fields)
            elif roll < 0.22:
                kind = script.instr(group, rng.choice(sorted(COMPARES)), pd=rng.randrange(4),
                                    ra=self.pick_source(group), rb=self.pick_source(group),
                                    rd=rng.randrange(32), bi=1 if rng.random() < 0.2 else 0,
                                    imm=rng.getrandbits(16), **fields)
            elif roll < 0.25:
                kind = script.instr(group, "TID", rd=rng.choice(RANDOM_REGS), **fields)
            elif roll < 0.32:
                kind = script.instr(group, rng.choice(["LUI", "MOV"]), rd=rng.choice(RANDOM_REGS),
                                    bi=1, imm=rng.getrandbits(16), **fields)
            else:
                name = rng.choice(alu)
                reads = OPERATIONS[OP[name]][2]
                bi = 1 if "b" in reads and rng.random() < 0.2 else 0
                kind = script.instr(group, name, rd=rng.choice(RANDOM_REGS),
                                    ra=self.pick_source(group), rb=self.pick_source(group),
                                    rc=self.pick_source(group), bi=bi, imm=rng.getrandbits(16), **fields)
            yield kind

    def finish_group(self, group):
        script = self.script
        regs = [r for r in RANDOM_REGS if script.model.defined(group, r)]
        direct = self.rng.sample(regs, min(2, len(regs)))
        for slot, reg in enumerate(direct):
            dump(script, group, reg, slot)
        fold(script, group, [r for r in regs if r not in direct], seed_value=group + 1)
        for pred in range(NUM_PREDS):
            script.instr(group, "IADD", rd=FOLD_REG, ra=FOLD_REG, bi=1, imm=1 << (pred + 4), pe=1, ps=pred)
        dump(script, group, FOLD_REG, 2)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write a random program and its expected results as a testbench script.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length", type=int, default=40, help="body instructions a group")
    parser.add_argument("--lanes-per-pair", type=int, default=2, choices=(1, 2))
    parser.add_argument("-o", "--output", default="-")
    args = parser.parse_args(argv)
    program = RandomProgram(args.seed, args.length, args.lanes_per_pair)
    script = program.build("random program, seed %d" % args.seed)
    script.write(args.output, "model/tiu_model.py --seed %d --length %d" % (args.seed, args.length))
    return 0


if __name__ == "__main__":
    sys.exit(main())
