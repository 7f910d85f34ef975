# -----------------------------------------------------------------------------
# test_model.py
# Self-checks of the reference model
# -----------------------------------------------------------------------------

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wme_model as model


# -----------------------------------------------------------------------------
# Independent FP32 reference
# -----------------------------------------------------------------------------

NAN = "nan"
POSITIVE_INFINITY = "+inf"
NEGATIVE_INFINITY = "-inf"


def reference_decode(bits):
    """An FP32 pattern as a Fraction, or a marker for infinity and NaN.

    Zeros are returned as (Fraction(0), sign) so that the sign survives.
    """
    exponent_field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    negative = bits >> 31
    if exponent_field == 255:
        if fraction:
            return NAN, negative
        return (NEGATIVE_INFINITY if negative else POSITIVE_INFINITY), negative
    if exponent_field == 0:
        return Fraction(0), negative
    value = Fraction(8388608 + fraction, 8388608) * Fraction(2) ** (exponent_field - 127)
    return (-value if negative else value), negative


def reference_round(value, zero_sign):
    """Round a Fraction to FP32 by round to nearest even, then flush and overflow."""
    if value == 0:
        return zero_sign << 31
    negative = 1 if value < 0 else 0
    magnitude = abs(value)

    exponent = 0
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 2 ** 24:
        whole = 2 ** 23
        exponent += 1

    if exponent > 127:
        return (negative << 31) | 0x7F800000
    if exponent < -126:
        return negative << 31
    return (negative << 31) | ((exponent + 127) << 23) | (whole - 2 ** 23)


def reference_add(a, b):
    value_a, sign_a = reference_decode(a)
    value_b, sign_b = reference_decode(b)
    if NAN in (value_a, value_b):
        return model.FP_QNAN
    infinities = {POSITIVE_INFINITY, NEGATIVE_INFINITY}
    if value_a in infinities and value_b in infinities:
        return model.FP_QNAN if value_a != value_b else (0xFF800000 if sign_a else 0x7F800000)
    if value_a in infinities:
        return 0xFF800000 if sign_a else 0x7F800000
    if value_b in infinities:
        return 0xFF800000 if sign_b else 0x7F800000
    total = value_a + value_b
    if total == 0:
        both_zero = value_a == 0 and value_b == 0
        return (sign_a & sign_b) << 31 if both_zero else 0
    return reference_round(total, 0)


def reference_multiply(a, b):
    value_a, sign_a = reference_decode(a)
    value_b, sign_b = reference_decode(b)
    if NAN in (value_a, value_b):
        return model.FP_QNAN
    sign = sign_a ^ sign_b
    infinities = {POSITIVE_INFINITY, NEGATIVE_INFINITY}
    if value_a in infinities or value_b in infinities:
        if value_a == 0 or value_b == 0:
            return model.FP_QNAN
        return (sign << 31) | 0x7F800000
    return reference_round(value_a * value_b, sign)


def random_operand(rng, near=None):
    """Random FP32 pattern, weighted toward the cases that matter."""
    choice = rng.random()
    if choice < 0.04:
        return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF,
                           0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF])
    sign = rng.getrandbits(1)
    if near is not None and choice < 0.6:
        exponent = max(0, min(254, ((near >> 23) & 0xFF) + rng.randint(-26, 26)))
    elif choice < 0.7:
        exponent = rng.choice([1, 2, 3, 125, 126, 127, 128, 252, 253, 254])
    else:
        exponent = rng.randint(0, 254)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.2:
        fraction &= ~((1 << rng.randint(1, 23)) - 1)
    return (sign << 31) | (exponent << 23) | fraction


DIRECTED_PAIRS = [
    (0x00000000, 0x80000000),
    (0x80000000, 0x80000000),
    (0x3F800000, 0xBF800000),
    (0x7F800000, 0xFF800000),
    (0x7F800000, 0x7F800000),
    (0x7F800000, 0x00000000),
    (0x7F7FFFFF, 0x7F7FFFFF),
    (0x7F7FFFFF, 0x73000000),
    (0x7F7FFFFF, 0x72FFFFFF),
    (0x00800000, 0x80800001),
    (0x00800001, 0x80800000),
    (0x00FFFFFF, 0x80800000),
    (0x3F800000, 0x33800000),
    (0x3F800001, 0x33800000),
    (0x3F800000, 0x33800001),
    (0x4B7FFFFF, 0x3F000000),
    (0x4B7FFFFE, 0x3F000000),
    (0x1F800000, 0x1F800000),
    (0x1FFFFFFF, 0x1FFFFFFF),
    (0x20000000, 0x1F7FFFFF),
    (0x5F800000, 0x5F800000),
    (0x5F7FFFFF, 0x60000000),
    (0x007FFFFF, 0x3F800000),
    (0x7FC00000, 0x3F800000),
    (0xFF800001, 0x00000000),
]


# -----------------------------------------------------------------------------
# Adder and multiplier
# -----------------------------------------------------------------------------

def check_operation(operation, reference, pairs):
    misses = []
    for a, b in pairs:
        got = operation(a, b)
        expected = reference(a, b)
        if got != expected:
            misses.append(f"{a:08X} {b:08X}: model {got:08X}, exact {expected:08X}")
    assert not misses, f"{len(misses)} misses, first: " + "; ".join(misses[:5])


def random_pairs(seed, count):
    rng = random.Random(seed)
    pairs = []
    for _ in range(count):
        a = random_operand(rng)
        pairs.append((a, random_operand(rng, near=a)))
    return pairs


def test_add_directed():
    pairs = DIRECTED_PAIRS + [(b, a) for a, b in DIRECTED_PAIRS]
    check_operation(model.fp_add, reference_add, pairs)


def test_add_random():
    check_operation(model.fp_add, reference_add, random_pairs(11, 30000))


def test_sub_random():
    pairs = random_pairs(12, 10000)

    def reference_subtract(a, b):
        return reference_add(a, b ^ 0x80000000)

    check_operation(model.fp_sub, reference_subtract, pairs)


def test_mul_directed():
    pairs = DIRECTED_PAIRS + [(b, a) for a, b in DIRECTED_PAIRS]
    pairs += [(0x3F800000, 0x00800000), (0x3F7FFFFF, 0x00800000), (0x3F7FFFFF, 0x00800001),
              (0x3F000000, 0x00800000), (0x5F800000, 0x60000000), (0x5F7FFFFF, 0x5FFFFFFF),
              (0x7F800000, 0x80000000), (0xC0000000, 0x7F7FFFFF)]
    check_operation(model.fp_mul, reference_multiply, pairs)


def test_mul_random():
    rng = random.Random(13)
    pairs = []
    for _ in range(30000):
        a = random_operand(rng)
        b = random_operand(rng)
        # Keep most products inside or near the normal range
        if rng.random() < 0.7:
            exponent = max(1, min(254, 254 - ((a >> 23) & 0xFF) + rng.randint(-20, 20)))
            b = (b & 0x807FFFFF) | (exponent << 23)
        pairs.append((a, b))
    check_operation(model.fp_mul, reference_multiply, pairs)


def test_int16_conversion_exhaustive():
    for sample in range(-32768, 32768):
        assert model.int16_to_fp32(sample) == reference_round(Fraction(sample), 0), sample


# -----------------------------------------------------------------------------
# Divide
# -----------------------------------------------------------------------------

def quotient_error(a, b, q):
    """|q - a/b| in units in the last place of the exact quotient, as a Fraction."""
    exact = reference_decode(a)[0] / reference_decode(b)[0]
    got = reference_decode(q)[0]
    magnitude = abs(exact)
    exponent = 0
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    return abs(got - exact) / Fraction(2) ** (exponent - 23)


def quotient_error_fast(a, b, q):
    """Same as quotient_error for normal a, b and q, in integer arithmetic.

    Returns (numerator, denominator) of the error in ulp.
    """
    ma = (1 << 23) | (a & 0x7FFFFF)
    mb = (1 << 23) | (b & 0x7FFFFF)
    mq = (1 << 23) | (q & 0x7FFFFF)
    exponent_exact = ((a >> 23) & 0xFF) - ((b >> 23) & 0xFF) - (0 if ma >= mb else 1)
    shift = ((q >> 23) & 0xFF) - 127 - exponent_exact

    # Error * ulp^-1 * mb = |mq * mb * 2^shift - ma * 2^(23 + unbiased difference - exponent_exact)|
    scale_exact = 23 + (((a >> 23) & 0xFF) - ((b >> 23) & 0xFF)) - exponent_exact
    left = mq * mb
    right = ma << scale_exact
    if shift >= 0:
        left <<= shift
    else:
        right <<= -shift
        mb <<= -shift
    return abs(left - right), mb


def random_normal_pair(rng):
    while True:
        a = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        b = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        exponent = ((a >> 23) & 0xFF) - ((b >> 23) & 0xFF) - (0 if (a & 0x7FFFFF) >= (b & 0x7FFFFF) else 1)
        if -126 <= exponent <= 127:
            if exponent == 127 and (a & 0x7FFFFF) > (b & 0x7FFFFF):
                continue
            return a, b


DIVIDE_RANDOM_PAIRS = 200000


def test_divide_random_within_one_ulp():
    rng = random.Random(21)
    worst = (0, 1)
    worst_pair = None
    incorrectly_rounded = 0
    for _ in range(DIVIDE_RANDOM_PAIRS):
        a, b = random_normal_pair(rng)
        q = model.divide(a, b)
        assert model.fp32_exponent_field(q) not in (0, 255), f"{a:08X} / {b:08X} gave {q:08X}"
        assert model.fp32_sign(q) == model.fp32_sign(a) ^ model.fp32_sign(b)
        numerator, denominator = quotient_error_fast(a, b, q)
        if 2 * numerator > denominator:
            incorrectly_rounded += 1
        if numerator * worst[1] > worst[0] * denominator:
            worst = (numerator, denominator)
            worst_pair = (a, b, q)
    worst_ulp = Fraction(*worst)
    a, b, q = worst_pair
    print(f"divide: {DIVIDE_RANDOM_PAIRS} pairs, worst error {float(worst_ulp):.6f} ulp "
          f"({model.fp32_text(a)} / {model.fp32_text(b)} = {model.fp32_text(q)}), "
          f"{incorrectly_rounded} not correctly rounded")
    assert quotient_error(*worst_pair) == worst_ulp
    assert worst_ulp <= 1


def test_divide_seed_range():
    worst_t = 0
    worst_y28 = 0
    for index in range(128):
        for position in range(1024):
            for low in (0, 63):
                b = 0x3F800000 | (index << 16) | (position << 6) | low
                y0 = model.reciprocal_seed(b)
                assert (1 << 23) < y0 <= (1 << 24)
                t = model.fp32_significand(b) * y0 - (1 << 47)
                worst_t = max(worst_t, abs(t))
                y = model.div_y(model.div_t(b), b)
                worst_y28 = max(worst_y28, y & ((1 << 29) - 1))
    assert worst_t < 1 << 39
    assert worst_y28 <= 1 << 28


def fp(numerator, exponent=0):
    return model.fp32_value(numerator, exponent)


DIVIDE_LIMITS = [
    (fp(1, 127), fp(1, 127), model.FP_ONE),
    (fp(-1, 127), fp(1, 127), model.FP_ONE | 0x80000000),
    (model.FP_MAX, model.FP_MAX, model.FP_ONE),
    (fp(1, -126), fp(1, -126), model.FP_ONE),
    (fp(3), model.FP_ONE, fp(3)),
    (fp(3), model.FP_ONE | 0x80000000, fp(-3)),
    (fp(5, 20), fp(1, -126), fp(5, 146)),
    (fp(1), fp(1, -126), fp(1, 126)),
    (fp(1, 127), fp(1, -126), model.FP_PINF),
    (fp(1, -126), fp(1, 127), 0),
    (fp(-1, -126), fp(1, 127), 0x80000000),
    (model.FP_MAX, fp(1, -1), model.FP_PINF),
    (fp(1), 0, model.FP_PINF),
    (fp(-1), 0, model.FP_NINF),
    (fp(1), 0x80000000, model.FP_NINF),
    (fp(1), 0x00000001, model.FP_PINF),
    (0, 0, model.FP_QNAN),
    (0x80000000, 0x007FFFFF, model.FP_QNAN),
    (fp(1), model.FP_PINF, 0),
    (fp(1), model.FP_NINF, 0x80000000),
    (model.FP_PINF, model.FP_PINF, model.FP_QNAN),
    (model.FP_PINF, fp(-2), model.FP_NINF),
    (model.FP_NINF, 0, model.FP_NINF),
    (0, fp(7), 0),
    (0x80000000, fp(7), 0x80000000),
    (0x00000001, fp(-7), 0x80000000),
    (model.FP_QNAN, fp(1), model.FP_QNAN),
    (fp(1), 0xFFC00001, model.FP_QNAN),
    (0, model.FP_QNAN, model.FP_QNAN),
]


def test_divide_limits():
    misses = []
    for a, b, expected in DIVIDE_LIMITS:
        got = model.divide(a, b)
        if got != expected:
            misses.append(f"{a:08X} / {b:08X}: model {got:08X}, expected {expected:08X}")
    assert not misses, "; ".join(misses)


def test_divide_directed_within_one_ulp():
    operands = [0x3F800000, 0x3FFFFFFF, 0x3F800001, 0x3FC00000, 0x3FAAAAAB, 0x3FB504F3]
    operands += [0x3F800000 | (index << 16) | 0xFFC0 for index in range(128)]
    operands += [0x3F800000 | (index << 16) for index in range(128)]
    for a in operands:
        for b in operands:
            q = model.divide(a, b)
            assert quotient_error(a, b, q) <= 1, f"{a:08X} / {b:08X} = {q:08X}"


# -----------------------------------------------------------------------------
# Integrator
# -----------------------------------------------------------------------------

def test_integrator_grouping_independence():
    context = model.CarryContext()
    context.sum = (1 << 63) - 11
    operands = [fp(20), fp(-20), 0, 0]
    results, saturation = model.integ_block(context, operands, 0)

    # The block update is exact and does not saturate
    assert context.sum == (1 << 63) - 11

    # Lane 0 sees 2^63 + 9 and saturates once, the other lanes do not
    assert saturation
    assert results == [fp(1, 63)] * 4

    # Left-to-right saturating accumulation would give a different block sum
    running = (1 << 63) - 11
    for operand in (20, -20, 0, 0):
        running = model.sat64(running + operand)
    assert running != context.sum

    # The next block reads the exact sum back
    results, saturation = model.integ_block(context, [fp(-1, 63), 0, 0, 0], 0)
    assert results == [fp(-11)] * 4
    assert not saturation


def test_engine_integrator_grouping():
    # Operand A * 2^48 + B builds C(k) = 2^63 - 11 over three blocks
    program = [
        model.assemble("MUL", model.to_reg(1), a=model.in_a(0), b=model.imm(fp(1, 48)), consume=True),
        model.assemble("ADD", model.to_reg(2), a=model.reg(1), b=model.in_b(0)),
        model.assemble("INTEG", model.emit(0), a=model.reg(2), context=0, scale=0, last=True),
    ]
    blocks = [
        [(16384, 0), (16384, 0), (16384, 0), (0, 0)],
        [(0, -10), (0, 0), (0, 0), (0, 0)],
        [(0, 20), (0, -20), (0, 0), (0, 0)],
        [(-32768, 0), (0, 0), (0, 0), (0, 0)],
    ]
    beats = [(1 if index == len(blocks) - 1 else 0, model.pack_beat(pairs)) for index, pairs in enumerate(blocks)]
    engine = model.Engine()
    engine.load_program(0, program)
    egress = engine.run(0, 2, 0, 0, beats)
    lanes = [[(data >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)] for _, _, data in egress]
    assert lanes[2] == [fp(1, 63)] * 4
    assert lanes[3] == [fp(-11)] * 4
    assert engine.status_sat


def test_integrator_order_of_lanes():
    rng = random.Random(31)
    for _ in range(2000):
        context = model.CarryContext()
        context.sum = model.sat64(rng.randint(-(1 << 64), 1 << 64))
        scale = rng.randint(-128, 127)
        operands = [random_operand(rng) & 0x7FFFFFFF | (rng.getrandbits(1) << 31) for _ in range(4)]
        operands = [bits for bits in operands if not model.fp32_is_nan(bits) and not model.fp32_is_inf(bits)]
        while len(operands) < 4:
            operands.append(fp(rng.randint(-32768, 32767)))
        start = context.sum

        fixed = []
        for bits in operands:
            value, _ = reference_decode(bits)
            scaled = value * Fraction(2) ** scale
            whole = scaled.numerator // scaled.denominator
            rest = scaled - whole
            if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
                whole += 1
            fixed.append(max(-(1 << 63), min((1 << 63) - 1, whole)))

        results, _ = model.integ_block(context, operands, scale)
        for order in ([0, 1, 2, 3], [3, 2, 1, 0], [1, 3, 0, 2]):
            total = start
            for lane in order:
                total += fixed[lane]
            assert context.sum == max(-(1 << 63), min((1 << 63) - 1, total))
        for lane in range(4):
            partial = max(-(1 << 63), min((1 << 63) - 1, start + sum(fixed[:lane + 1])))
            expected = reference_round(Fraction(partial) * Fraction(2) ** -scale, 0)
            assert results[lane] == expected


def test_integrator_nonfinite_state():
    context = model.CarryContext()
    results, _ = model.integ_block(context, [fp(1), model.FP_PINF, fp(2), model.FP_NINF], 0)
    assert results == [fp(1), model.FP_PINF, model.FP_PINF, model.FP_QNAN]
    assert context.code == model.NF_NAN
    results, _ = model.integ_block(context, [fp(1), fp(1), fp(1), fp(1)], 0)
    assert results == [model.FP_QNAN] * 4
    assert context.sum == 7


# -----------------------------------------------------------------------------
# Aligner
# -----------------------------------------------------------------------------

def record_beats(rng, length):
    return [rng.getrandbits(128) for _ in range(length)]


def test_deskew_block_count_and_samples():
    rng = random.Random(41)
    for skew in (0, 1, 7, 1023, -1023):
        for length in (1, 2, 3, 4, 255, 256, 257, 300):
            beats = record_beats(rng, length)
            blocks = model.deskew([(index == length - 1, data) for index, data in enumerate(beats)], skew)
            assert len(blocks) == length
            assert [block.last for block in blocks] == [False] * (length - 1) + [True]

            # Output pair n is (A[n - dA], B[n - dB]), zero before the record
            samples = []
            for data in beats:
                for lane in range(4):
                    word = (data >> (32 * lane)) & 0xFFFFFFFF
                    samples.append((word & 0xFFFF, word >> 16))
            for index, block in enumerate(blocks):
                for lane in range(4):
                    n = 4 * index + lane
                    a = samples[n - max(0, -skew)][0] if n >= max(0, -skew) else 0
                    b = samples[n - max(0, skew)][1] if n >= max(0, skew) else 0
                    assert (block.pairs[lane][0] & 0xFFFF, block.pairs[lane][1] & 0xFFFF) == (a, b)


def test_deskew_records_restart():
    beats = [(0, 0x0001_0002_0003_0004_0005_0006_0007_0008), (1, 0), (1, 0x0009_000A_000B_000C_000D_000E_000F_0010)]
    blocks = model.deskew(beats, 1)
    assert len(blocks) == 3
    assert blocks[2].pairs[0] == (0x0010, 0)


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

def divide_program():
    entries = []
    for slot in range(3):
        entries.append(model.assemble("DIVT", model.to_reg(1 + slot), b=model.in_b(slot), consume=True, slot=slot))
    for slot in range(3):
        entries.append(model.assemble("DIVY", model.to_reg(4 + slot), a=model.reg(1 + slot), b=model.in_b(slot), slot=slot))
    for slot in range(3):
        entries.append(model.assemble("DIVQ", model.emit(2), a=model.in_a(slot), b=model.reg(4 + slot), last=True, slot=slot))
    return entries


def single_record(rng, length):
    return [(1 if index == length - 1 else 0, rng.getrandbits(128)) for index in range(length)]


def test_engine_divide_squash():
    rng = random.Random(51)
    engine = model.Engine()
    engine.load_program(0, divide_program())
    beats = single_record(rng, 4)
    egress = engine.run(0, 8, 0, 0, beats)
    assert engine.issued == 9 + 3
    assert engine.squashed == 6
    assert len(egress) == 4
    assert [beat[0] for beat in egress] == [0, 0, 0, 1]
    blocks = model.deskew(beats, 0)
    for beat, block in zip(egress, blocks):
        assert beat[1] == 2
        for lane in range(4):
            a, b = block.pairs[lane]
            expected = model.divide(model.int16_to_fp32(a), model.int16_to_fp32(b))
            assert (beat[2] >> (32 * lane)) & 0xFFFFFFFF == expected


def test_engine_relative_bank_addressing():
    rng = random.Random(52)
    engine = model.Engine()
    store = [model.assemble("ADD", model.TO_BANK, a=model.in_a(0), b=model.in_b(0), consume=True,
                            bank=1, relative=True, offset=250),
             model.assemble("SUB", model.emit(0), a=model.in_a(0), b=model.in_a(0), last=True)]
    engine.load_program(0, store)
    beats = single_record(rng, 21)
    engine.run(0, 1, 0, 16, beats)

    # Later blocks overwrite the segment from its start
    expected = {}
    for index, block in enumerate(model.deskew(beats, 0)):
        a, b = block.pairs[0]
        expected[(250 + index % 16) % 256] = model.fp_add(model.int16_to_fp32(a), model.int16_to_fp32(b))
    assert sorted(expected) == list(range(0, 10)) + list(range(250, 256))
    for address, value in expected.items():
        assert engine.banks[0][1][address] == value


def test_engine_deskew_passthrough_counts():
    rng = random.Random(53)
    program = [model.assemble("MUL", model.emit(0), a=model.in_a(0), b=model.imm(model.FP_ONE), consume=True, last=True),
               model.assemble("MUL", model.emit(1), a=model.in_b(0), b=model.imm(model.FP_ONE), last=True)]
    for skew in (0, 1, 7, 1023, -1023):
        engine = model.Engine()
        engine.load_program(10, program)
        lengths = [1, 2, 257, 300]
        beats = []
        for length in lengths:
            beats += single_record(rng, length)
        egress = engine.run(10, 11, skew, 0, beats)
        for tag in (0, 1):
            tagged = [beat for beat in egress if beat[1] == tag]
            assert len(tagged) == sum(lengths)
            assert sum(beat[0] for beat in tagged) == len(lengths)


def test_assembler_fields():
    entry = model.assemble("INTEG", model.emit(3), a=model.in_b(2), consume=True, last=True, slot=2,
                           context=1, bank=3, relative=True, offset=0xA5, scale=-3)
    op = model.MicroOp(entry)
    assert (op.opcode, op.consume, op.last, op.slot, op.context) == (model.OP_INTEG, 1, 1, 2, 1)
    assert (op.dkind, op.didx, op.akind, op.aidx) == (model.DST_EMIT, 3, model.SRC_INB, 2)
    assert (op.bank, op.relative, op.offset, op.scale) == (3, 1, 0xA5, -3)
    assert entry >> 60 == 7 and (entry >> 13) & 0xFF == 0xFD
