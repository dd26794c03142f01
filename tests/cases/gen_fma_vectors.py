#!/usr/bin/env python3
"""Writes fma_vectors.hex, the directed binary32 vectors of the testbench.

Each vector is five words: operation code, a, b, c and the expected result.
The result is computed with exact rational arithmetic and one rounding to
nearest even, independently of the SystemVerilog reference model. FMUL, FADD
and FSUB results are also compared with NumPy's binary32 arithmetic.

Besides the special values, the near ties put a guard bit of one and a single
sticky bit close below it at every normalization distance, so that the sticky
bit alone decides the rounding.
"""

from fractions import Fraction
import random
import struct
import sys

import numpy as np

QNAN = 0x7FC00000
OPS = {"FMA": 0x20, "FMS": 0x21, "FNMA": 0x22, "FNMS": 0x23, "FMUL": 0x24, "FADD": 0x25, "FSUB": 0x26}


def fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    return fields(x)[1] == 0xFF and fields(x)[2] != 0


def is_inf(x):
    return fields(x)[1] == 0xFF and fields(x)[2] == 0


def value(x):
    s, e, f = fields(x)
    v = Fraction(f, 1 << 23) * Fraction(2) ** -126 if e == 0 else Fraction((1 << 23) | f, 1 << 23) * Fraction(2) ** (e - 127)
    return -v if s else v


def round_binary32(v, sign_if_zero):
    """Rounds an exact rational to binary32, nearest even."""
    if v == 0:
        return sign_if_zero << 31
    sign = 1 if v < 0 else 0
    m = abs(v)
    exponent = m.numerator.bit_length() - m.denominator.bit_length()
    while Fraction(2) ** exponent > m:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= m:
        exponent += 1
    ulp_exponent = max(exponent - 23, -149)
    scaled = m / Fraction(2) ** ulp_exponent
    q = scaled.numerator // scaled.denominator
    r = scaled - q
    if r > Fraction(1, 2) or (r == Fraction(1, 2) and q % 2 == 1):
        q += 1
    if q == 1 << 24:
        q >>= 1
        ulp_exponent += 1
    if q >= 1 << 23:
        biased = ulp_exponent + 23 + 127
        if biased >= 255:
            return (sign << 31) | 0x7F800000
        return (sign << 31) | (biased << 23) | (q - (1 << 23))
    return (sign << 31) | q


def fused(a, b, c, negate_product, negate_addend):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    sp = fields(a)[0] ^ fields(b)[0] ^ negate_product
    sc = fields(c)[0] ^ negate_addend
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0
    if (is_inf(a) and b_zero) or (is_inf(b) and a_zero):
        return QNAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and sc != sp:
            return QNAN
        return (sp << 31) | 0x7F800000
    if is_inf(c):
        return (sc << 31) | 0x7F800000
    product = abs(value(a) * value(b)) * (-1 if sp else 1)
    addend = abs(value(c)) * (-1 if sc else 1)
    total = product + addend
    if total == 0:
        both_zero = product == 0 and addend == 0
        return ((sp & sc) if both_zero else 0) << 31
    return round_binary32(total, 0)


def compute(op, a, b, c):
    if op == "FMA":
        return fused(a, b, c, 0, 0)
    if op == "FMS":
        return fused(a, b, c, 0, 1)
    if op == "FNMA":
        return fused(a, b, c, 1, 0)
    if op == "FNMS":
        return fused(a, b, c, 1, 1)
    if op == "FMUL":
        return fused(a, b, 0x80000000, 0, 0)
    if op == "FADD":
        return fused(a, 0x3F800000, b, 0, 0)
    return fused(a, 0x3F800000, b, 0, 1)


def f32(x):
    return np.frombuffer(struct.pack("<I", x), dtype=np.float32)[0]


def bits(v):
    return struct.unpack("<I", np.float32(v).tobytes())[0]


def numpy_result(op, a, b):
    with np.errstate(all="ignore"):
        if op == "FMUL":
            r = f32(a) * f32(b)
        elif op == "FADD":
            r = f32(a) + f32(b)
        else:
            r = f32(a) - f32(b)
    return QNAN if np.isnan(r) else bits(r)


ONE = 0x3F800000
MAXF = 0x7F7FFFFF
MINN = 0x00800000
MINS = 0x00000001
INF = 0x7F800000


def neg(x):
    return x ^ 0x80000000


def directed():
    zeros = [0x00000000, 0x80000000]
    infs = [INF, neg(INF)]
    nans = [0x7FC00000, 0x7F800001, 0xFFC12345, 0x7FBFFFFF]
    subs = [MINS, 0x00000002, 0x007FFFFF, 0x00400000, neg(MINS), neg(0x007FFFFF)]
    normals = [ONE, neg(ONE), 0x40000000, 0x3F000000, MAXF, neg(MAXF), MINN, neg(MINN), 0x3FFFFFFF, 0x3F800001]
    v = []
    for op in OPS:
        # signs of zero
        for a in zeros + [ONE, neg(ONE)]:
            for b in zeros:
                for c in zeros:
                    v.append((op, a, b, c))
        # infinities, invalid products and opposite infinities
        for a in infs + [ONE, 0]:
            for b in infs + [0, neg(ONE)]:
                for c in infs + [ONE]:
                    v.append((op, a, b, c))
        # NaNs in every position
        for n in nans:
            v += [(op, n, ONE, ONE), (op, ONE, n, ONE), (op, ONE, ONE, n), (op, INF, 0, n), (op, n, INF, neg(INF))]
        # subnormal inputs and outputs
        for s in subs:
            v += [(op, s, ONE, 0), (op, s, 0x3F000000, 0), (op, s, 0x40000000, s), (op, ONE, s, neg(s)),
                  (op, s, s, 0), (op, MINN, 0x3F000000, s), (op, 0x00800001, 0x3F7FFFFF, 0)]
        # ties to even
        v += [(op, ONE, ONE, 0x33800000), (op, 0x3F800001, ONE, 0x33800000), (op, ONE, ONE, neg(0x33000000)),
              (op, 0x3F800003, ONE, 0x33800000), (op, 0x4B000001, ONE, 0x3F000000), (op, 0x4B000000, ONE, 0x3F000000),
              (op, 0x3FC00000, 0x3FC00001, 0), (op, 0x00000003, 0x3F000000, 0), (op, 0x00000001, 0x3F000000, 0)]
        # cancellation
        v += [(op, 0x3F800001, 0x3F800001, neg(0x3F800002)), (op, 0x3FAAAAAB, 0x40400000, neg(0x40800000)),
              (op, ONE, ONE, neg(ONE)), (op, 0x3F7FFFFF, 0x3F800001, neg(ONE)), (op, 0x4B7FFFFF, 0x4B7FFFFF, neg(0x577FFFFE))]
        # overflow and rounding into infinity
        v += [(op, MAXF, 0x40000000, 0), (op, MAXF, ONE, 0x73800000), (op, MAXF, ONE, 0x73000000),
              (op, MAXF, neg(0x40000000), 0), (op, 0x5F800000, 0x5F800000, 0), (op, MAXF, MAXF, neg(INF))]
        # underflow
        v += [(op, 0x1F800000, 0x1F800000, 0), (op, 0x20000000, 0x1F800000, 0), (op, MINN, MINN, 0),
              (op, 0x00FFFFFF, 0x3F000000, 0), (op, MINN, 0x3F7FFFFF, 0), (op, MINN, 0x3F7FFFFF, MINS)]
        for a in normals:
            v.append((op, a, normals[(normals.index(a) + 3) % len(normals)], normals[(normals.index(a) + 5) % len(normals)]))
    # zero products of a zero and an arbitrary factor, with a zero addend of either sign
    rng = random.Random(1356)
    for op in OPS:
        for k in range(8):
            x = rng.getrandbits(32) & 0xBFFFFFFF if k % 2 else rng.getrandbits(32) & 0x807FFFFF
            if (x & 0x7FFFFFFF) == 0:
                x |= 1
            for z in range(4):
                zero = zeros[z % 2]
                addend = zeros[(z // 2 + k) % 2]
                v.append((op, zero, x, addend) if z < 2 else (op, x, zero, addend))
    rng = random.Random(20261224)
    for _ in range(300):
        op = rng.choice(list(OPS))
        v.append((op, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
    return v


def encode(sign, mantissa, exponent):
    """Packs sign * mantissa * 2**exponent, which must be an exact normal binary32."""
    while mantissa >= 1 << 24:
        assert mantissa & 1 == 0
        mantissa >>= 1
        exponent += 1
    while mantissa < 1 << 23:
        mantissa <<= 1
        exponent -= 1
    biased = exponent + 23 + 127
    assert 1 <= biased <= 254
    return (sign << 31) | (biased << 23) | (mantissa - (1 << 23))


def near_tie(rng, case, lead, distance):
    """Operands whose exact result has its lead at bit lead of the product's 48-bit field, an even
    significand, a guard bit of 1 and at most one further bit, distance places below the guard (none for 0).

    The addend case takes the guard and sticky bits from the product's low end under a larger addend; the
    cancelling case keeps the product's low bits and cancels its upper bits with the addend. Either way the
    sticky bit alone decides between the tie and rounding up.
    """
    low = lead - 23
    tail = (1 << (low - 1)) | ((1 << (low - 1 - distance)) if distance else 0)
    for _ in range(100000):
        high = rng.getrandbits(23) << 1 | 1 << 23
        target = high << low | tail
        if case == "addend":
            zeros = low - 1 - distance
            za = rng.randint(max(0, zeros - 23), min(23, zeros))
            zb = zeros - za
            # odd parts of the two significands, whose product ends in the guard and sticky pattern
            pattern = (1 << distance) | 1 if distance else 1
            width = distance + 1
            ma_odd = rng.getrandbits(23 - za) | 1 << (23 - za) | 1 if za < 23 else 1
            room = 23 - zb
            if room < distance:
                continue
            mb_odd = pattern * pow(ma_odd, -1, 1 << width) % (1 << width)
            if room >= width:
                mb_odd |= rng.getrandbits(room - width) << width | 1 << room
            if mb_odd >> room != 1:
                continue
            ma = ma_odd << za
            mb = mb_odd << zb
            product = ma * mb
            if product % (1 << low) != tail:
                continue
            addend = high - (product >> low)
            if addend <= 0:
                continue
            addend_exponent = low
            addend_sign = 0
        else:
            ma = rng.getrandbits(23) | 1 << 23 | 1
            mb = (target % (1 << 24)) * pow(ma, -1, 1 << 24) % (1 << 24)
            if mb < 1 << 23:
                continue
            product = ma * mb
            if product < target:
                continue
            addend = (product - target) >> 24
            addend_exponent = 24
            addend_sign = 1
            if addend == 0:
                continue
        assert product + (-addend if addend_sign else addend) * (1 << addend_exponent) == target
        scale = rng.randint(-40, 40)
        ea = rng.randint(-20, 20)
        eb = scale - ea
        op = rng.choice(["FMA", "FMS", "FNMA", "FNMS"])
        negate_product = op in ("FNMA", "FNMS")
        negate_addend = op in ("FMS", "FNMS")
        sign = rng.getrandbits(1)
        sa = rng.getrandbits(1)
        sb = sign ^ negate_product ^ sa
        sc = sign ^ negate_addend ^ addend_sign
        a = encode(sa, ma, ea - 23)
        b = encode(sb, mb, eb - 23)
        c = encode(sc, addend, addend_exponent + scale - 46)
        # rounded up by the sticky bit, else the tie goes to the even significand
        assert compute(op, a, b, c) == encode(sign, high + (1 if distance else 0), low + scale - 46)
        return op, a, b, c
    raise SystemExit(f"no near tie for {case} {lead} {distance}")


def near_ties():
    rng = random.Random(1475)
    v = []
    for distance in range(0, 7):
        for lead in range(48, 71):
            v.append(near_tie(rng, "addend", lead, distance))
        for lead in range(max(distance + 25, 26), 47):
            v.append(near_tie(rng, "cancel", lead, distance))
    return v


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/fma_vectors.hex"
    lines = ["// generated by tests/cases/gen_fma_vectors.py: operation, a, b, c and expected result on each line"]
    checked = 0
    for op, a, b, c in directed() + near_ties():
        r = compute(op, a, b, c)
        if op in ("FMUL", "FADD", "FSUB"):
            n = numpy_result(op, a, b)
            if n != r:
                raise SystemExit(f"{op} {a:08x} {b:08x}: exact {r:08x}, numpy {n:08x}")
            checked += 1
        lines.append(f"{OPS[op]:08x} {a:08x} {b:08x} {c:08x} {r:08x}")
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} vectors, {checked} also checked against numpy")


if __name__ == "__main__":
    main()
