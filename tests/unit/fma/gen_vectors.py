#!/usr/bin/env python3
"""Write test vectors with exact expected results for the tiu_fma unit testbench."""

import argparse
import random
from fractions import Fraction

OPS = {
    "IADD": 0x02, "ISUB": 0x03, "IMUL": 0x04, "IMAD": 0x05,
    "AND": 0x06, "OR": 0x07, "XOR": 0x08,
    "SHL": 0x09, "SHR": 0x0A, "SRA": 0x0B,
    "IMIN": 0x0C, "IMAX": 0x0D, "MOV": 0x0E, "LUI": 0x0F,
    "FADD": 0x10, "FMUL": 0x11, "FFMA": 0x12, "FMIN": 0x13, "FMAX": 0x14,
    "I2F": 0x15, "F2I": 0x16,
    "ISETLT": 0x18, "ISETEQ": 0x19, "ISETLE": 0x1A,
    "FSETLT": 0x1B, "FSETEQ": 0x1C, "FSETLE": 0x1D,
}
SET_OPS = {"ISETLT", "ISETEQ", "ISETLE", "FSETLT", "FSETEQ", "FSETLE"}
UNCHECKED_OPS = {"NOP": 0x00, "BLOCK": 0x01, "TID": 0x20, "LD": 0x21, "ST": 0x22}

MASK = 0xFFFFFFFF
QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

CHECK_DATA = 0x4
CHECK_FLAG = 0x2


# FP32 MODEL

def signed(x):
    return x - (1 << 32) if x & 0x80000000 else x


def fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    _, e, f = fields(x)
    return e == 0xFF and f != 0


def is_inf(x):
    _, e, f = fields(x)
    return e == 0xFF and f == 0


def is_zero(x):
    """Zero after subnormal inputs are flushed."""
    return fields(x)[1] == 0


def flush(x):
    return x & 0x80000000 if is_zero(x) else x


def value(x):
    """Exact value of a finite, flushed operand."""
    s, e, f = fields(x)
    if e == 0:
        return Fraction(0)
    v = Fraction((1 << 23) | f) * Fraction(2) ** (e - 150)
    return -v if s else v


def round_pack(v):
    """Round a nonzero exact value to FP32 with an unbounded exponent, then flush or saturate."""
    sign = 1 if v < 0 else 0
    m = -v if sign else v
    e = m.numerator.bit_length() - m.denominator.bit_length()
    if m < Fraction(2) ** e:
        e -= 1
    mant = round(m * Fraction(2) ** (23 - e))
    if mant == 1 << 24:
        mant = 1 << 23
        e += 1
    if e < -126:
        return sign << 31
    if e > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((e + 127) << 23) | (mant - (1 << 23))


def fma_model(a, b, c):
    sp = (a >> 31) ^ (b >> 31)
    sc = c >> 31
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    prod_inf = is_inf(a) or is_inf(b)
    prod_zero = is_zero(a) or is_zero(b)
    if prod_inf and prod_zero:
        return QNAN
    if prod_inf:
        if is_inf(c) and sc != sp:
            return QNAN
        return NEG_INF if sp else POS_INF
    if is_inf(c):
        return c
    if prod_zero and is_zero(c):
        return (sp & sc) << 31
    exact = value(a) * value(b) + value(c)
    if exact == 0:
        return 0
    return round_pack(exact)


def fadd_model(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return ((a >> 31) & (b >> 31)) << 31
    exact = value(a) + value(b)
    if exact == 0:
        return 0
    return round_pack(exact)


def fmul_model(a, b):
    sign = ((a >> 31) ^ (b >> 31)) << 31
    if is_nan(a) or is_nan(b):
        return QNAN
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return QNAN
    if is_inf(a) or is_inf(b):
        return sign | 0x7F800000
    if is_zero(a) or is_zero(b):
        return sign
    return round_pack(value(a) * value(b))


def order_key(x):
    """Total order of flushed non-NaN values with -0 below +0."""
    x = flush(x)
    if is_inf(x):
        return (Fraction(-1 if x >> 31 else 1) * 2 ** 200, 1)
    v = value(x)
    if v == 0:
        return (Fraction(0), 0 if x >> 31 else 1)
    return (v, 1)


def fmin_model(a, b, want_max):
    if is_nan(a) and is_nan(b):
        return QNAN
    if is_nan(a):
        return flush(b)
    if is_nan(b):
        return flush(a)
    ka, kb = order_key(a), order_key(b)
    if want_max:
        return flush(b) if ka < kb else flush(a)
    return flush(a) if ka < kb else flush(b)


def fcompare(a, b):
    """Returns (lt, eq) with -0 equal to +0 and NaN unordered."""
    if is_nan(a) or is_nan(b):
        return False, False
    va = value(flush(a)) if not is_inf(a) else (Fraction(-1, 1) if a >> 31 else Fraction(1, 1)) * 2 ** 200
    vb = value(flush(b)) if not is_inf(b) else (Fraction(-1, 1) if b >> 31 else Fraction(1, 1)) * 2 ** 200
    return va < vb, va == vb


def i2f_model(a):
    v = signed(a)
    return 0 if v == 0 else round_pack(Fraction(v))


def f2i_model(a):
    if is_nan(a):
        return 0
    if is_inf(a):
        return 0x80000000 if a >> 31 else 0x7FFFFFFF
    t = int(value(flush(a)))
    t = max(-(1 << 31), min((1 << 31) - 1, t))
    return t & MASK


def model(name, a, b, c):
    """Returns (data, flag, check mask)."""
    if name == "IADD":
        return (a + b) & MASK, 0, CHECK_DATA
    if name == "ISUB":
        return (a - b) & MASK, 0, CHECK_DATA
    if name == "IMUL":
        return (a * b) & MASK, 0, CHECK_DATA
    if name == "IMAD":
        return (a * b + c) & MASK, 0, CHECK_DATA
    if name == "AND":
        return a & b, 0, CHECK_DATA
    if name == "OR":
        return a | b, 0, CHECK_DATA
    if name == "XOR":
        return a ^ b, 0, CHECK_DATA
    if name == "SHL":
        return (a << (b & 31)) & MASK, 0, CHECK_DATA
    if name == "SHR":
        return a >> (b & 31), 0, CHECK_DATA
    if name == "SRA":
        return (signed(a) >> (b & 31)) & MASK, 0, CHECK_DATA
    if name == "IMIN":
        return min(signed(a), signed(b)) & MASK, 0, CHECK_DATA
    if name == "IMAX":
        return max(signed(a), signed(b)) & MASK, 0, CHECK_DATA
    if name == "MOV":
        return b, 0, CHECK_DATA
    if name == "LUI":
        return (b << 16) & MASK, 0, CHECK_DATA
    if name == "FADD":
        return fadd_model(a, b), 0, CHECK_DATA
    if name == "FMUL":
        return fmul_model(a, b), 0, CHECK_DATA
    if name == "FFMA":
        return fma_model(a, b, c), 0, CHECK_DATA
    if name == "FMIN":
        return fmin_model(a, b, False), 0, CHECK_DATA
    if name == "FMAX":
        return fmin_model(a, b, True), 0, CHECK_DATA
    if name == "I2F":
        return i2f_model(a), 0, CHECK_DATA
    if name == "F2I":
        return f2i_model(a), 0, CHECK_DATA
    if name == "ISETLT":
        return 0, int(signed(a) < signed(b)), CHECK_FLAG
    if name == "ISETEQ":
        return 0, int(a == b), CHECK_FLAG
    if name == "ISETLE":
        return 0, int(signed(a) <= signed(b)), CHECK_FLAG
    lt, eq = fcompare(a, b)
    if name == "FSETLT":
        return 0, int(lt), CHECK_FLAG
    if name == "FSETEQ":
        return 0, int(eq), CHECK_FLAG
    if name == "FSETLE":
        return 0, int(lt or eq), CHECK_FLAG
    raise ValueError(name)


# OPERAND SOURCES

def f32(sign, exp, frac):
    return (sign << 31) | (exp << 23) | frac


ONE = 0x3F800000
SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001,
    0xFFBFFFFF, ONE, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x4B000000, 0x4EFFFFFF, 0x4F000000,
    0xCF000000, 0xCF000001, 0x3F000000, 0xBF000000, 0x3FC00000, 0x40000000, 0x00FFFFFF,
]
INT_SPECIALS = [0, 1, 2, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001, 31, 32, 0x1F, 0x20,
                0xFFFFFFE0, 0x00FFFFFF, 0x01000001, 0x7FFFFFC0, 0x7FFFFFBF, 0x55555555]


def rand_float(rng):
    pick = rng.random()
    if pick < 0.08:
        return rng.choice(SPECIALS)
    if pick < 0.12:
        return f32(rng.getrandbits(1), 0, rng.getrandbits(23))
    if pick < 0.70:
        return f32(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(23))
    if pick < 0.80:
        return f32(rng.getrandbits(1), rng.randint(1, 254), rng.choice([0, 0x7FFFFF, 1, 0x400000]))
    return rng.getrandbits(32)


def rand_int(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.choice(INT_SPECIALS)
    if pick < 0.35:
        return rng.getrandbits(rng.randint(1, 32))
    if pick < 0.45:
        return (-rng.getrandbits(rng.randint(1, 31))) & MASK
    return rng.getrandbits(32)


def near(rng, x, spread):
    """An FP32 value with an exponent close to that of x, to provoke cancellation."""
    s, e, _ = fields(x)
    e = min(254, max(1, e + rng.randint(-spread, spread)))
    return f32(rng.getrandbits(1) ^ s, e, rng.getrandbits(23))


WEIGHTS = {"FFMA": 24, "FADD": 10, "FMUL": 8, "I2F": 4, "F2I": 5, "IMUL": 3, "IMAD": 4}


def product_near(rng, a, b, offset):
    """An addend whose exponent lies offset above the exponent of a * b."""
    _, ea, _ = fields(a)
    _, eb, _ = fields(b)
    e = ea + eb - 127 + offset
    if not 1 <= e <= 254:
        return rand_float(rng)
    return f32(rng.getrandbits(1), e, rng.getrandbits(23) if rng.random() < 0.8 else 0)


def random_vector(rng):
    names = list(OPS)
    name = rng.choices(names, weights=[WEIGHTS.get(n, 2) for n in names])[0]
    if name in ("FADD", "FMUL", "FFMA", "FMIN", "FMAX", "FSETLT", "FSETEQ", "FSETLE", "F2I"):
        a, b, c = rand_float(rng), rand_float(rng), rand_float(rng)
        if name == "FADD" and rng.random() < 0.5:
            b = near(rng, a, 3) ^ 0x80000000 if rng.random() < 0.6 else near(rng, a, 30)
        pick = rng.random()
        if name == "FFMA" and pick < 0.3:
            prod = fmul_model(a, b)
            if not (is_nan(prod) or is_inf(prod) or is_zero(prod)):
                c = near(rng, prod ^ 0x80000000, 2 if rng.random() < 0.7 else 40)
        elif name == "FFMA" and pick < 0.6:
            c = product_near(rng, a, b, rng.randint(-80, 80))
        elif name in ("FFMA", "FMUL") and pick < 0.7:
            # products near the ends of the exponent range
            a = f32(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))
            target = rng.choice([0, 1, 2, 126, 127, 128, 253, 254, 255, 256, 380, 381, 382])
            eb = min(254, max(1, target - fields(a)[1] + 127 + rng.randint(-1, 1)))
            b = f32(rng.getrandbits(1), eb, rng.getrandbits(23))
        if name in ("FMIN", "FMAX", "FSETLT", "FSETEQ", "FSETLE") and rng.random() < 0.2:
            b = a if rng.random() < 0.5 else a ^ (rng.getrandbits(1) << 31)
        if name == "F2I" and rng.random() < 0.6:
            a = f32(rng.getrandbits(1), rng.randint(120, 160), rng.getrandbits(23))
    elif name == "I2F":
        a, b, c = rand_int(rng), 0, 0
    else:
        a, b, c = rand_int(rng), rand_int(rng), rand_int(rng)
        if name in ("ISETLT", "ISETEQ", "ISETLE", "IMIN", "IMAX") and rng.random() < 0.2:
            b = a
        if name == "LUI":
            b &= 0xFFFF
    return name, a, b, c


def directed_vectors():
    v = []

    # integer corners
    for name in ("SHL", "SHR", "SRA"):
        for a in (0x80000001, 0xF0F0F0F0, 0x7FFFFFFF):
            for sh in (0, 1, 16, 31, 32, 0xFFFFFFFF):
                v.append((name, a, sh, 0))
    for a, b, c in ((0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF), (0x80000000, 0x80000000, 0x80000000),
                    (0x7FFFFFFF, 0x7FFFFFFF, 1), (0x12345678, 0x9ABCDEF0, 0x0FEDCBA9),
                    (0x10000, 0x10000, 0xFFFFFFFF), (0, 0x7FFFFFFF, 0x80000000)):
        v.append(("IMUL", a, b, c))
        v.append(("IMAD", a, b, c))
    for a, b in ((0x80000000, 0x7FFFFFFF), (0x7FFFFFFF, 0x80000000), (0xFFFFFFFF, 0),
                 (0, 0xFFFFFFFF), (5, 5), (0x80000000, 0x80000000)):
        for name in ("IMIN", "IMAX", "ISETLT", "ISETEQ", "ISETLE", "IADD", "ISUB"):
            v.append((name, a, b, 0))
    v.append(("MOV", 0xDEADBEEF, 0xCAFEF00D, 0x12345678))
    v.append(("LUI", 0, 0xFFFF, 0))
    v.append(("LUI", 0, 0x8001, 0))

    # zeros of both signs, in every combination
    zeros = (0x00000000, 0x80000000, 0x00000007, 0x807FFFFF)
    for a in zeros:
        for b in zeros:
            v.append(("FADD", a, b, 0))
            v.append(("FMUL", a, b, 0))
            for c in zeros:
                v.append(("FFMA", a, b, c))
        v.append(("FFMA", a, ONE, ONE))
        v.append(("FFMA", ONE, 0xBF800000, a))
        v.append(("FMUL", a, 0xC0000000, 0))

    # subnormal inputs taken as zero
    v.append(("FADD", 0x00000001, 0x00800000, 0))
    v.append(("FADD", 0x807FFFFF, 0x3F800000, 0))
    v.append(("FFMA", 0x3F800000, 0x00000001, 0x80000000))
    v.append(("FFMA", 0x7F7FFFFF, 0x00400000, 0x3F800000))

    # rounding up to the next binade
    v.append(("FADD", 0x3FFFFFFF, 0x33800000, 0))
    v.append(("FADD", 0x3F7FFFFF, 0x33000000, 0))
    v.append(("FMUL", 0x3F7FFFFF, 0x3F800001, 0))
    v.append(("FFMA", 0x3FFFFFFF, ONE, 0x33800000))
    v.append(("I2F", 0x01FFFFFF, 0, 0))
    v.append(("I2F", 0x7FFFFFFF, 0, 0))

    # ties to even
    v.append(("FADD", 0x4B000000, 0x3F000000, 0))   # 2^23 + 0.5: tie, stays even
    v.append(("FADD", 0x4B000001, 0x3F000000, 0))   # odd: rounds up
    v.append(("FADD", 0x4B000001, 0xBF000000, 0))
    v.append(("I2F", 0x01000001, 0, 0))
    v.append(("I2F", 0x01000003, 0, 0))
    v.append(("I2F", 0xFEFFFFFF, 0, 0))
    v.append(("FFMA", 0x3F800001, 0x3F800001, 0xB3800000))

    # overflow to infinity and underflow flush
    v.append(("FMUL", 0x7F7FFFFF, 0x40000000, 0))
    v.append(("FMUL", 0xFF7FFFFF, 0x40000000, 0))
    v.append(("FADD", 0x7F7FFFFF, 0x73800000, 0))   # exactly half an ulp up: tie to even
    v.append(("FADD", 0x7F7FFFFF, 0x73800001, 0))   # just over: infinity
    v.append(("FFMA", 0x7F7FFFFF, 0x3F800001, 0xFF7FFFFF))
    v.append(("FMUL", 0x00800000, 0x3F000000, 0))   # 2^-127 flushes
    v.append(("FMUL", 0x80800000, 0x3F000000, 0))
    v.append(("FMUL", 0x00800000, 0x3F7FFFFF, 0))   # below 2^-126 after rounding
    v.append(("FMUL", 0x00FFFFFF, 0x3F000000, 0))   # rounds up to 2^-126
    v.append(("FMUL", 0x00800001, 0x3F7FFFFF, 0))
    v.append(("FADD", 0x00800001, 0x80800000, 0))   # difference 2^-149 flushes to +0
    v.append(("FADD", 0x80800001, 0x00800000, 0))
    v.append(("FFMA", 0x00800000, 0x00800000, 0x80000000))
    v.append(("FFMA", 0x1F800000, 0x1F800000, 0x00800000))

    # NaN propagation, inf - inf, 0 * inf
    nans = (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF)
    for n in nans:
        v.append(("FADD", n, ONE, 0))
        v.append(("FADD", ONE, n, 0))
        v.append(("FMUL", n, POS_INF, 0))
        v.append(("FFMA", ONE, ONE, n))
        v.append(("FFMA", n, 0, POS_INF))
        v.append(("F2I", n, 0, 0))
        for name in ("FMIN", "FMAX", "FSETLT", "FSETEQ", "FSETLE"):
            v.append((name, n, 0xC0000000, 0))
            v.append((name, 0x80000000, n, 0))
            v.append((name, n, n ^ 0x80000000, 0))
    v.append(("FADD", POS_INF, NEG_INF, 0))
    v.append(("FADD", NEG_INF, NEG_INF, 0))
    v.append(("FMUL", POS_INF, 0x80000000, 0))
    v.append(("FMUL", 0x00000001, NEG_INF, 0))
    v.append(("FFMA", POS_INF, 0, ONE))
    v.append(("FFMA", POS_INF, ONE, NEG_INF))
    v.append(("FFMA", NEG_INF, NEG_INF, POS_INF))
    v.append(("FFMA", ONE, ONE, NEG_INF))
    v.append(("FFMA", 0x7F7FFFFF, 0x7F7FFFFF, NEG_INF))

    # minimum and maximum with -0 and +0
    for a in (0x00000000, 0x80000000, 0x00000003, 0x80000003):
        for b in (0x00000000, 0x80000000, 0x3F800000, 0xBF800000):
            for name in ("FMIN", "FMAX", "FSETLT", "FSETEQ", "FSETLE"):
                v.append((name, a, b, 0))
                v.append((name, b, a, 0))
    for a, b in ((POS_INF, NEG_INF), (0x7F7FFFFF, POS_INF), (0xFF7FFFFF, NEG_INF),
                 (0x3F800000, 0x3F800001), (0xBF800000, 0xBF800001)):
        for name in ("FMIN", "FMAX", "FSETLT", "FSETEQ", "FSETLE"):
            v.append((name, a, b, 0))
            v.append((name, b, a, 0))

    # F2I saturation, truncation and NaN
    for a in (0x4EFFFFFF, 0x4F000000, 0xCF000000, 0xCF000001, 0x7F7FFFFF, 0xFF7FFFFF,
              POS_INF, NEG_INF, 0x3F7FFFFF, 0xBF7FFFFF, 0x3FC00000, 0xBFC00000, 0x00000001,
              0x80000000, 0x4B7FFFFF, 0xCB7FFFFF, 0x3F800000, 0xBF800000, 0x4E800001):
        v.append(("F2I", a, 0, 0))

    # I2F of large integers
    for a in (0x80000000, 0x80000001, 0x7FFFFFFF, 0x7FFFFF80, 0x7FFFFF7F, 0x7FFFFFC0, 0x7FFFFFBF,
              0x00FFFFFF, 0x01000000, 0x01000002, 0xFFFFFFFF, 0, 1, 0x7FFFFEC0, 0x80000080):
        v.append(("I2F", a, 0, 0))

    # exact cancellation
    v.append(("FADD", 0x40490FDB, 0xC0490FDB, 0))
    v.append(("FFMA", 0x40490FDB, ONE, 0xC0490FDB))
    v.append(("FFMA", 0x3F800001, 0x3F800001, 0xBF800002))   # leaves 2^-46
    v.append(("FFMA", 0x3F800001, 0x3F7FFFFF, 0xBF800000))   # leaves -2^-46

    # addend far above and far below the product
    v.append(("FFMA", 0x3F800001, 0x3F800001, 0x5F800000))
    v.append(("FFMA", 0x3F800001, 0x3F800001, 0xDF800000))
    v.append(("FFMA", 0x5F800000, 0x5F800000, 0x3F800001))
    v.append(("FFMA", 0x5F800000, 0x5F800000, 0xBF800001))
    v.append(("FFMA", 0x4B800000, 0x4B800000, 0xBF800000))

    return v


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=24000, help="random vectors")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = directed_vectors()
    vectors += [random_vector(rng) for _ in range(args.count)]

    lines = []
    for name, a, b, c in vectors:
        data, flag, check = model(name, a, b, c)
        lines.append(f"{OPS[name]:02x}{a:08x}{b:08x}{c:08x}{data:08x}{check | flag:02x}")
    for name, code in UNCHECKED_OPS.items():
        lines.append(f"{code:02x}{rng.getrandbits(96):024x}{0:08x}{0:02x}")

    with open(args.output, "w") as out:
        out.write("// Generated by tests/unit/fma/gen_vectors.py; do not edit.\n")
        out.write(f"{len(lines):036x}\n")
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
