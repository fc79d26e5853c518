"""Binary32 arithmetic of the solver: fused multiply-add and reciprocal, exact on integer bit patterns."""

import struct

SIGN = 0x80000000
QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_ZERO = 0x80000000
ONE = 0x3F800000


def _fields(a):
    return a >> 31, (a >> 23) & 0xFF, a & 0x7FFFFF


def is_nan(a):
    sign, exponent, fraction = _fields(a)
    return exponent == 0xFF and fraction != 0


def is_inf(a):
    sign, exponent, fraction = _fields(a)
    return exponent == 0xFF and fraction == 0


def is_zero(a):
    # subnormals read as zero
    return (a >> 23) & 0xFF == 0


def is_nonfinite(a):
    return (a >> 23) & 0xFF == 0xFF


def is_bad_pivot(a):
    exponent = (a >> 23) & 0xFF
    return exponent == 0 or exponent == 0xFF


def neg(a):
    return a ^ SIGN


def _significand(a):
    # value = significand * 2**exponent for a normal input
    sign, exponent, fraction = _fields(a)
    return sign, fraction | 0x800000, exponent - 150


def _round(sign, significand, exponent):
    """Round sign * significand * 2**exponent (significand > 0) to binary32.

    Rounds to 24 bits with unbounded exponent (nearest, ties to even), then
    flushes below 2**-126 to a signed zero and overflows to a signed infinity.
    """
    shift = significand.bit_length() - 24
    if shift > 0:
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
    else:
        kept = significand << -shift
    exponent += shift
    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (kept - 0x800000)


def fma(a, b, c):
    """round_RNE(a * b + c) with one rounding."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = (a ^ b) >> 31
    product_inf = is_inf(a) or is_inf(b)
    product_zero = is_zero(a) or is_zero(b)
    if product_inf and product_zero:
        return QNAN
    if product_inf:
        if is_inf(c) and c >> 31 != product_sign:
            return QNAN
        return (product_sign << 31) | POS_INF
    if is_inf(c):
        return c
    c_zero = is_zero(c)
    if product_zero and c_zero:
        if product_sign == c >> 31:
            return product_sign << 31
        return 0
    if product_zero:
        return c
    sign_a, significand_a, exponent_a = _significand(a)
    sign_b, significand_b, exponent_b = _significand(b)
    product = significand_a * significand_b
    product_exponent = exponent_a + exponent_b
    if c_zero:
        return _round(product_sign, product, product_exponent)
    sign_c, significand_c, exponent_c = _significand(c)
    low = min(product_exponent, exponent_c)
    total = (-product if product_sign else product) << (product_exponent - low)
    total += (-significand_c if sign_c else significand_c) << (exponent_c - low)
    if total == 0:
        return 0
    if total < 0:
        return _round(1, -total, low)
    return _round(0, total, low)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, c):
    return fma(a, ONE, c)


def rcp(a):
    """Correctly rounded 1/a."""
    if is_nan(a):
        return QNAN
    if is_inf(a):
        return a & SIGN
    if is_zero(a):
        return (a & SIGN) | POS_INF
    sign, significand, exponent = _significand(a)
    # 2**50 / significand has 27 or 28 bits, the sticky bit lies below the round bit
    quotient, remainder = divmod(1 << 50, significand)
    return _round(sign, (quotient << 1) | (remainder != 0), -exponent - 51)


def from_float(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a))[0]


def _self_test():
    import random
    from fractions import Fraction

    import numpy

    def value(a):
        sign, exponent, fraction = _fields(a)
        if exponent == 0:
            return Fraction(0)
        magnitude = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
        return -magnitude if sign else magnitude

    def np32(a):
        return numpy.frombuffer(struct.pack("<I", a), dtype=numpy.float32)[0]

    def bits(x):
        return struct.unpack("<I", numpy.float32(x).tobytes())[0]

    def normal_or_special(x):
        exponent = (x >> 23) & 0xFF
        return 0 < exponent

    def nearest_ok(result, exact):
        # result must be a nearest binary32 to exact, ties to even, unless flushed or overflowed
        exponent = (result >> 23) & 0xFF
        if exponent == 0 or exponent == 0xFF:
            return None
        ulp = Fraction(2) ** (exponent - 150)
        error = abs(value(result) - exact)
        if error > ulp / 2:
            return False
        if error == ulp / 2 and result & 1:
            return False
        return True

    generator = random.Random(1)

    def operand():
        pick = generator.random()
        if pick < 0.05:
            return generator.choice([0, SIGN, POS_INF, POS_INF | SIGN, QNAN, 1, ONE])
        exponent = generator.randint(1, 254) if pick < 0.4 else generator.randint(100, 154)
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)

    failures = 0
    checked = 0
    with numpy.errstate(all="ignore"):
        for _ in range(20000):
            a = operand()
            b = operand()
            c = operand()

            # product and sum agree with numpy where no subnormal is involved
            for got, want in ((mul(a, b), bits(np32(a) * np32(b))), (add(a, c), bits(np32(a) + np32(c)))):
                operands_normal = True
                if not normal_or_special(want) and want & 0x7FFFFFFF:
                    operands_normal = False
                if want & 0x7FFFFFFF == 0x00800000:
                    operands_normal = False
                if (a >> 23) & 0xFF == 0 or (b >> 23) & 0xFF == 0 or (c >> 23) & 0xFF == 0:
                    operands_normal = False
                if not operands_normal:
                    continue
                if is_nan(want):
                    want = QNAN
                checked += 1
                if got != want:
                    failures += 1
                    if failures < 10:
                        print(f"mismatch a={a:08x} b={b:08x} c={c:08x} got={got:08x} want={want:08x}")

            # reciprocal against numpy division
            if 0 < (a >> 23) & 0xFF < 0xFF:
                want = bits(numpy.float32(1.0) / np32(a))
                if normal_or_special(want):
                    checked += 1
                    if rcp(a) != want:
                        failures += 1
                        if failures < 10:
                            print(f"rcp mismatch a={a:08x} got={rcp(a):08x} want={want:08x}")

            # fma against the exact rational value
            if all(0 < (x >> 23) & 0xFF < 0xFF for x in (a, b, c)):
                exact = value(a) * value(b) + value(c)
                result = fma(a, b, c)
                verdict = nearest_ok(result, exact)
                if verdict is not None:
                    checked += 1
                    if not verdict:
                        failures += 1
                        if failures < 10:
                            print(f"fma mismatch a={a:08x} b={b:08x} c={c:08x} got={result:08x}")

    # fixed special cases
    cases = [
        (fma(POS_INF, 0, ONE), QNAN),
        (fma(POS_INF, ONE, POS_INF | SIGN), QNAN),
        (fma(0, ONE, SIGN), 0),
        (fma(SIGN, ONE, SIGN), SIGN),
        (mul(SIGN, ONE), SIGN),
        (mul(0, ONE), 0),
        (fma(ONE, ONE, ONE | SIGN), 0),
        (fma(0x00400000, ONE, SIGN), 0),
        (fma(0x80400000, ONE, SIGN), SIGN),
        (mul(0x3F7FFFFF, 0x00800000), 0),
        (mul(0x00800000, 0x3F000000), 0),
        (mul(0x00800000 | SIGN, 0x3F000000), SIGN),
        (mul(0x3F7FFFFF, 0x00800001), 0x00800000),
        (mul(0x7F000000, 0x40000000), POS_INF),
        (rcp(0), POS_INF),
        (rcp(SIGN | 1), POS_INF | SIGN),
        (rcp(POS_INF | SIGN), SIGN),
        (rcp(0x7E800000), 0x00800000),
        (rcp(0x7E800001), 0),
        (rcp(0x7E7FFFFF), 0x00800001),
        (rcp(0x7F000000), 0),
        (rcp(0x7F400000), 0),
        (rcp(0x40400000), from_float(1.0 / 3.0)),
        (fma(QNAN | SIGN, 0, 0), QNAN),
    ]
    for index, (got, want) in enumerate(cases):
        checked += 1
        if got != want:
            failures += 1
            print(f"special case {index}: got {got:08x} want {want:08x}")

    print(f"{checked - failures} passed, {failures} failed")
    return failures == 0


if __name__ == "__main__":
    import sys

    sys.exit(0 if _self_test() else 1)
