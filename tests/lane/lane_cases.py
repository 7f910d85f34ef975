#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lane_cases.py
# Lane testbench stimulus and expected results
# -----------------------------------------------------------------------------
import argparse
import os
import random
import struct
from fractions import Fraction

# -----------------------------------------------------------------------------
# Encoding
# -----------------------------------------------------------------------------
OP = {'NOP': 0, 'ADD': 1, 'SUB': 2, 'MUL': 3, 'DIVT': 4, 'DIVY': 5,
      'DIVQ': 6, 'INTEG': 7, 'DERIV': 8}
LATENCY = {1: 3, 2: 3, 3: 3, 4: 3, 5: 3, 6: 3, 7: 8, 8: 7}
DST_NONE, DST_REG, DST_BANK, DST_EMIT = 0, 1, 2, 3
SRC_REG, SRC_INA, SRC_INB, SRC_BANK, SRC_IMM = 0, 1, 2, 3, 4
NF_NONE, NF_PINF, NF_NINF, NF_NAN = 0, 1, 2, 3
QNAN = 0x7FC00000
MASK40 = (1 << 40) - 1
RF_DEPTH = 16


class Uop:
    def __init__(self, op, dkind=DST_NONE, didx=0, akind=SRC_REG, aidx=0,
                 bkind=SRC_REG, bidx=0, imm=0, bank=0, addr=0, scale=0,
                 last=0, sample=None, ctx=0, first=0, lower=0, lower_code=0):
        self.op = OP[op] if isinstance(op, str) else op
        self.dkind, self.didx = dkind, didx
        self.akind, self.aidx = akind, aidx
        self.bkind, self.bidx = bkind, bidx
        self.imm, self.bank, self.addr, self.scale = imm, bank, addr, scale
        self.last = last
        self.sample = sample            # (slot, a, b) consumed with this uop
        self.ctx, self.first = ctx, first
        self.lower, self.lower_code = lower, lower_code
        self.issue = None

    def word(self):
        assert self.akind <= SRC_BANK and self.bkind <= 7 and self.dkind <= DST_EMIT
        assert not (self.bkind == SRC_IMM and self.active()
                    and (self.dkind == DST_BANK or self.akind == SRC_BANK))
        if self.bkind == SRC_IMM:
            field = self.imm & 0xFFFFFFFF
        else:
            field = (self.bank << 30) | ((self.scale & 0xFF) << 13)
        return ((self.op << 60) | (self.dkind << 52) | (self.didx << 47)
                | (self.akind << 45) | (self.aidx << 40) | (self.bkind << 37)
                | (self.bidx << 32) | field)

    def implemented(self):
        return 1 <= self.op <= 8

    def carry(self):
        return self.op in (7, 8)

    def active(self):
        return self.carry() or (self.implemented() and self.dkind != DST_NONE)

    def reads_a(self):
        return self.active() and self.op != OP['DIVT']

    def reads_b(self):
        return self.active() and not self.carry()

    def bank_read(self):
        return ((self.reads_a() and self.akind == SRC_BANK)
                or (self.reads_b() and self.bkind == SRC_BANK))

    def latency(self):
        return LATENCY.get(self.op, 0)

    def writes_back(self):
        return self.active() and self.dkind != DST_NONE


# -----------------------------------------------------------------------------
# FP32 arithmetic with exact rationals
# -----------------------------------------------------------------------------
def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        return ('nan' if fraction else 'inf', sign, None)
    if exponent == 0:
        return ('zero', sign, Fraction(0))
    value = Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return ('num', sign, -value if sign else value)


def round_half_even(value):
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        return floor + 1
    return floor


def pack(value, sign_if_zero=0):
    """Round an exact value to FP32 with an unbounded exponent, then flush."""
    if value == 0:
        return sign_if_zero << 31
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    mantissa = round_half_even(magnitude * Fraction(2) ** (23 - exponent))
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def fp_add(a, b, subtract=False):
    if subtract:
        b ^= 0x80000000
    ka, sa, va = decode(a)
    kb, sb, vb = decode(b)
    if ka == 'nan' or kb == 'nan':
        return QNAN
    if ka == 'inf' and kb == 'inf':
        return QNAN if sa != sb else a & 0xFF800000
    if ka == 'inf':
        return (sa << 31) | 0x7F800000
    if kb == 'inf':
        return (sb << 31) | 0x7F800000
    total = va + vb
    if total == 0:
        return (sa & sb) << 31 if (va == 0 and vb == 0) else 0
    return pack(total)


def fp_mul(a, b):
    ka, sa, va = decode(a)
    kb, sb, vb = decode(b)
    sign = sa ^ sb
    if ka == 'nan' or kb == 'nan':
        return QNAN
    if (ka == 'inf' and kb == 'zero') or (kb == 'inf' and ka == 'zero'):
        return QNAN
    if ka == 'inf' or kb == 'inf':
        return (sign << 31) | 0x7F800000
    if ka == 'zero' or kb == 'zero':
        return sign << 31
    return pack(va * vb, sign)


def seed(b):
    fraction = b & 0x7FFFFF
    i = fraction >> 16
    d = (fraction >> 6) & 0x3FF
    c0 = (1 << 31) // (128 + i)
    c1 = c0 - (1 << 31) // (129 + i)
    return c0 - (c1 * d >> 10)


def divisor_class(b):
    exponent = (b >> 23) & 0xFF
    if exponent == 0:
        return 1
    if exponent == 255:
        return 3 if b & 0x7FFFFF else 2
    return 0


def div_t(b):
    b &= 0xFFFFFFFF
    if divisor_class(b):
        return 0
    return (((1 << 23) + (b & 0x7FFFFF)) * seed(b) - (1 << 47)) & MASK40


def div_y(t, b):
    b &= 0xFFFFFFFF
    t = t - (1 << 40) if t >> 39 else t
    e = t >> 11
    y28 = 0 if divisor_class(b) else (seed(b) * ((1 << 36) - e)) >> 32
    y28 &= (1 << 29) - 1
    return ((divisor_class(b) << 38) | ((b >> 31) << 37)
            | (((b >> 23) & 0xFF) << 29) | y28)


def div_q(a, y):
    a &= 0xFFFFFFFF
    cls = (y >> 38) & 3
    sign = ((a >> 31) ^ (y >> 37)) & 1
    ka, _, _ = decode(a)
    if ka == 'nan' or cls == 3:
        return QNAN
    if cls == 1:
        return QNAN if ka == 'zero' else (sign << 31) | 0x7F800000
    if cls == 2:
        return QNAN if ka == 'inf' else sign << 31
    if ka == 'inf':
        return (sign << 31) | 0x7F800000
    if ka == 'zero':
        return sign << 31
    product = ((1 << 23) + (a & 0x7FFFFF)) * (y & ((1 << 29) - 1))
    ea = ((a >> 23) & 0xFF) - 127
    eb = ((y >> 29) & 0xFF) - 127
    value = Fraction(product) * Fraction(2) ** (ea - eb - 51)
    return pack(-value if sign else value, sign)


# -----------------------------------------------------------------------------
# Integrate arithmetic
# -----------------------------------------------------------------------------
def to_fixed(a, scale):
    """Returns F, its non-finite code and whether F saturated."""
    kind, sign, value = decode(a)
    if kind == 'nan':
        return 0, NF_NAN, False
    if kind == 'inf':
        return 0, NF_NINF if sign else NF_PINF, False
    if kind == 'zero':
        return 0, NF_NONE, False
    fixed = round_half_even(value * Fraction(2) ** scale)
    return sat64(fixed)[0], NF_NONE, sat64(fixed)[1]


def sat64(value):
    if value > (1 << 63) - 1:
        return (1 << 63) - 1, True
    if value < -(1 << 63):
        return -(1 << 63), True
    return value, False


def combine(first, second):
    if first == NF_NONE:
        return second
    if second in (NF_NONE, first):
        return first
    return NF_NAN


def special(code):
    return {NF_PINF: 0x7F800000, NF_NINF: 0xFF800000, NF_NAN: QNAN}[code]


# -----------------------------------------------------------------------------
# Scheduler
# -----------------------------------------------------------------------------
def schedule(uops, start=4):
    """Gives each micro-operation, in program order, the earliest edge T that
    the issue rules allow. A result is written at T + L + 1 and forwarded to a
    reader issued at T + L, and a bank write lands at T + L + 2."""
    register_ready = {}      # register -> earliest issue edge of a reader
    bank_ready = {}          # bank -> edge at which its last write lands
    reserved = set()         # write edges
    time = start
    for uop in uops:
        time += 1
        if not uop.active():
            uop.issue = time
            continue
        latency = uop.latency()
        while True:
            ok = True
            reads = []
            if uop.reads_a() and uop.akind == SRC_REG:
                reads.append(uop.aidx)
            if uop.reads_b() and uop.bkind == SRC_REG:
                reads.append(uop.bidx)
            for index in reads:
                if register_ready.get(index, 0) > time:
                    ok = False
            if uop.dkind == DST_REG and register_ready.get(uop.didx, 0) >= time + latency:
                ok = False
            if uop.writes_back() and (time + latency + 1) in reserved:
                ok = False
            if uop.bank_read() and bank_ready.get(uop.bank, 0) >= time:
                ok = False
            if ok:
                break
            time += 1
        uop.issue = time
        if uop.writes_back():
            reserved.add(time + latency + 1)
            if uop.dkind == DST_REG:
                register_ready[uop.didx] = time + latency
            if uop.dkind == DST_BANK:
                landing = time + latency + 2
                bank_ready[uop.bank] = max(bank_ready.get(uop.bank, 0), landing)
    return time + 12


# -----------------------------------------------------------------------------
# Reference lane
# -----------------------------------------------------------------------------
class Lane:
    def __init__(self):
        self.registers = {}
        self.banks = {}
        self.slots = {}
        self.context = {c: {'sum': 0, 'code': NF_NONE, 'previous': 0} for c in range(4)}
        self.results = []      # (edge, tag, last, data)
        self.carry_out = []    # (edge, value, code)
        self.sat_edges = set()

    def source(self, kind, index, uop):
        if kind == SRC_REG:
            return self.registers.get(index, 0) if index < RF_DEPTH else 0
        if kind in (SRC_INA, SRC_INB):
            slot = self.slots[index & 3]
            return float_bits(slot[0 if kind == SRC_INA else 1])
        if kind == SRC_BANK:
            return self.banks.get((uop.bank, uop.addr), (0, 0))[1]
        if kind == SRC_IMM:
            return uop.imm & 0xFFFFFFFF
        return 0

    def run(self, uop):
        if uop.sample:
            slot, a, b = uop.sample
            self.slots[slot] = (a, b)
        if not uop.active():
            return
        a = self.source(uop.akind, uop.aidx, uop) if uop.reads_a() else 0
        b = self.source(uop.bkind, uop.bidx, uop) if uop.reads_b() else 0
        op = uop.op
        edge = uop.issue + uop.latency() + 1
        if op in (1, 2):
            result = fp_add(a & 0xFFFFFFFF, b & 0xFFFFFFFF, op == 2)
        elif op == 3:
            result = fp_mul(a & 0xFFFFFFFF, b & 0xFFFFFFFF)
        elif op == 4:
            result = div_t(b)
        elif op == 5:
            result = div_y(a, b)
        elif op == 6:
            result = div_q(a, b)
        elif op == 7:
            result = self.integrate(uop, a & 0xFFFFFFFF)
        else:
            result = self.derivative(uop, a & 0xFFFFFFFF)
        self.write_back(uop, edge, result)

    def integrate(self, uop, a):
        scale = uop.scale - 256 if uop.scale >= 128 else uop.scale
        fixed, code, saturated = to_fixed(a, scale)
        self.carry_out.append((uop.issue + 2, fixed & ((1 << 64) - 1), code))
        if saturated:
            self.sat_edges.add(uop.issue + 3)
        context = self.context[uop.ctx]
        if uop.first:
            context.update(sum=0, code=NF_NONE)
        carry_in = context['sum'] + uop.lower
        carry_code = combine(context['code'], uop.lower_code)
        total, total_saturated = sat64(carry_in + fixed)
        if total_saturated:
            self.sat_edges.add(uop.issue + 7)
        output_code = combine(carry_code, code)
        context.update(sum=total, code=output_code)
        if output_code != NF_NONE:
            return special(output_code)
        return pack(Fraction(total) * Fraction(2) ** (-scale))

    def derivative(self, uop, a):
        self.carry_out.append((uop.issue + 2, a, NF_NONE))
        context = self.context[uop.ctx]
        previous = a if uop.first else context['previous']
        context['previous'] = a
        return fp_add(a, previous, True)

    def write_back(self, uop, edge, result):
        if uop.dkind == DST_REG and uop.didx < RF_DEPTH:
            self.registers[uop.didx] = result & MASK40
        elif uop.dkind == DST_BANK:
            # The issue rules order bank writes only against reads, so two
            # writes of one word take effect in the order in which they land.
            landing = edge + 1
            if landing > self.banks.get((uop.bank, uop.addr), (0, 0))[0]:
                self.banks[(uop.bank, uop.addr)] = (landing, result & MASK40)
        elif uop.dkind == DST_EMIT:
            self.results.append((edge, uop.didx & 3, uop.last, result & 0xFFFFFFFF))


def float_bits(sample):
    return struct.unpack('<I', struct.pack('<f', float(sample)))[0]


# -----------------------------------------------------------------------------
# Programs
# -----------------------------------------------------------------------------
def directed():
    uops = []
    emit = dict(dkind=DST_EMIT)

    # Slots, conversion and bypass
    pairs = [(0, 0), (1, -1), (-32768, 32767), (12345, -4321)]
    for slot, (a, b) in enumerate(pairs):
        uops.append(Uop('ADD', akind=SRC_INA, aidx=slot, bkind=SRC_INB, bidx=slot,
                        sample=(slot, a, b), didx=slot, **emit))
    for slot in range(4):
        uops.append(Uop('ADD', akind=SRC_INB, aidx=slot, bkind=SRC_IMM, imm=0, didx=1, **emit))
        uops.append(Uop('SUB', akind=SRC_INA, aidx=slot, bkind=SRC_INB, bidx=(slot + 1) & 3,
                        didx=2, last=1, **emit))

    # Register file, immediates and back-to-back dependencies
    uops.append(Uop('ADD', akind=SRC_INA, aidx=3, bkind=SRC_IMM, imm=0x3FC00000,
                    dkind=DST_REG, didx=5))
    uops.append(Uop('MUL', akind=SRC_REG, aidx=5, bkind=SRC_REG, bidx=5, dkind=DST_REG, didx=6))
    uops.append(Uop('SUB', akind=SRC_REG, aidx=6, bkind=SRC_REG, bidx=5, **emit))
    uops.append(load_register(15, 0x40490FDB))
    uops.append(Uop('ADD', akind=SRC_REG, aidx=15, bkind=SRC_IMM, imm=0xC0490FDB, **emit))
    uops.append(Uop('ADD', akind=SRC_INA, aidx=2, bkind=SRC_IMM, imm=0x3F800000,
                    dkind=DST_REG, didx=20))
    uops.append(Uop('ADD', akind=SRC_REG, aidx=20, bkind=SRC_REG, bidx=31, **emit))
    uops.append(load_register(4, 0x7F7FFFFF))
    uops.append(Uop('MUL', akind=SRC_REG, aidx=4, bkind=SRC_IMM, imm=0x7F7FFFFF, **emit))
    uops.append(Uop('MUL', akind=SRC_REG, aidx=15, bkind=SRC_IMM, imm=0x00800000, **emit))
    uops.append(Uop('ADD', akind=SRC_REG, aidx=15, bkind=SRC_IMM, imm=0x7F800000, **emit))

    # Reserved opcodes, NOP and arithmetic without a destination
    for op in (0, 9, 12, 15):
        uops.append(Uop(op, akind=SRC_INA, aidx=0, bkind=SRC_IMM, imm=0x3F800000, didx=3, **emit))
    uops.append(Uop('ADD', akind=SRC_INA, aidx=0, bkind=SRC_IMM, imm=1, dkind=DST_NONE))
    uops.append(Uop(11, akind=SRC_INA, aidx=0, bkind=SRC_IMM, imm=1, dkind=DST_REG, didx=5))
    uops.append(Uop('ADD', akind=SRC_REG, aidx=5, bkind=SRC_IMM, imm=0, **emit))

    # Bank write, read back and read-modify-write of one word
    uops.append(Uop('ADD', akind=SRC_INA, aidx=3, bkind=SRC_INB, bidx=3, dkind=DST_BANK,
                    bank=2, addr=0x17))
    uops.append(Uop('ADD', akind=SRC_BANK, bkind=SRC_INA, bidx=1, bank=2, addr=0x17, **emit))
    uops.append(Uop('MUL', akind=SRC_BANK, bkind=SRC_BANK, bank=2, addr=0x17, dkind=DST_BANK))
    uops.append(Uop('SUB', akind=SRC_REG, aidx=6, bkind=SRC_BANK, bank=2, addr=0x17, **emit))
    for bank in range(4):
        uops.append(Uop('ADD', akind=SRC_INB, aidx=bank, bkind=SRC_REG, bidx=15,
                        dkind=DST_BANK, bank=bank, addr=255 - bank))
    for bank in range(4):
        uops.append(Uop('ADD', akind=SRC_BANK, bkind=SRC_REG, bidx=31, bank=bank,
                        addr=255 - bank, didx=bank, **emit))

    # Divide q = a / b through the three steps
    uops.append(Uop('DIVT', bkind=SRC_IMM, imm=0x40400000, dkind=DST_REG, didx=7))
    uops.append(Uop('DIVY', akind=SRC_REG, aidx=7, bkind=SRC_IMM, imm=0x40400000,
                    dkind=DST_REG, didx=8))
    uops.append(load_register(4, 0x3F800000))
    uops.append(Uop('DIVQ', akind=SRC_REG, aidx=4, bkind=SRC_REG, bidx=8, **emit))
    uops.append(Uop('DIVT', bkind=SRC_INA, bidx=3, dkind=DST_REG, didx=9))
    uops.append(Uop('DIVY', akind=SRC_REG, aidx=9, bkind=SRC_INA, bidx=3, dkind=DST_BANK,
                    bank=1, addr=3))
    uops.append(Uop('DIVQ', akind=SRC_INB, aidx=3, bkind=SRC_BANK, bank=1, addr=3, **emit))
    uops.append(Uop('DIVT', bkind=SRC_IMM, imm=0, dkind=DST_REG, didx=10))
    uops.append(Uop('DIVY', akind=SRC_REG, aidx=10, bkind=SRC_IMM, imm=0, dkind=DST_REG, didx=10))
    uops.append(Uop('DIVQ', akind=SRC_INA, aidx=1, bkind=SRC_REG, bidx=10, **emit))

    # Integrate: scales, rounding, saturation and non-finite codes
    big = (1 << 63) - 5
    cases = [
        # operand, scale, first, lower, lower_code, ctx
        (0x3FC00000, 0, 1, 0, 0, 0),              # 1.5 rounds to 2
        (0x40200000, 0, 0, 0, 0, 0),              # 2.5 rounds to 2
        (0xBFC00000, 0, 0, 0, 0, 0),              # -1.5 rounds to -2
        (0x3F000000, 0, 0, 0, 0, 0),              # 0.5 rounds to 0
        (0x3F000001, 0, 0, 0, 0, 0),              # just above 0.5
        (0x40490FDB, 20, 0, 7, 0, 0),
        (0xC0490FDB, -20, 0, -3, 0, 0),
        (0x5F000000, 0, 1, 0, 0, 1),              # 2^63 saturates
        (0xDF000000, 0, 1, 0, 0, 1),              # -2^63 is exact
        (0x5EFFFFFF, 0, 1, 0, 0, 1),              # largest below 2^63
        (0x3F800000, 127, 1, big, 0, 2),          # F and the sum saturate
        (0x3F800000, 0, 1, 1 << 64, 0, 2),        # carry-in beyond 64 bits
        (0x3F800000, -127, 1, 1, 0, 2),           # output 2^127
        (0x3F800000, -128, 1, 5, 0, 2),           # 5 * 2^128 overflows
        (0x00000000, 127, 1, 1, 0, 2),            # 2^-127 is flushed
        (0x00000000, 127, 1, -1, 0, 2),           # flushed to -0
        (0x00000000, 127, 1, 3, 0, 2),            # 3 * 2^-127 is normal
        (0x00000000, 0, 1, (1 << 24) + 1, 0, 2),  # tie rounds to even
        (0x00000000, 0, 1, (1 << 24) + 3, 0, 2),  # rounds up
        (0x00000000, 0, 1, -1, 0, 2),             # negative powers of two
        (0x00000000, 0, 1, -(1 << 40), 0, 2),
        (0x00000000, 0, 1, -(1 << 63), 0, 2),
        (0x00000000, 0, 1, -(1 << 62) - 1, 0, 2),
        (0x00000000, -3, 1, -(1 << 5), 0, 2),
        (0x7F800000, 0, 1, 0, 0, 3),              # +inf
        (0x3F800000, 0, 0, 0, NF_NINF, 3),        # -inf below gives NaN
        (0x3F800000, 0, 1, 0, NF_NINF, 3),
        (0x7FC00001, 3, 1, 0, 0, 3),              # NaN operand
        (0x00000001, 0, 1, 0, 0, 3),              # subnormal reads as zero
        (0x4B800001, 6, 1, -(1 << 65), 0, 0),
    ]
    for operand, scale, first, lower, lower_code, ctx in cases:
        uops.append(load_register(12, operand))
        uops.append(Uop('INTEG', akind=SRC_REG, aidx=12, scale=scale & 0xFF, ctx=ctx,
                        first=first, lower=lower, lower_code=lower_code, **emit))
    # Integrate from a slot and from a bank word, and into a register
    uops.append(Uop('INTEG', akind=SRC_INA, aidx=2, scale=4, ctx=1, first=1, dkind=DST_REG, didx=13))
    uops.append(Uop('INTEG', akind=SRC_BANK, bank=2, addr=0x17, scale=0xF0, ctx=1, didx=1, **emit))
    uops.append(Uop('ADD', akind=SRC_REG, aidx=13, bkind=SRC_IMM, imm=0, **emit))

    # Derivative
    for index, value in enumerate([0x3F800000, 0x40000000, 0xC0400000, 0x7F800000, 0x3F800000]):
        uops.append(load_register(14, value))
        uops.append(Uop('DERIV', akind=SRC_REG, aidx=14, ctx=index % 2, first=int(index < 2),
                        didx=3, **emit))
    uops.append(Uop('DERIV', akind=SRC_INB, aidx=0, ctx=2, first=1, dkind=DST_REG, didx=11))
    uops.append(Uop('DERIV', akind=SRC_INB, aidx=3, ctx=2, first=0, dkind=DST_BANK, bank=3, addr=9))
    uops.append(Uop('ADD', akind=SRC_REG, aidx=11, bkind=SRC_BANK, bank=3, addr=9, **emit))

    distances = forwarding(uops)
    return uops, distances


def forwarding(uops):
    """Appends readers issued exactly L and L + 1 cycles after their writer,
    for every latency class, and returns the distances that the schedule must
    give them."""
    emit = dict(dkind=DST_EMIT)
    distances = []

    # A NOP takes one issue cycle, and the reader stalls up to distance L. The
    # NOPs after each case keep its write edges clear of the next case.
    def pair(producer, consumer, distance):
        uops.append(producer)
        uops.extend(Uop('NOP') for _ in range(distance - 1))
        uops.append(consumer)
        uops.extend(Uop('NOP') for _ in range(9))
        distances.append((producer, consumer, distance))

    for extra in (0, 1):
        # Adder into both operands of the adder
        pair(Uop('ADD', akind=SRC_INA, aidx=2, bkind=SRC_IMM, imm=0x3F800000, dkind=DST_REG, didx=1),
             Uop('SUB', akind=SRC_REG, aidx=1, bkind=SRC_REG, bidx=1, **emit), 3 + extra)
        pair(Uop('SUB', akind=SRC_INB, aidx=1, bkind=SRC_IMM, imm=0x40400000, dkind=DST_REG, didx=2),
             Uop('MUL', akind=SRC_REG, aidx=2, bkind=SRC_REG, bidx=2, didx=1, **emit), 3 + extra)

        # Multiplier into operand A, then operand B
        pair(Uop('MUL', akind=SRC_INA, aidx=3, bkind=SRC_INB, bidx=3, dkind=DST_REG, didx=3),
             Uop('ADD', akind=SRC_REG, aidx=3, bkind=SRC_IMM, imm=0x3F800000, didx=2, **emit), 3 + extra)
        pair(Uop('MUL', akind=SRC_INB, aidx=2, bkind=SRC_IMM, imm=0xC0000000, dkind=DST_REG, didx=4),
             Uop('SUB', akind=SRC_INA, aidx=1, bkind=SRC_REG, bidx=4, didx=3, **emit), 3 + extra)

        # Divide steps with all 40 bits forwarded
        divisor = dict(bkind=SRC_IMM, imm=0x40E00000)
        divt = Uop('DIVT', dkind=DST_REG, didx=7, **divisor)
        divy = Uop('DIVY', akind=SRC_REG, aidx=7, dkind=DST_REG, didx=8, **divisor)
        uops.append(divt)
        uops.extend(Uop('NOP') for _ in range(2 + extra))
        uops.append(divy)
        distances.append((divt, divy, 3 + extra))
        divq = Uop('DIVQ', akind=SRC_INA, aidx=3, bkind=SRC_REG, bidx=8, **emit)
        uops.extend(Uop('NOP') for _ in range(2 + extra))
        uops.append(divq)
        uops.extend(Uop('NOP') for _ in range(9))
        distances.append((divy, divq, 3 + extra))

        # Derivative into the adder and into an integrate
        pair(Uop('DERIV', akind=SRC_INA, aidx=0, ctx=3, first=1, dkind=DST_REG, didx=11),
             Uop('ADD', akind=SRC_REG, aidx=11, bkind=SRC_IMM, imm=0x3F000000, **emit), 7 + extra)
        pair(Uop('DERIV', akind=SRC_INB, aidx=2, ctx=3, first=0, dkind=DST_REG, didx=12),
             Uop('INTEG', akind=SRC_REG, aidx=12, scale=2, ctx=0, first=1, didx=1, **emit), 7 + extra)

        # Integrate into the multiplier and into a derivative
        pair(Uop('INTEG', akind=SRC_INA, aidx=1, scale=3, ctx=1, first=1, dkind=DST_REG, didx=13),
             Uop('MUL', akind=SRC_INB, aidx=0, bkind=SRC_REG, bidx=13, **emit), 8 + extra)
        pair(Uop('INTEG', akind=SRC_INB, aidx=3, scale=0xFE, ctx=1, first=0, lower=-12345,
                 dkind=DST_REG, didx=14),
             Uop('DERIV', akind=SRC_REG, aidx=14, ctx=0, first=1, didx=2, **emit), 8 + extra)

        # Adder into a carry operation's operand A
        pair(Uop('ADD', akind=SRC_INA, aidx=3, bkind=SRC_INB, bidx=0, dkind=DST_REG, didx=5),
             Uop('INTEG', akind=SRC_REG, aidx=5, scale=1, ctx=2, first=1, didx=3, **emit), 3 + extra)

    # Writes that must not be forwarded: a register at or above RF_DEPTH, a
    # source of another kind with the same index, and a different register
    pair(Uop('ADD', akind=SRC_INA, aidx=1, bkind=SRC_IMM, imm=0x3F800000, dkind=DST_REG, didx=20),
         Uop('ADD', akind=SRC_REG, aidx=20, bkind=SRC_REG, bidx=20, **emit), 3)
    pair(Uop('MUL', akind=SRC_INA, aidx=2, bkind=SRC_IMM, imm=0x40000000, dkind=DST_REG, didx=1),
         Uop('ADD', akind=SRC_INA, aidx=1, bkind=SRC_IMM, bidx=1, imm=0x3F800000, **emit), 3)
    pair(Uop('ADD', akind=SRC_INB, aidx=1, bkind=SRC_IMM, imm=0x3F800000, dkind=DST_REG, didx=2),
         Uop('SUB', akind=SRC_INB, aidx=1, bkind=SRC_BANK, bidx=2, bank=2, addr=0x17, **emit), 3)
    pair(Uop('ADD', akind=SRC_INA, aidx=0, bkind=SRC_IMM, imm=0x41000000, dkind=DST_REG, didx=6),
         Uop('SUB', akind=SRC_REG, aidx=5, bkind=SRC_REG, bidx=15, didx=1, **emit), 3)
    # A bank write and an emit at the reader's edge leave the register alone
    pair(Uop('ADD', akind=SRC_INA, aidx=2, bkind=SRC_INB, bidx=2, dkind=DST_BANK, bank=0, addr=5),
         Uop('ADD', akind=SRC_REG, aidx=0, bkind=SRC_REG, bidx=6, didx=2, **emit), 3)
    pair(Uop('ADD', akind=SRC_INA, aidx=3, bkind=SRC_IMM, imm=0x3F800000, didx=0, **emit),
         Uop('ADD', akind=SRC_REG, aidx=0, bkind=SRC_IMM, imm=0, didx=1, **emit), 3)
    return distances


def load_register(index, value):
    """Writes +0 + value into a register. Register 31 always reads zero."""
    return Uop('ADD', akind=SRC_REG, aidx=31, bkind=SRC_IMM, imm=value,
               dkind=DST_REG, didx=index)


def random_values(rng):
    pool = [0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
            0x7FC00000, 0x00800000, 0x80800000, 0x7F7FFFFF, 0x00000005, 0x4B000000]
    if rng.random() < 0.25:
        return rng.choice(pool)
    return (rng.getrandbits(1) << 31) | (rng.randint(100, 154) << 23) | rng.getrandbits(23)


def random_program(rng, count):
    uops = []
    slots_loaded = set()
    for _ in range(count):
        sample = None
        if rng.random() < 0.3 or len(slots_loaded) < 4:
            slot = rng.randrange(4)
            sample = (slot, rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            slots_loaded.add(slot)
        op = rng.choice(['ADD', 'SUB', 'MUL', 'ADD', 'INTEG', 'DERIV', 'NOP', 'DIVT', 'DIVY', 'DIVQ'])
        dkind = rng.choice([DST_REG, DST_REG, DST_EMIT, DST_EMIT, DST_BANK, DST_NONE])
        bank = rng.randrange(4)
        addr = rng.randrange(4)

        def source(allow_immediate):
            kinds = [SRC_REG, SRC_INA, SRC_INB, SRC_BANK] + ([SRC_IMM] if allow_immediate else [])
            return rng.choice(kinds)
        akind = source(False)
        # A carry operation keeps its scale in FIELD, so it has no immediate
        bkind = source(dkind != DST_BANK and akind != SRC_BANK and op not in ('INTEG', 'DERIV'))
        sample_slots = sorted(slots_loaded) if slots_loaded else [0]
        aidx = rng.choice(sample_slots) if akind in (SRC_INA, SRC_INB) else rng.randrange(18)
        bidx = rng.choice(sample_slots) if bkind in (SRC_INA, SRC_INB) else rng.randrange(18)
        uop = Uop(op, dkind=dkind, didx=rng.randrange(18) if dkind == DST_REG else rng.randrange(4),
                  akind=akind, aidx=aidx, bkind=bkind, bidx=bidx,
                  imm=random_values(rng), bank=bank, addr=addr,
                  scale=rng.randint(-40, 40) & 0xFF, last=rng.getrandbits(1),
                  sample=sample, ctx=rng.randrange(4), first=int(rng.random() < 0.2),
                  lower=rng.randint(-(1 << 64), 1 << 64), lower_code=rng.choice([0, 0, 0, 1, 2, 3]))
        uops.append(uop)
    return uops


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write(uops, distances, directory, corrupt):
    lane = Lane()
    end = schedule(uops)
    for producer, consumer, distance in distances:
        if consumer.issue - producer.issue != distance:
            raise SystemExit('schedule gives distance %d where %d is tested'
                             % (consumer.issue - producer.issue, distance))
    rows = [0] * (end + 8)
    for uop in uops:
        lane.run(uop)
        row = uop.issue - 1
        fields = (1 << 11) | (uop.word() << 12) | (uop.addr << 76) | (uop.last << 84)
        if uop.sample:
            slot, a, b = uop.sample
            fields |= (1 << 85) | (slot << 86) | ((a & 0xFFFF) << 88) | ((b & 0xFFFF) << 104)
        if uop.carry():
            fields |= ((1 << 120) | ((uop.op == 8) << 121) | (uop.ctx << 122)
                       | (uop.first << 124) | ((uop.lower & ((1 << 67) - 1)) << 125)
                       | (uop.lower_code << 192))
        rows[row] |= fields
        if uop.bank_read():
            rows[row - 1] |= 1 | (uop.bank << 1) | (uop.addr << 3)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, 'stimulus.hex'), 'w') as handle:
        for row in rows:
            handle.write(f'{row:064x}\n')
    results = sorted(lane.results)
    if corrupt and results:
        edge, tag, last, data = results[len(results) // 2]
        results[len(results) // 2] = (edge, tag, last, data ^ 1)
    with open(os.path.join(directory, 'results.hex'), 'w') as handle:
        for edge, tag, last, data in results:
            handle.write(f'{edge:08x}{tag:01x}{last:01x}{data:08x}\n')
    with open(os.path.join(directory, 'carry.hex'), 'w') as handle:
        for edge, value, code in lane.carry_out:
            handle.write(f'{edge:08x}{code:01x}{value:016x}\n')
    with open(os.path.join(directory, 'saturation.hex'), 'w') as handle:
        for edge in sorted(lane.sat_edges):
            handle.write(f'{edge:08x}\n')
    with open(os.path.join(directory, 'counts.hex'), 'w') as handle:
        handle.write(f'{len(rows):08x}\n{len(results):08x}\n{len(lane.carry_out):08x}\n'
                     f'{len(lane.sat_edges):08x}\n')
    return len(uops), len(results), len(lane.carry_out), len(lane.sat_edges)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('directory')
    parser.add_argument('--program', choices=['directed', 'random'], default='directed')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=2000)
    parser.add_argument('--corrupt', action='store_true',
                        help='flip one expected result bit, to see the bench fail')
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    if arguments.program == 'directed':
        uops, distances = directed()
    else:
        uops, distances = random_program(rng, arguments.count), []
    counts = write(uops, distances, arguments.directory, arguments.corrupt)
    print('uops %d results %d carry %d saturation %d' % counts)


if __name__ == '__main__':
    main()
