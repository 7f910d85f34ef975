# -----------------------------------------------------------------------------
# gen_cases.py
# Writes the testbench cases from the reference model
# -----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wme_model as model
from wme_model import BANK, TO_BANK, assemble, emit, imm, in_a, in_b, reg, to_reg

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"


def fp(numerator, exponent=0):
    return model.fp32_value(numerator, exponent)


FP_ONE = fp(1)
FP_TWO = fp(2)
FP_HALF = fp(1, -1)


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

def random_sample(rng, specials=()):
    if specials and rng.random() < 0.15:
        return rng.choice(specials)
    return rng.randint(-32768, 32767)


def random_record(rng, length, specials=()):
    beats = []
    for index in range(length):
        pairs = [(random_sample(rng, specials), random_sample(rng, specials)) for _ in range(4)]
        beats.append((1 if index == length - 1 else 0, model.pack_beat(pairs)))
    return beats


def directed_record(blocks):
    """A record from a list of blocks, each given as four (A, B) pairs."""
    beats = []
    for index, pairs in enumerate(blocks):
        beats.append((1 if index == len(blocks) - 1 else 0, model.pack_beat(pairs)))
    return beats


def lanes(samples_a, samples_b):
    return list(zip(samples_a, samples_b))


def records(rng, lengths, specials=()):
    beats = []
    for length in lengths:
        beats += random_record(rng, length, specials)
    return beats


class Phase:
    def __init__(self, start, entries, beats, skew=0, seglen=0):
        self.start = start
        self.entries = entries
        self.beats = beats
        self.skew = skew
        self.seglen = seglen

    @property
    def end(self):
        return self.start + len(self.entries) - 1


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(101)
    program = [
        assemble("ADD", emit(0), a=in_a(0), b=in_b(0), consume=True, last=True, slot=0),
        assemble("MUL", emit(1), a=in_a(1), b=in_b(1), consume=True, last=True, slot=1),
    ]
    return [Phase(0, program, records(rng, [256] * 8))]


def case_latency():
    rng = random.Random(102)
    program = [assemble("ADD", emit(0), a=in_a(0), b=in_b(0), consume=True, last=True)]
    lengths = list(range(1, 10)) + [rng.randint(1, 9) for _ in range(31)]
    return [Phase(0, program, records(rng, lengths))]


def divide_program():
    entries = []
    for slot in range(3):
        entries.append(assemble("DIVT", to_reg(1 + slot), b=in_b(slot), consume=True, slot=slot))
    for slot in range(3):
        entries.append(assemble("DIVY", to_reg(4 + slot), a=reg(1 + slot), b=in_b(slot), slot=slot))
    for slot in range(3):
        entries.append(assemble("DIVQ", emit(2), a=in_a(slot), b=reg(4 + slot), last=True, slot=slot))
    return entries


def case_divide():
    rng = random.Random(103)
    specials = (0, 1, -1, 32767, -32767, -32768)
    first = [
        lanes((1, -5, 0, 0), (0, 0, 0, 7)),
        lanes((0, 32767, -32767, -32768), (-7, 32767, 32767, -32768)),
        lanes((-32768, 1, 32767, -32768), (1, -32768, -1, 32767)),
        lanes((1, 2, -1, 0), (3, 3, 32767, -32768)),
    ]
    beats = directed_record(first)
    beats += records(rng, [3, 1, 2, 7, 9, 30], specials)
    return [Phase(16, divide_program(), beats)]


class RegisterPool:
    """Round-robin register numbers."""

    def __init__(self, first, count):
        self.numbers = list(range(first, first + count))
        self.next = 0

    def take(self):
        number = self.numbers[self.next]
        self.next = (self.next + 1) % len(self.numbers)
        return number


def case_divide_limits():
    huge = fp(1, 127)
    tiny = fp(1, -126)
    limits = [
        # a scale, b scale, b straight from the immediate
        (huge,          huge,          False),
        (huge,          huge,          True),
        (FP_ONE,        0,             True),
        (FP_ONE,        0x80000000,    True),
        (FP_ONE,        0x00000001,    True),
        (FP_ONE,        model.FP_PINF, True),
        (model.FP_PINF, model.FP_PINF, False),
        (model.FP_PINF, FP_ONE,        True),
        (FP_ONE,        model.FP_QNAN, True),
        (model.FP_QNAN, FP_ONE,        True),
        (tiny,          huge,          True),
        (fp(1, -100),   fp(1, 100),    False),
        (huge,          tiny,          True),
        (fp(1, 100),    fp(1, -30),    False),
        (fp(3, -1),     FP_ONE,        True),
        (fp(3, -1),     fp(-1),        True),
        (fp(3),         tiny,          True),
        (FP_ONE,        tiny,          False),
        (fp(3, -127),   fp(3, -1),     True),
        (FP_ONE,        fp(3, -127),   True),
        (fp(7),         fp(3, 126),    True),
        (model.FP_MAX,  FP_HALF,       True),
        (model.FP_MAX,  FP_TWO,        True),
        (model.FP_MAX,  model.FP_MAX,  True),
        (FP_ONE,        fp(3),         False),
        (fp(1, -63),    FP_ONE,        True),
        (fp(3, -64),    fp(5, -60),    False),
    ]

    registers = RegisterPool(1, 11)
    program = []
    for scale_a, scale_b, direct in limits:
        register_a = registers.take()
        program.append(assemble("MUL", to_reg(register_a), a=in_a(0), b=imm(scale_a), consume=not program))
        register_t = registers.take()
        register_y = registers.take()
        if direct:
            program.append(assemble("DIVT", to_reg(register_t), b=imm(scale_b)))
            program.append(assemble("DIVY", to_reg(register_y), a=reg(register_t), b=imm(scale_b)))
        else:
            register_b = registers.take()
            program.append(assemble("MUL", to_reg(register_b), a=in_b(0), b=imm(scale_b)))
            program.append(assemble("DIVT", to_reg(register_t), b=reg(register_b)))
            program.append(assemble("DIVY", to_reg(register_y), a=reg(register_t), b=reg(register_b)))
        program.append(assemble("DIVQ", emit(2), a=reg(register_a), b=reg(register_y)))
    program[-1] = assemble("DIVQ", emit(2), a=reg(register_a), b=reg(register_y), last=True)

    beats = directed_record([lanes((1, -1, 1, -1), (1, 1, -1, -1))])
    beats += directed_record([lanes((0, 1, 0, 3), (1, 0, 0, 3))])
    beats += directed_record([lanes((2, 3, 32767, -32768), (3, 2, 7, 1))])
    return [Phase(40, program, beats), divide_wide_phase()]


def random_scale(rng, low, high):
    """An FP32 immediate with a random 24-bit significand."""
    return fp(rng.randint(1 << 23, (1 << 24) - 1) * rng.choice((1, -1)), rng.randint(low, high) - 23)


def divide_wide_phase():
    """A divide unrolled over four blocks, high in the operation list.

    Operands are scaled by immediates with full significands, so the seed
    table and the multiplier see every mantissa bit, and each divide step
    reads its predecessor from the register file one cycle after forwarding
    would have served it.
    """
    rng = random.Random(107)
    program = []
    for slot in range(4):
        program.append(assemble("MUL", to_reg(slot), a=in_a(slot), b=imm(random_scale(rng, -90, 60)),
                                consume=True, slot=slot))
        program.append(assemble("MUL", to_reg(4 + slot), a=in_b(slot), b=imm(random_scale(rng, -60, 90)),
                                slot=slot))
    for slot in range(4):
        program.append(assemble("DIVT", to_reg(8 + slot), b=reg(4 + slot), slot=slot))
    for slot in range(4):
        program.append(assemble("DIVY", to_reg(8 + slot), a=reg(8 + slot), b=reg(4 + slot), slot=slot))
    for slot in range(4):
        program.append(assemble("DIVQ", emit(3), a=reg(slot), b=reg(8 + slot), last=True, slot=slot))
    specials = (0, 1, -1, 32767, -32768)
    ones = [lanes((1, -1, 1, -1), (-1, 1, 1, -1))] * 4
    beats = directed_record(ones) + records(rng, [4, 5, 3, 8, 1, 2], specials)
    return Phase(0xC0, program, beats)


def case_banks():
    rng = random.Random(105)

    # Phase 0: preloads, write then read of one word, alternating adds
    mixed = [
        assemble("SUB", to_reg(10), a=in_a(0), b=in_a(0), consume=True),
        assemble("MUL", TO_BANK, a=in_a(0), b=in_b(0), bank=1, offset=10),
        assemble("SUB", TO_BANK, a=in_b(0), b=in_a(0), bank=2, offset=20),
        assemble("ADD", to_reg(11), a=reg(10), b=imm(FP_TWO)),
        assemble("ADD", to_reg(1), a=in_a(0), b=in_b(0)),
        assemble("MUL", to_reg(2), a=in_a(0), b=imm(FP_HALF)),
        assemble("ADD", TO_BANK, a=in_b(0), b=in_b(0), bank=3, offset=7),
        assemble("ADD", TO_BANK, a=BANK, b=in_a(0), bank=3, offset=7),
        assemble("ADD", TO_BANK, a=in_a(0), b=in_b(0), bank=0, offset=5),
        assemble("MUL", emit(3), a=BANK, b=reg(11), bank=0, offset=5, last=True),
        assemble("ADD", emit(0), a=BANK, b=in_a(0), bank=1, offset=10),
        assemble("ADD", emit(1), a=in_a(0), b=in_b(0)),
        assemble("ADD", emit(0), a=BANK, b=reg(1), bank=2, offset=20),
        assemble("ADD", emit(1), a=reg(1), b=reg(2)),
        assemble("ADD", emit(0), a=BANK, b=reg(10), bank=3, offset=7),
        assemble("SUB", emit(1), a=in_b(0), b=reg(2)),
        assemble("SUB", emit(0), a=BANK, b=in_b(0), bank=1, offset=10, last=True),
        assemble("ADD", emit(1), a=reg(10), b=in_a(0), last=True),
    ]
    phase0 = Phase(0, mixed, records(rng, [1, 6, 3, 10, 2]))

    # Phase 1: store a record segment with record-relative addressing
    store = [
        assemble("ADD", TO_BANK, a=in_a(0), b=in_b(0), consume=True, bank=1, relative=True, offset=0),
        assemble("MUL", TO_BANK, a=in_a(0), b=in_b(0), bank=2, relative=True, offset=250),
        assemble("ADD", emit(0), a=in_a(0), b=in_b(0), last=True),
    ]
    phase1 = Phase(100, store, records(rng, [21, 3]), seglen=16)

    # Phase 2: read the segment back with a second program
    load = [
        assemble("SUB", to_reg(9), a=in_a(0), b=in_a(0), consume=True),
        assemble("ADD", to_reg(8), a=reg(9), b=imm(FP_ONE)),
        assemble("MUL", emit(0), a=BANK, b=reg(8), bank=1, relative=True, offset=0, last=True),
        assemble("MUL", emit(1), a=BANK, b=reg(8), bank=2, relative=True, offset=250, last=True),
    ]
    phase2 = Phase(120, load, records(rng, [16, 5]), seglen=16)

    # Phase 3: consecutive reads of the four banks at word addresses above 63
    high = [
        assemble("ADD", TO_BANK, a=in_a(0), b=in_b(0), consume=True, bank=0, offset=0xC1),
        assemble("MUL", TO_BANK, a=in_a(0), b=in_b(0), bank=1, offset=0x42),
        assemble("SUB", TO_BANK, a=in_a(0), b=in_b(0), bank=2, offset=0xE3),
        assemble("ADD", TO_BANK, a=in_b(0), b=in_b(0), bank=3, offset=0x64),
        assemble("MUL", to_reg(1), a=in_a(0), b=imm(FP_HALF)),
        assemble("MUL", to_reg(2), a=in_b(0), b=imm(FP_HALF)),
        assemble("ADD", emit(0), a=BANK, b=reg(1), bank=0, offset=0xC1, last=True),
        assemble("ADD", emit(1), a=BANK, b=reg(2), bank=1, offset=0x42, last=True),
        assemble("ADD", emit(2), a=BANK, b=reg(1), bank=2, offset=0xE3, last=True),
        assemble("ADD", emit(3), a=BANK, b=reg(2), bank=3, offset=0x64, last=True),
    ]
    phase3 = Phase(0xA0, high, records(rng, [3, 1, 4]))

    # Phase 4: a bank read right after a write to the same word, nothing else in flight
    isolated = [
        assemble("SUB", to_reg(5), a=in_a(0), b=in_a(0), consume=True),
        assemble("ADD", to_reg(6), a=reg(5), b=imm(FP_TWO)),
        assemble("ADD", TO_BANK, a=in_a(0), b=in_b(0), bank=2, offset=9),
        assemble("MUL", emit(0), a=BANK, b=reg(6), bank=2, offset=9, last=True),
    ]
    phase4 = Phase(0x30, isolated, records(rng, [2, 5]))
    return [phase0, phase1, phase2, phase3, phase4]


def case_carry():
    rng = random.Random(106)
    lengths = [1, 2, 5, 8, 13, 3, 1]

    # Phase 0: integrate at three scales and a derivative
    single = [
        assemble("MUL", to_reg(1), a=in_b(0), b=imm(fp(13, -7)), consume=True),
        assemble("INTEG", emit(0), a=in_a(0), context=0, scale=0, last=True),
        assemble("INTEG", emit(1), a=in_b(0), context=1, scale=-4, last=True),
        assemble("DERIV", emit(2), a=in_a(0), context=2, last=True),
        assemble("INTEG", emit(3), a=reg(1), context=3, scale=10, last=True),
    ]
    phase0 = Phase(0, single, records(rng, lengths))

    # Phase 1: second derivative and double integral
    second = [
        assemble("DERIV", to_reg(1), a=in_a(0), context=0, consume=True),
        assemble("INTEG", to_reg(2), a=in_b(0), context=1, scale=0),
        assemble("DERIV", emit(0), a=reg(1), context=2, last=True),
        assemble("INTEG", emit(1), a=reg(2), context=3, scale=-2, last=True),
    ]
    phase1 = Phase(8, second, records(rng, lengths))

    # Phase 2: one context across two slots of a pass
    unrolled = [
        assemble("INTEG", emit(2), a=in_a(0), context=0, scale=0, slot=0, consume=True, last=True),
        assemble("INTEG", emit(2), a=in_a(1), context=0, scale=0, slot=1, consume=True, last=True),
        assemble("DERIV", emit(3), a=in_b(0), context=1, slot=0, last=True),
        assemble("DERIV", emit(3), a=in_b(1), context=1, slot=1, last=True),
    ]
    phase2 = Phase(16, unrolled, records(rng, [1, 2, 5, 6, 9]))

    # Phase 3: full-significand operands, so the conversions round on every bit
    wide = [
        assemble("MUL", to_reg(1), a=in_a(0), b=in_b(0), consume=True),
        assemble("MUL", to_reg(2), a=reg(1), b=imm(random_scale(rng, -12, -4))),
        assemble("MUL", to_reg(3), a=in_b(0), b=imm(random_scale(rng, 20, 40))),
        assemble("INTEG", emit(0), a=reg(2), context=0, scale=9, last=True),
        assemble("INTEG", emit(1), a=reg(3), context=1, scale=-30, last=True),
        assemble("DERIV", emit(2), a=reg(2), context=2, last=True),
        assemble("INTEG", emit(3), a=reg(2), context=3, scale=24, last=True),
    ]
    phase3 = Phase(0x90, wide, records(rng, [7, 1, 12, 4]))

    # Phase 4: lane 1's sum 2^52 + 3 * 2^27 rounds up only on its sticky bit
    sticky = [
        assemble("MUL", to_reg(1), a=in_a(0), b=in_b(0), consume=True),
        assemble("INTEG", emit(0), a=reg(1), context=0, scale=24, last=True),
    ]
    beats = directed_record([lanes((16384, 3, 0, 0), (16384, 8, 0, 0))]) + records(rng, [2])
    phase4 = Phase(0x20, sticky, beats)
    return [phase0, phase1, phase2, phase3, phase4]


def case_carry_limits():
    rng = random.Random(107)

    # Phase 0: saturation, and C(k) = 2^63 - 11 with F = (+20, -20, 0, 0)
    saturating = [
        assemble("MUL", to_reg(1), a=in_a(0), b=imm(fp(1, 48)), consume=True),
        assemble("INTEG", emit(1), a=in_b(0), context=1, scale=47, last=True),
        assemble("INTEG", emit(2), a=in_a(0), context=2, scale=127, last=True),
        assemble("ADD", to_reg(2), a=reg(1), b=in_b(0)),
        assemble("INTEG", emit(3), a=in_b(0), context=3, scale=-1, last=True),
        assemble("INTEG", emit(0), a=reg(2), context=0, scale=0, last=True),
    ]
    # Operand of context 0 is A * 2^48 + B, so A builds large sums and B small ones
    beats = directed_record([
        lanes((16384, 16384, 16384, 0), (0, 0, 0, 0)),
        lanes((0, 0, 0, 0), (-10, 0, 0, 0)),
        lanes((0, 0, 0, 0), (20, -20, 0, 0)),
        lanes((-32768, 0, 0, 0), (0, 0, 0, 0)),
        lanes((0, 0, 0, 0), (11, 3, -5, 7)),
    ])
    beats += random_record(rng, 6)
    beats += directed_record([
        lanes((32767,) * 4, (32767,) * 4),
        lanes((32767,) * 4, (32767,) * 4),
        lanes((-32768,) * 4, (-32768,) * 4),
        lanes((-32768,) * 4, (-32768,) * 4),
    ])
    beats += directed_record([lanes((1, 2, 3, 4), (5, -6, 7, -9))])
    phase0 = Phase(64, saturating, beats)

    # Phase 1: infinities and NaN from divides by zero
    nonfinite = [
        assemble("DIVT", to_reg(1), b=in_b(0), consume=True),
        assemble("DIVY", to_reg(2), a=reg(1), b=in_b(0)),
        assemble("DIVQ", to_reg(3), a=in_a(0), b=reg(2)),
        assemble("INTEG", emit(0), a=reg(3), context=0, scale=8, last=True),
        assemble("DERIV", to_reg(4), a=reg(3), context=1),
        assemble("INTEG", emit(3), a=in_a(0), context=3, scale=4, last=True),
        assemble("DERIV", emit(2), a=reg(4), context=2, last=True),
        assemble("MUL", emit(1), a=reg(4), b=imm(FP_ONE), last=True),
    ]
    beats = directed_record([
        lanes((3, -7, 5, 9), (2, 3, -4, 5)),
        lanes((1, 5, 2, 3), (7, 0, 9, -2)),
        lanes((-3, 4, 6, 8), (0, 5, 5, 5)),
        lanes((1, 2, 3, 4), (1, 1, 1, 1)),
    ])
    beats += directed_record([lanes((4, 8, 12, 16), (4, 4, 4, 4)), lanes((5, 6, 7, 8), (2, 2, 2, 2))])
    beats += directed_record([lanes((1, 2, 3, 0), (1, 1, 1, 0)), lanes((9, 9, 9, 9), (3, 3, 3, 3)),
                              lanes((2, 4, 6, 8), (2, 2, 2, 2))])
    beats += directed_record([lanes((10, 20, 30, 40), (10, 10, 10, 10))])
    beats += directed_record([lanes((-1, 2, 3, 4), (0, 1, 1, 1)), lanes((6, 7, 8, 9), (3, 3, 3, 3))])
    beats += directed_record([lanes((1, 1, -1, 1), (1, 0, 0, 1))])
    beats += random_record(rng, 2, (0, 1, -1))
    phase1 = Phase(0, nonfinite, beats)

    # Phase 2: extreme scales, overflow and flush of lane outputs
    extreme = [
        assemble("MUL", to_reg(1), a=in_a(0), b=imm(fp(1, 112)), consume=True),
        assemble("MUL", to_reg(2), a=in_b(0), b=imm(fp(1, -126))),
        assemble("INTEG", emit(1), a=in_a(0), context=1, scale=-128, last=True),
        assemble("INTEG", emit(0), a=reg(1), context=0, scale=-70, last=True),
        assemble("MUL", to_reg(3), a=reg(2), b=imm(FP_HALF)),
        assemble("DERIV", emit(3), a=reg(1), context=3, last=True),
        assemble("INTEG", emit(2), a=reg(3), context=2, scale=127, last=True),
    ]
    beats = directed_record([
        lanes((32767,) * 4, (3, -2, -2, 0)),
        lanes((-32768,) * 4, (1, 1, 1, 1)),
        lanes((100, -200, 300, -400), (2, 4, -8, 16)),
    ])
    beats += random_record(rng, 2)
    beats += directed_record([lanes((1, 0, -1, 0), (0, 2, 0, -3))])
    phase2 = Phase(128, extreme, beats)
    return [phase0, phase1, phase2]


def case_add_limits():
    """Adds and subtracts in which one operand is zero or flushed.

    The zero operands are zero samples and the signed zeros of a product. The
    flushed ones are bits 31:0 of a divide step t whose exponent field is
    zero, which the adder reads as a subnormal.
    """
    rng = random.Random(113)

    # Exponent fields 3 to 5, 14 to 16 and 26 to 28 sit on either side of
    # the differences at which a flushed operand's bits 0, 11 and 23 would
    # reach the sticky bit, so a flushed operand that leaks shows there.
    others = [
        fp(1, -124),
        fp(-3, -124),
        fp(1, -122),
        fp(1, -113),
        fp(-1, -112),
        fp(1, -111),
        fp(1, -101),
        fp(-(2 ** 24 - 1), -124),
        fp(1, -100),
        fp(-(2 ** 24 - 1), -123),
        fp(3, -100),
        FP_ONE,
        fp(-1),
        fp(0xABCDEF, -23),
        fp(1, 127),
        model.FP_MAX,
        model.FP_MAX | 0x80000000,
        model.FP_PINF,
        0x00000001,
        0x807FFFFF,
        0x80000000,
    ]

    # Divisors whose t has lowest set bit 0, 0 and 11
    divisors = [0x3F980001, 0x3F803FA1, 0x3F8AFFC0]
    for divisor in divisors:
        t = model.div_t(divisor)
        if model.fp32_exponent_field(t) != 0 or model.fp32_fraction(t) == 0:
            raise ValueError(f"t of divisor {divisor:08X} is not a flushed operand")

    program = [assemble("MUL", to_reg(1), a=in_b(0), b=imm(0x80000000), consume=True)]
    for number, divisor in enumerate(divisors):
        program.append(assemble("DIVT", to_reg(2 + number), b=imm(divisor)))

    # Zero or flushed operand first
    for value in others:
        program.append(assemble("ADD", emit(0), a=in_a(0), b=imm(value)))
        program.append(assemble("SUB", emit(1), a=in_a(0), b=imm(value)))
        program.append(assemble("ADD", emit(0), a=reg(1), b=imm(value)))
        program.append(assemble("SUB", emit(1), a=reg(1), b=imm(value)))
        for number in range(len(divisors)):
            program.append(assemble("ADD", emit(2), a=reg(2 + number), b=imm(value)))
            program.append(assemble("SUB", emit(3), a=reg(2 + number), b=imm(value)))

    # Zero or flushed operand second
    program += [
        assemble("ADD", emit(0), a=in_a(0), b=in_b(0)),
        assemble("SUB", emit(1), a=in_b(0), b=in_a(0), last=True),
        assemble("ADD", emit(2), a=in_a(0), b=reg(2)),
        assemble("SUB", emit(3), a=in_b(0), b=reg(3)),
        assemble("ADD", emit(2), a=in_b(0), b=reg(4), last=True),
        assemble("SUB", emit(3), a=in_a(0), b=reg(2), last=True),
    ]

    beats = directed_record([lanes((0, 0, 7, -32768), (0, 5, 0, -1))])
    beats += directed_record([
        lanes((0, -1, 0, 32767), (-3, 0, 0, 32767)),
        lanes((0, 0, 0, 0), (1, -1, 0, 0)),
    ])
    beats += random_record(rng, 2, (0, 1, -1))
    return [Phase(0x20, program, beats)]


def case_slot_reads():
    """Slot reads many issue cycles after the slot's consume.

    A pass takes its blocks into slots 3, 0, 1 and 2 in that order, with runs
    of NOPs in between, and reads every slot again at the end of the pass.
    """
    rng = random.Random(114)

    def idle(slot):
        return [assemble("NOP", slot=slot)] * 12

    program = [
        assemble("ADD", emit(0), a=in_a(3), b=in_b(3), consume=True, slot=3, last=True),
        assemble("MUL", to_reg(1), a=in_b(3), b=imm(FP_HALF), slot=3),
        *idle(3),
        assemble("SUB", emit(1), a=in_a(3), b=reg(1), slot=3, last=True),
        assemble("MUL", emit(2), a=in_b(0), b=in_a(3), consume=True, slot=0),
        *idle(0),
        assemble("ADD", emit(3), a=in_a(3), b=in_b(0), slot=0),
        assemble("SUB", emit(0), a=in_a(1), b=in_b(3), consume=True, slot=1),
        assemble("ADD", to_reg(2), a=in_a(0), b=in_b(1), slot=1),
        *idle(1),
        assemble("ADD", emit(1), a=in_b(2), b=reg(2), consume=True, slot=2),
        *idle(2),

        # Every slot again, the last consumed first
        assemble("SUB", emit(2), a=in_a(2), b=in_b(2), slot=2, last=True),
        assemble("MUL", emit(3), a=in_a(1), b=in_b(1), slot=2),
        assemble("ADD", emit(0), a=in_b(0), b=in_a(0), slot=2),
        assemble("SUB", emit(1), a=in_b(3), b=in_a(3), slot=2),
        assemble("MUL", emit(3), a=in_a(3), b=in_b(2), slot=2, last=True),
    ]
    specials = (0, 1, -1, 32767, -32768)
    beats = records(rng, [1, 2, 3, 4, 5, 6, 7, 9, 12], specials)
    return [Phase(0xB0, program, beats)]


def case_mul_carries():
    """Products that hang on single carries of the high adder.

    The multiplier's carry-save halves of the first three products give the
    high adder no carry into bit 27 and a propagate from bit 27 up to bits
    34, 42 and 50. The carries into bits 35, 43 and 51, and with them
    fraction bits 6, 14 and 22, then rest on the prefix node that joins bits
    19 to 26 and on the level-5 nodes [5][34], [5][42] and [5][50] through
    which its group reaches them. The fourth product is an exact tie in the
    high frame with an even kept bit, and its carry into bit 27 comes from
    bits 19 to 26 alone, so a lost carry there sets sum bit 27 and the tie is
    missed. No operands give a false carry into bit 27 that changes a
    result, so the tie is tested with the carry present. Every product is
    emitted on a tag of its own.
    """
    products = [
        (0xEFCB452A, 0x0F47765D),
        (0x58A4D8CE, 0xA674FA94),
        (0xB55EAC43, 0xC9DCBC80),
        (0x217C5000, 0x5E668800),
    ]

    # Source A cannot be an immediate, so 1 * multiplier goes to a register
    program = []
    for tag, (multiplier, multiplicand) in enumerate(products):
        program += [
            assemble("MUL", to_reg(tag + 1), a=in_a(0), b=imm(multiplier), consume=tag == 0),
            assemble("MUL", emit(tag), a=reg(tag + 1), b=imm(multiplicand), last=True),
        ]

    # Powers of two on A keep the significands in every lane
    beats = directed_record([lanes((1, 1, 1, 1), (0, 0, 0, 0))])
    beats += directed_record([lanes((-1, 2, -4, 8), (0, 0, 0, 0)), lanes((16, -32, 64, -128), (0, 0, 0, 0))])
    return [Phase(0x60, program, beats)]


# Source B kind 5 is reserved and reads +0
ZERO_B = (5, 0)


def hazard_example_phase():
    """An add without a destination five entries after an integrate."""
    rng = random.Random(115)
    program = [
        assemble("NOP", consume=True),
        assemble("INTEG", to_reg(1), a=in_a(0), context=1, scale=1),
        *[assemble("NOP")] * 4,
        assemble("ADD", a=in_b(0), b=in_a(0)),
        assemble("ADD", emit(3), a=reg(1), b=ZERO_B),
        assemble("SUB", emit(2), a=in_a(0), b=ZERO_B, last=True),
    ]
    return Phase(0, program, records(rng, [3] * 6))


def hazard_phase(seed, start, kind):
    """Seven writers, each followed by an operation without a destination and a reader.

    An integrate is followed five entries later by an add, multiply or divide
    step without a destination, a derivative four entries later by one of
    them, and an integrate at once by a derivative without a destination.
    The operation without a destination lands at the writer's own write-back
    edge. Contexts 0 and 1 carry integrates and contexts 2 and 3 derivatives,
    each on block 0 before block 1, so carry state follows block order.
    """
    rng = random.Random(seed)
    pairs = [
        (0, "INTEG", 0, "ADD"),
        (0, "INTEG", 1, "MUL"),
        (0, "DERIV", 2, "ADD"),
        (0, "DERIV", 3, "MUL"),
        (1, "INTEG", 0, "DIVT"),
        (1, "DERIV", 2, "DIVT"),
        (1, "INTEG", 1, "DERIV"),
    ]
    program = [assemble("NOP", consume=True, slot=0), assemble("NOP", consume=True, slot=1)]
    for number, (slot, writer, context, other) in enumerate(pairs):
        tag = number % 4
        bank = number % 4
        offset = 0x30 + 9 * number
        if kind == "register":
            dest = to_reg(1 + number)
            reader = assemble("ADD", emit(tag), a=reg(1 + number), b=ZERO_B, last=True, slot=slot)
        elif kind == "bank":
            dest = TO_BANK
            reader = assemble("ADD", emit(tag), a=BANK, b=ZERO_B, last=True, slot=slot,
                              bank=bank, offset=offset)
        else:
            dest = emit(tag)
            reader = assemble("SUB", emit(3 - tag), a=in_a(slot), b=in_b(slot), last=True, slot=slot)
        program.append(assemble(writer, dest, a=in_a(slot), last=kind == "egress", slot=slot,
                                context=context, bank=bank, offset=offset, scale=number - 3))
        if other == "DERIV":
            program.append(assemble("DERIV", a=in_b(slot), slot=slot, context=3))
        else:
            spacing = 4 if writer == "INTEG" else 3
            program += [assemble("NOP", slot=slot)] * spacing
            program.append(assemble(other, a=in_b(slot), b=in_a(slot), slot=slot))
        program.append(reader)
    specials = (0, 1, -1, 32767, -32768)
    return Phase(start, program, records(rng, [1, 2, 3, 4, 5, 6, 9], specials))


def case_hazards():
    return [
        hazard_example_phase(),
        hazard_phase(116, 0x10, "register"),
        hazard_phase(117, 0x50, "bank"),
        hazard_phase(118, 0x90, "egress"),
    ]


def passthrough_program():
    return [
        assemble("MUL", emit(0), a=in_a(0), b=imm(FP_ONE), consume=True, last=True),
        assemble("MUL", emit(1), a=in_b(0), b=imm(FP_ONE), last=True),
    ]


def deskew_case(seed, skew, lengths):
    def build():
        rng = random.Random(seed)
        return [Phase(0, passthrough_program(), records(rng, lengths), skew=skew)]
    return build


SHORT_RECORDS = [1, 2, 3, 4, 7, 10, 33]
LONG_RECORDS = [1, 2, 5, 300, 258, 3]

CASES = [
    ("workload", case_workload,
     "Add and multiply on two slots, 8 records of 256 beats"),
    ("latency", case_latency,
     "Single add with LAST, 40 records of 1 to 9 beats"),
    ("divide", case_divide,
     "Unrolled three-block divide, records of 4, 3, 1, 2, 7, 9 and 30 blocks"),
    ("divide_limits", case_divide_limits,
     "Directed divides at the exponent limits and special divisors"),
    ("banks", case_banks,
     "Bank and register adds, write then read, record segment store and load"),
    ("carry", case_carry,
     "Integrals at three scales, derivatives, second derivative, double integral"),
    ("carry_limits", case_carry_limits,
     "Integrator saturation, non-finite operands, extreme scales"),
    ("add_limits", case_add_limits,
     "Adds and subtracts of a zero or flushed operand and 21 others"),
    ("slot_reads", case_slot_reads,
     "Slot reads after NOP runs, four slots a pass, records of 1 to 12 blocks"),
    ("mul_carries", case_mul_carries,
     "Four products on the high adder's carries into bits 27, 35, 43 and 51"),
    ("hazards", case_hazards,
     "Writers, operations without a destination on their write edge, readers"),
    ("deskew_p0", deskew_case(108, 0, SHORT_RECORDS),
     "Pass-through of A and B at a skew of 0"),
    ("deskew_p1", deskew_case(109, 1, SHORT_RECORDS),
     "Pass-through of A and B at a skew of +1"),
    ("deskew_p7", deskew_case(110, 7, SHORT_RECORDS),
     "Pass-through of A and B at a skew of +7"),
    ("deskew_p1023", deskew_case(111, 1023, LONG_RECORDS),
     "Pass-through of A and B at a skew of +1023"),
    ("deskew_m1023", deskew_case(112, -1023, LONG_RECORDS),
     "Pass-through of A and B at a skew of -1023"),
]


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(name, phases):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        if old.endswith(".hex"):
            os.remove(os.path.join(folder, old))

    engine = model.Engine()
    ingress_total = 0
    egress_total = 0
    for number, phase in enumerate(phases):
        engine.load_program(phase.start, phase.entries)
        egress = engine.run(phase.start, phase.end, phase.skew, phase.seglen, phase.beats)
        if len(phase.beats) > 0xFFFF or len(egress) > 0xFFFF:
            raise ValueError(f"{name} phase {number} is too long for its count file")

        prefix = os.path.join(folder, f"p{number}_")
        write_lines(prefix + "cfg.hex", [
            f"{phase.start:02X}",
            f"{phase.end:02X}",
            f"{phase.skew & 0x7FF:03X}",
            f"{phase.seglen & 0xFF:02X}",
        ])
        write_lines(prefix + "prog.hex", [f"{entry:016X}" for entry in phase.entries])
        write_lines(prefix + "in.hex", [f"{last:01X}{data:032X}" for last, data in phase.beats])
        write_lines(prefix + "out.hex", [f"{(last << 3) | tag:01X}{data:032X}" for last, tag, data in egress])
        write_lines(prefix + "count.hex", [f"{len(phase.beats):04X}", f"{len(egress):04X}"])
        ingress_total += len(phase.beats)
        egress_total += len(egress)
    return ingress_total, egress_total


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_readme(rows):
    files = [
        ("``pN_cfg.hex``", "``START``, ``END``, ``SKEW`` (11 bits), ``SEGLEN``"),
        ("``pN_prog.hex``", "operation list entries ``START`` to ``END``, 64 bits each"),
        ("``pN_in.hex``", "ingress beats, ``in_last`` then ``in_data[127:0]``"),
        ("``pN_out.hex``", "egress beats, ``{out_last, 0, out_tag}`` then ``out_data``"),
        ("``pN_count.hex``", "number of ingress beats, number of egress beats"),
    ]
    lines = [
        ".. " + "-" * 75,
        ".. README.rst",
        f".. Test cases generated by {GENERATOR}",
        ".. " + "-" * 75,
        "",
        "==========",
        "Test cases",
        "==========",
        "",
        f"Every file in this folder is written by ``{GENERATOR}`` from the reference",
        "model ``model/wme_model.py``, with fixed seeds, and must not be edited by",
        f"hand. Run ``python3 {GENERATOR}`` from the repository root to write them",
        "again. A case folder holds one or more phases, which the testbench runs in",
        "order without a reset in between, so register and bank contents carry over.",
        "",
        "The files of phase N are listed in the following table. Every line is a",
        "hexadecimal number for ``$readmemh``.",
        "",
    ]
    lines += simple_table(("File", "Lines"), files)
    lines += ["", "The cases are listed in the following table.", ""]
    lines += simple_table(("Case", "Phases", "Ingress", "Egress", "Contents"), rows)
    write_lines(os.path.join(CASES_DIR, "README.rst"), lines)


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    rows = []
    for name, build, text in CASES:
        phases = build()
        ingress, egress = write_case(name, phases)
        rows.append((name, len(phases), ingress, egress, text))
        print(f"{name:14s} phases {len(phases)}  ingress {ingress:5d}  egress {egress:5d}")
    write_readme(rows)
    print(f"total ingress beats {sum(row[2] for row in rows)}")


if __name__ == "__main__":
    main()
