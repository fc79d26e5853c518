#!/usr/bin/env python3
"""Write the FMA and reciprocal unit-test vectors from the reference model."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402

OUT_DIR = os.path.join(ROOT, "tests", "cases", "fpu")
SIGN = 0x80000000

SPECIALS = [
    0x00000000, 0x80000000,  # zeros
    0x00000001, 0x807FFFFF,  # subnormals
    0x00800000, 0x80800000,  # smallest normals
    0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000,  # one
    0x3F800001, 0x3F7FFFFF,
    0x40000000, 0xC0400000,
    0x3F000000, 0x1F800000,
    0x5F800000, 0x7F7FFFFF,  # largest
    0xFF7FFFFF, 0x7F000000,
    0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0xFFC00001,  # NaNs
    0x7F800001, 0x7FFFFFFF,
]


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def sparse_fraction(rng):
    # few set bits, so that products are exact or land on ties
    fraction = 0
    for _ in range(rng.randint(0, 4)):
        fraction |= 1 << rng.randint(0, 22)
    return fraction


def fma_cases(rng):
    cases = []

    # special values, all triples
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS[::2]:
                cases.append((a, b, c))

    # products near the flush threshold, with and without small addends
    for _ in range(3000):
        exponent_a = rng.randint(1, 253)
        exponent_b = 127 - 126 + 127 - exponent_a + rng.randint(-2, 1)
        exponent_b = min(max(exponent_b, 1), 254)
        a = random_normal(rng, exponent_a, exponent_a)
        b = random_normal(rng, exponent_b, exponent_b)
        pick = rng.random()
        if pick < 0.3:
            c = rng.choice([0, SIGN, 0x00000010, 0x80400000])
        elif pick < 0.7:
            c = random_normal(rng, 1, 3)
        else:
            c = fp32.neg(fp32.mul(a, b)) ^ rng.choice([0, 1, 2, SIGN])
        cases.append((a, b, c))

    # results just around 2^-126
    for _ in range(2000):
        a = random_normal(rng, 60, 70)
        b = word(rng.getrandbits(1), 0, 0) | ((127 - 126 + 127 - ((a >> 23) & 0xFF)) << 23) | rng.getrandbits(23)
        target = word(rng.getrandbits(1), rng.randint(1, 2), rng.getrandbits(23))
        c = fp32.fma(fp32.neg(a), b, target)
        cases.append((a, b, c))

    # exact and near cancellation
    for _ in range(3000):
        a = word(rng.getrandbits(1), rng.randint(20, 234), sparse_fraction(rng))
        b = word(rng.getrandbits(1), rng.randint(20, 234), rng.getrandbits(23) if rng.random() < 0.5 else sparse_fraction(rng))
        product = fp32.mul(a, b)
        c = fp32.neg(product)
        if rng.random() < 0.5:
            c = (c + rng.choice([-2, -1, 1, 2])) & 0xFFFFFFFF
        cases.append((a, b, c))

    # rounding ties and near ties
    for _ in range(3000):
        a = word(rng.getrandbits(1), rng.randint(64, 190), sparse_fraction(rng) | 1)
        b = word(rng.getrandbits(1), rng.randint(64, 190), sparse_fraction(rng) | (1 << rng.randint(0, 22)))
        pick = rng.random()
        if pick < 0.4:
            c = rng.choice([0, SIGN])
        elif pick < 0.8:
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-30, 2)
            exponent = min(max(exponent, 1), 254)
            c = word(rng.getrandbits(1), exponent, sparse_fraction(rng))
        else:
            c = random_normal(rng)
        cases.append((a, b, c))

    # overflow
    for _ in range(1500):
        a = random_normal(rng, 190, 254)
        b = random_normal(rng, 254 - ((a >> 23) & 0xFF) + 127 - 3, 254 - ((a >> 23) & 0xFF) + 127 + 2)
        c = rng.choice([0, SIGN, random_normal(rng, 240, 254), fp32.neg(random_normal(rng, 250, 254))])
        cases.append((a, b, c))

    # exponent differences across every alignment shift, and well beyond
    for _ in range(6000):
        a = random_normal(rng, 40, 214)
        b = random_normal(rng, 40, 214)
        shift = rng.randint(-8, 110)
        exponent_c = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 101 - shift
        if not 1 <= exponent_c <= 254:
            continue
        fraction = rng.choice([0, 0x7FFFFF, 1, rng.getrandbits(23), rng.getrandbits(23)])
        cases.append((a, b, word(rng.getrandbits(1), exponent_c, fraction)))

    # random: close exponents, then any patterns
    for _ in range(12000):
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        exponent_c = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-26, 26)
        exponent_c = min(max(exponent_c, 1), 254)
        cases.append((a, b, word(rng.getrandbits(1), exponent_c, rng.getrandbits(23))))
    for _ in range(8000):
        cases.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))

    return [(a, b, c, fp32.fma(a, b, c)) for a, b, c in cases]


def rcp_cases(rng):
    cases = list(SPECIALS)

    # every 256th significand, both signs
    for index in range(1 << 15):
        cases.append(word(index & 1, 127, index << 8))

    # every exponent with edge significands
    for exponent in range(256):
        for fraction in (0, 1, 0x7FFFFF, 0x400000, 0x2AAAAA, rng.getrandbits(23)):
            cases.append(word(rng.getrandbits(1), exponent, fraction))

    # flush boundary near 2^126
    for fraction in range(0, 64):
        cases.append(word(0, 253, 0x7FFFFF - fraction))
        cases.append(word(1, 253, fraction))

    # random
    for _ in range(8000):
        cases.append(random_normal(rng))
    for _ in range(2000):
        cases.append(rng.getrandbits(32))

    return [(a, fp32.rcp(a)) for a in cases]


def write(path, header, rows):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        handle.write("// generated by tests/unit/gen_fpu_vectors.py from model/fp32.py, do not edit\n")
        handle.write(f"{len(rows):08x}\n")
        for row in rows:
            handle.write(" ".join(f"{value:08x}" for value in row) + "\n")


def main():
    out_dir = sys.argv[1] if len(sys.argv) > 1 else OUT_DIR
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(20240611)
    fma_rows = fma_cases(rng)
    rcp_rows = rcp_cases(rng)
    write(os.path.join(out_dir, "fma.hex"), "fma vectors: a b c result", fma_rows)
    write(os.path.join(out_dir, "rcp.hex"), "reciprocal vectors: a result", rcp_rows)
    print(f"fma {len(fma_rows)} vectors, rcp {len(rcp_rows)} vectors")


if __name__ == "__main__":
    main()
