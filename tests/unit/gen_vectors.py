#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py
# Directed and random vectors for the unit benches
# -----------------------------------------------------------------------------
import argparse
import os
import random

import fp_golden as golden

MASK32 = golden.MASK32
MASK40 = golden.MASK40


# -----------------------------------------------------------------------------
# Operand sources
# -----------------------------------------------------------------------------
SPECIALS = [
    0x00000000, 0x80000000,              # zeros
    0x00000001, 0x807FFFFF, 0x00400000,  # subnormals
    0x00800000, 0x80800000, 0x00800001,  # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,  # largest normals
    0x7F800000, 0xFF800000,              # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001,  # NaNs
    0x7FBFFFFF, 0xFFFFFFFF,
    0x3F800000, 0xBF800000, 0x3F7FFFFF,  # around one
    0x3F800001, 0x40000000, 0x3FFFFFFF,
]


def make(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def sparse_fraction(rng):
    bits = rng.randint(0, 12)
    if rng.random() < 0.5:
        return rng.getrandbits(bits) << (23 - bits) if bits else 0
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randrange(23)
    return fraction


def operand(rng, exponent=None):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(SPECIALS)
    if choice < 0.10:
        return make(rng.getrandbits(1), 0, rng.getrandbits(23))
    if exponent is None:
        exponent = rng.randint(1, 254)
    exponent = min(max(exponent, 1), 254)
    if choice < 0.35:
        return make(rng.getrandbits(1), exponent, sparse_fraction(rng))
    if choice < 0.45:
        return make(rng.getrandbits(1), exponent, rng.choice([0, 0x7FFFFF, 0x400000, 0x3FFFFF, 1]))
    return make(rng.getrandbits(1), exponent, rng.getrandbits(23))


def uniform(rng):
    return rng.getrandbits(32)


def random_upper(rng, value):
    """FP32 operands read only bits 31:0, so the upper bits may hold anything."""
    return value | (rng.getrandbits(8) << 32) if rng.random() < 0.1 else value


# -----------------------------------------------------------------------------
# Adder vectors
# -----------------------------------------------------------------------------
def adder_pair(rng):
    style = rng.randrange(8)
    if style == 0:
        return uniform(rng), uniform(rng)
    if style == 1:
        a = operand(rng)
        exponent = (a >> 23) & 0xFF
        return a, operand(rng, exponent + rng.randint(-3, 3))
    if style == 2:
        a = operand(rng)
        exponent = (a >> 23) & 0xFF
        return a, operand(rng, exponent - rng.randint(20, 30))
    if style == 3:
        a = operand(rng)
        exponent = (a >> 23) & 0xFF
        # exact halfway and near-halfway small operands
        return a, make(rng.getrandbits(1), exponent - rng.choice([24, 25, 26]), rng.choice([0, 1, 0x7FFFFF]))
    if style == 4:
        a = operand(rng, rng.randint(250, 254))
        return a, operand(rng, rng.randint(250, 254))
    if style == 5:
        a = operand(rng, rng.randint(1, 4))
        return a, operand(rng, rng.randint(1, 4))
    if style == 6:
        a = operand(rng)
        return a, a ^ (rng.getrandbits(1) << 31)
    return operand(rng), operand(rng)


def adder_directed():
    pairs = []
    for a in SPECIALS:
        for b in SPECIALS:
            pairs.append((a, b))
    return pairs


# -----------------------------------------------------------------------------
# Multiplier vectors
# -----------------------------------------------------------------------------
def product_pair(rng):
    style = rng.randrange(6)
    if style == 0:
        return uniform(rng), uniform(rng)
    if style == 1:
        # exponent sums near overflow and underflow
        target = rng.choice([rng.randint(120, 135), rng.randint(375, 385)])
        first = rng.randint(1, 254)
        return operand(rng, first), operand(rng, target - first)
    if style == 2:
        return make(rng.getrandbits(1), rng.randint(1, 254), sparse_fraction(rng)), \
            make(rng.getrandbits(1), rng.randint(1, 254), sparse_fraction(rng))
    return operand(rng), operand(rng)


def divisor(rng):
    style = rng.randrange(6)
    if style == 0:
        return rng.choice(SPECIALS)
    if style == 1:
        # segment boundaries of the seed table
        return make(rng.getrandbits(1), rng.randint(1, 254), (rng.randrange(128) << 16) | rng.choice([0, 0xFFFF, 0x3F, 0x40]))
    if style == 2:
        return make(rng.getrandbits(1), rng.choice([1, 2, 253, 254]), rng.getrandbits(23))
    return operand(rng)


def multiplier_vector(rng):
    mode = rng.randrange(4)
    if mode == golden.MODE_MUL:
        a, b = product_pair(rng)
        a = random_upper(rng, a)
        b = random_upper(rng, b)
    elif mode == golden.MODE_DIVT:
        a = rng.getrandbits(40)
        b = random_upper(rng, divisor(rng))
    elif mode == golden.MODE_DIVY:
        b = random_upper(rng, divisor(rng))
        a = golden.divt(b) if rng.random() < 0.5 else rng.getrandbits(40)
        if rng.random() < 0.1:
            a = rng.choice([0, MASK40, 1 << 39, (1 << 39) - 1, 0x7FF, 0x800])
    else:
        a = random_upper(rng, operand(rng))
        if rng.random() < 0.5:
            b = rng.getrandbits(40)
            if rng.random() < 0.3:
                b &= ~(3 << 38)
            if rng.random() < 0.2:
                b = (b & ~((1 << 29) - 1)) | (rng.getrandbits(rng.randint(0, 29)))
        else:
            d = divisor(rng)
            b = golden.divy(golden.divt(d), d)
    return mode, a, b, golden.fp_mul_mode(mode, a, b)


def multiplier_directed():
    vectors = []
    for a in SPECIALS:
        for b in SPECIALS:
            vectors.append((golden.MODE_MUL, a, b))
    for b in SPECIALS:
        vectors.append((golden.MODE_DIVT, 0, b))
        vectors.append((golden.MODE_DIVY, golden.divt(b), b))
        for a in SPECIALS:
            vectors.append((golden.MODE_DIVQ, a, golden.divy(golden.divt(b), b)))
    for y28 in [0, 1, 2, 3, (1 << 28) - 1, 1 << 28, (1 << 29) - 1, 1 << 27]:
        for y_exponent in [0, 1, 127, 254, 255]:
            y = (y_exponent << 29) | y28
            for a in [0x3F800000, 0x7F7FFFFF, 0x00800000, 0xBFFFFFFF]:
                vectors.append((golden.MODE_DIVQ, a, y))
    # every segment and offset of the seed, low fraction bits varied
    for fraction in range(1 << 17):
        vectors.append((golden.MODE_DIVT, 0, make(fraction & 1, 127, (fraction << 6) | (fraction * 37 & 0x3F))))
    for t in [0, MASK40, 1 << 39, (1 << 39) - 1, 0x7FF, 0x800, 0xFFFFFFF800]:
        for b in [0x3F800000, 0x3FFFFFFF, 0x7F7FFFFF, 0x00800000]:
            vectors.append((golden.MODE_DIVY, t, b))
    return [(m, a, b, golden.fp_mul_mode(m, a, b)) for m, a, b in vectors]


# -----------------------------------------------------------------------------
# Divide chains
# -----------------------------------------------------------------------------
def divide_pair(rng):
    style = rng.randrange(5)
    if style == 0:
        return uniform(rng), uniform(rng)
    if style == 1:
        a = operand(rng)
        return a, operand(rng, ((a >> 23) & 0xFF) + rng.randint(-2, 2))
    return operand(rng), divisor(rng)


def divide_directed():
    pairs = [
        (0x7F000000, 0x7F000000),  # 2^127 / 2^127
        (0x00800000, 0x7F000000),  # 2^-126 / 2^127
        (0x7F000000, 0x00800000),  # 2^127 / 2^-126
        (0x7F7FFFFF, 0x00800000),
        (0x00800000, 0x7F7FFFFF),
        (0x3F800000, 0x3FFFFFFF),
        (0x7F7FFFFF, 0x3F7FFFFF),
        (0x00FFFFFF, 0x3F800001),
    ]
    for a in SPECIALS:
        for b in SPECIALS:
            pairs.append((a, b))
    return pairs


def divide_vector(a, b):
    t = golden.divt(b)
    y = golden.divy(t, b)
    return a, b, t, y, golden.divq(a, y)


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{path}: {len(lines)} vectors")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    lines = []
    for a, b in adder_directed():
        for subtract in (0, 1):
            lines.append(f"{subtract:01x}{a:08x}{b:08x}{golden.fp_add(a, b, subtract):08x}")
    for _ in range(arguments.count):
        a, b = adder_pair(rng)
        subtract = rng.getrandbits(1)
        lines.append(f"{subtract:01x}{a:08x}{b:08x}{golden.fp_add(a, b, subtract):08x}")
    write(os.path.join(arguments.out, "add.hex"), lines)

    lines = []
    vectors = multiplier_directed() + [multiplier_vector(rng) for _ in range(arguments.count)]
    for mode, a, b, expected in vectors:
        lines.append(f"{mode:01x}{a:010x}{b:010x}{expected:010x}")
    write(os.path.join(arguments.out, "mul.hex"), lines)

    lines = []
    pairs = divide_directed() + [divide_pair(rng) for _ in range(arguments.count)]
    while len(pairs) % 3:
        pairs.append((0x3F800000, 0x40400000))
    for a, b in pairs:
        a, b, t, y, q = divide_vector(a, b)
        lines.append(f"{a:08x}{b:08x}{t:010x}{y:010x}{q:08x}")
    write(os.path.join(arguments.out, "divide.hex"), lines)


if __name__ == "__main__":
    main()
