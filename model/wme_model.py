# -----------------------------------------------------------------------------
# wme_model.py
# Bit-exact reference model of the waveform math engine
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

OP_NOP   = 0
OP_ADD   = 1
OP_SUB   = 2
OP_MUL   = 3
OP_DIVT  = 4
OP_DIVY  = 5
OP_DIVQ  = 6
OP_INTEG = 7
OP_DERIV = 8

OPCODES = {
    "NOP":   OP_NOP,
    "ADD":   OP_ADD,
    "SUB":   OP_SUB,
    "MUL":   OP_MUL,
    "DIVT":  OP_DIVT,
    "DIVY":  OP_DIVY,
    "DIVQ":  OP_DIVQ,
    "INTEG": OP_INTEG,
    "DERIV": OP_DERIV,
}

DST_NONE = 0
DST_REG  = 1
DST_BANK = 2
DST_EMIT = 3

SRC_REG  = 0
SRC_INA  = 1
SRC_INB  = 2
SRC_BANK = 3
SRC_IMM  = 4

NF_NONE = 0
NF_PINF = 1
NF_NINF = 2
NF_NAN  = 3

CLASS_NORMAL = 0
CLASS_ZERO   = 1
CLASS_INF    = 2
CLASS_NAN    = 3

FP_QNAN = 0x7FC00000
FP_PINF = 0x7F800000
FP_NINF = 0xFF800000
FP_ONE  = 0x3F800000
FP_MAX  = 0x7F7FFFFF

MASK32    = (1 << 32) - 1
MASK40    = (1 << 40) - 1
INT64_MAX = (1 << 63) - 1
INT64_MIN = -(1 << 63)

RF_DEPTH   = 16
BANK_WORDS = 256
LANES      = 4
SLOTS      = 4
CONTEXTS   = 4


# -----------------------------------------------------------------------------
# FP32 encoding
# -----------------------------------------------------------------------------

def fp32_sign(bits):
    return (bits >> 31) & 1


def fp32_exponent_field(bits):
    return (bits >> 23) & 0xFF


def fp32_fraction(bits):
    return bits & 0x7FFFFF


def fp32_is_nan(bits):
    return fp32_exponent_field(bits) == 0xFF and fp32_fraction(bits) != 0


def fp32_is_inf(bits):
    return fp32_exponent_field(bits) == 0xFF and fp32_fraction(bits) == 0


def fp32_is_zero(bits):
    # Subnormal operands read as zero of the same sign
    return fp32_exponent_field(bits) == 0


def fp32_significand(bits):
    """M(x): the 24-bit significand of a normal value, in units of 2^-23."""
    return (1 << 23) | fp32_fraction(bits)


def fp32_unbiased_exponent(bits):
    return fp32_exponent_field(bits) - 127


def fp32_zero(sign):
    return sign << 31


def fp32_inf(sign):
    return FP_NINF if sign else FP_PINF


def fp32_round(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent to FP32 (magnitude a non-negative integer).

    Rounding is to nearest even with an unbounded exponent range, followed by
    flush to zero below 2^-126 and overflow to infinity above the largest
    finite value.
    """
    if magnitude == 0:
        return fp32_zero(sign)

    shift = magnitude.bit_length() - 24
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (significand & 1)):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    else:
        significand = magnitude << -shift
    unbiased = exponent + shift + 23

    if unbiased > 127:
        return fp32_inf(sign)
    if unbiased < -126:
        return fp32_zero(sign)
    return (sign << 31) | ((unbiased + 127) << 23) | (significand & 0x7FFFFF)


def fp32_value(numerator, exponent=0):
    """FP32 encoding of the integer numerator times 2^exponent, rounded."""
    sign = 1 if numerator < 0 else 0
    return fp32_round(sign, abs(numerator), exponent)


def fp32_to_dyadic(bits):
    """Finite FP32 value as (signed integer, exponent), subnormals as zero."""
    if fp32_is_zero(bits):
        return 0, 0
    magnitude = fp32_significand(bits)
    exponent = fp32_exponent_field(bits) - 150
    if fp32_sign(bits):
        magnitude = -magnitude
    return magnitude, exponent


def int16_to_fp32(sample):
    return fp32_value(sample)


def fp32_text(bits):
    """Readable form of an FP32 value, for messages only."""
    if fp32_is_nan(bits):
        return "NaN"
    if fp32_is_inf(bits):
        return "-inf" if fp32_sign(bits) else "+inf"
    value, exponent = fp32_to_dyadic(bits)
    if value == 0:
        return "-0" if fp32_sign(bits) else "+0"
    return repr(value * 2.0 ** exponent)


# -----------------------------------------------------------------------------
# Adder and multiplier
# -----------------------------------------------------------------------------

def fp_add(a, b):
    a &= MASK32
    b &= MASK32
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP_QNAN

    sign_a = fp32_sign(a)
    sign_b = fp32_sign(b)
    if fp32_is_inf(a) and fp32_is_inf(b):
        return fp32_inf(sign_a) if sign_a == sign_b else FP_QNAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    if fp32_is_zero(a) and fp32_is_zero(b):
        return fp32_zero(sign_a & sign_b)

    value_a, exponent_a = fp32_to_dyadic(a)
    value_b, exponent_b = fp32_to_dyadic(b)
    if value_a == 0:
        exponent_a = exponent_b
    if value_b == 0:
        exponent_b = exponent_a
    exponent = min(exponent_a, exponent_b)
    total = (value_a << (exponent_a - exponent)) + (value_b << (exponent_b - exponent))

    # An exact zero sum of nonzero operands is +0
    if total == 0:
        return fp32_zero(0)
    return fp32_round(1 if total < 0 else 0, abs(total), exponent)


def fp_sub(a, b):
    return fp_add(a, (b & MASK32) ^ 0x80000000)


def fp_mul(a, b):
    a &= MASK32
    b &= MASK32
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP_QNAN

    sign = fp32_sign(a) ^ fp32_sign(b)
    if fp32_is_inf(a) or fp32_is_inf(b):
        if fp32_is_zero(a) or fp32_is_zero(b):
            return FP_QNAN
        return fp32_inf(sign)
    if fp32_is_zero(a) or fp32_is_zero(b):
        return fp32_zero(sign)

    value_a, exponent_a = fp32_to_dyadic(a)
    value_b, exponent_b = fp32_to_dyadic(b)
    return fp32_round(sign, abs(value_a * value_b), exponent_a + exponent_b)


# -----------------------------------------------------------------------------
# Divide steps
# -----------------------------------------------------------------------------

def divisor_class(bits):
    if fp32_is_nan(bits):
        return CLASS_NAN
    if fp32_is_inf(bits):
        return CLASS_INF
    if fp32_is_zero(bits):
        return CLASS_ZERO
    return CLASS_NORMAL


def seed_segment(index):
    c0 = (1 << 31) // (128 + index)
    c1 = c0 - (1 << 31) // (129 + index)
    return c0, c1


def reciprocal_seed(bits):
    """y0 in units of 2^-24, from the fraction of b alone."""
    fraction = fp32_fraction(bits)
    index = fraction >> 16
    position = (fraction >> 6) & 0x3FF
    c0, c1 = seed_segment(index)
    return c0 - ((c1 * position) >> 10)


def to_signed40(value):
    value &= MASK40
    return value - (1 << 40) if value >> 39 else value


def div_t(b):
    b &= MASK32
    if divisor_class(b) != CLASS_NORMAL:
        return 0
    t = fp32_significand(b) * reciprocal_seed(b) - (1 << 47)
    return t & MASK40


def div_y(t, b):
    b &= MASK32
    klass = divisor_class(b)
    y28 = 0
    if klass == CLASS_NORMAL:
        e = to_signed40(t) >> 11
        product = reciprocal_seed(b) * ((1 << 36) - e)
        y28 = (product >> 32) & ((1 << 29) - 1)
    return (klass << 38) | (fp32_sign(b) << 37) | (fp32_exponent_field(b) << 29) | y28


def div_q(a, y):
    a &= MASK32
    y &= MASK40
    klass = (y >> 38) & 3
    sign = fp32_sign(a) ^ ((y >> 37) & 1)
    exponent_field_b = (y >> 29) & 0xFF
    y28 = y & ((1 << 29) - 1)

    if fp32_is_nan(a) or klass == CLASS_NAN:
        return FP_QNAN
    if klass == CLASS_ZERO:
        return FP_QNAN if fp32_is_zero(a) else fp32_inf(sign)
    if klass == CLASS_INF:
        return FP_QNAN if fp32_is_inf(a) else fp32_zero(sign)
    if fp32_is_inf(a):
        return fp32_inf(sign)
    if fp32_is_zero(a):
        return fp32_zero(sign)

    product = fp32_significand(a) * y28
    exponent = fp32_unbiased_exponent(a) - (exponent_field_b - 127) - 51
    return fp32_round(sign, product, exponent)


def divide(a, b):
    """Quotient of the three divide steps issued back to back."""
    t = div_t(b)
    y = div_y(t, b)
    return div_q(a, y)


# -----------------------------------------------------------------------------
# Integrator and derivative
# -----------------------------------------------------------------------------

def sat64(value):
    return max(INT64_MIN, min(INT64_MAX, value))


def nonfinite_code(bits):
    if fp32_is_nan(bits):
        return NF_NAN
    if fp32_is_inf(bits):
        return NF_NINF if fp32_sign(bits) else NF_PINF
    return NF_NONE


def combine_codes(first, second):
    if first == NF_NONE:
        return second
    if second == NF_NONE:
        return first
    if first == second:
        return first
    return NF_NAN


def code_value(code):
    return {NF_PINF: FP_PINF, NF_NINF: FP_NINF, NF_NAN: FP_QNAN}[code]


def round_half_even_shift(value, shift):
    """Round value * 2^-shift to the nearest integer, ties to even (shift > 0)."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def integ_fixed(bits, scale):
    """F = A * 2^s as a saturated integer, with the operand's non-finite code.

    Returns (F, code, saturated).
    """
    bits &= MASK32
    code = nonfinite_code(bits)
    if code != NF_NONE:
        return 0, code, False
    value, exponent = fp32_to_dyadic(bits)
    shift = exponent + scale
    if shift >= 0:
        fixed = value << shift
    else:
        fixed = round_half_even_shift(value, -shift)
    saturated = sat64(fixed)
    return saturated, NF_NONE, saturated != fixed


def fixed_to_fp32(value, scale):
    return fp32_round(1 if value < 0 else 0, abs(value), -scale)


class CarryContext:
    def __init__(self):
        self.clear()

    def clear(self):
        self.clear_sum()
        self.previous = 0

    def clear_sum(self):
        self.sum = 0
        self.code = NF_NONE


def integ_block(context, operands, scale):
    """One INTEG block on a context. Returns (lane results, saturation seen)."""
    saturation = False
    fixed = []
    codes = []
    for bits in operands:
        value, code, saturated = integ_fixed(bits, scale)
        fixed.append(value)
        codes.append(code)
        saturation |= saturated

    results = []
    partial = context.sum
    code = context.code
    for lane in range(LANES):
        partial += fixed[lane]
        code = combine_codes(code, codes[lane])
        lane_sum = sat64(partial)
        saturation |= lane_sum != partial
        if code != NF_NONE:
            results.append(code_value(code))
        else:
            results.append(fixed_to_fp32(lane_sum, scale))

    block_sum = context.sum + sum(fixed)
    context.sum = sat64(block_sum)
    saturation |= context.sum != block_sum
    context.code = code
    return results, saturation


def deriv_block(context, operands, first_block):
    previous = operands[0] if first_block else context.previous
    results = []
    for lane in range(LANES):
        results.append(fp_sub(operands[lane], previous))
        previous = operands[lane]
    context.previous = operands[LANES - 1] & MASK32
    return results


# -----------------------------------------------------------------------------
# Aligner
# -----------------------------------------------------------------------------

def to_int16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >> 15 else value


def beat_pairs(data):
    """The four (A, B) sample pairs of a 128-bit beat."""
    pairs = []
    for lane in range(LANES):
        word = (data >> (32 * lane)) & MASK32
        pairs.append((to_int16(word), to_int16(word >> 16)))
    return pairs


def pack_beat(pairs):
    data = 0
    for lane, (sample_a, sample_b) in enumerate(pairs):
        word = (sample_a & 0xFFFF) | ((sample_b & 0xFFFF) << 16)
        data |= word << (32 * lane)
    return data


class Block:
    def __init__(self, index, last, pairs):
        self.index = index
        self.last = last
        self.pairs = pairs


def deskew_record(beats, skew):
    """Blocks of one record of beats (data words), after removing the skew."""
    delay_a = -skew if skew < 0 else 0
    delay_b = skew if skew > 0 else 0
    samples_a = []
    samples_b = []
    for data in beats:
        for sample_a, sample_b in beat_pairs(data):
            samples_a.append(sample_a)
            samples_b.append(sample_b)

    blocks = []
    for index in range(len(beats)):
        pairs = []
        for lane in range(LANES):
            n = 4 * index + lane
            sample_a = samples_a[n - delay_a] if n >= delay_a else 0
            sample_b = samples_b[n - delay_b] if n >= delay_b else 0
            pairs.append((sample_a, sample_b))
        blocks.append(Block(index, index == len(beats) - 1, pairs))
    return blocks


def deskew(beats, skew):
    """Aligned blocks of a beat stream, beats given as (last, data)."""
    blocks = []
    record = []
    for last, data in beats:
        record.append(data)
        if last:
            blocks.extend(deskew_record(record, skew))
            record = []
    if record:
        raise ValueError("beat stream ends inside a record")
    return blocks


# -----------------------------------------------------------------------------
# Micro-operations
# -----------------------------------------------------------------------------

class MicroOp:
    def __init__(self, entry):
        self.opcode = (entry >> 60) & 0xF
        self.consume = (entry >> 59) & 1
        self.last = (entry >> 58) & 1
        self.slot = (entry >> 56) & 3
        self.context = (entry >> 54) & 3
        self.dkind = (entry >> 52) & 3
        self.didx = (entry >> 47) & 0x1F
        self.akind = (entry >> 45) & 3
        self.aidx = (entry >> 40) & 0x1F
        self.bkind = (entry >> 37) & 7
        self.bidx = (entry >> 32) & 0x1F
        self.field = entry & MASK32
        self.bank = (self.field >> 30) & 3
        self.relative = (self.field >> 29) & 1
        self.offset = (self.field >> 21) & 0xFF
        scale = (self.field >> 13) & 0xFF
        self.scale = scale - 0x100 if scale >> 7 else scale

    def uses_bank(self):
        return self.akind == SRC_BANK or self.bkind == SRC_BANK or self.dkind == DST_BANK


def reg(number):
    return (SRC_REG, number)


def in_a(slot):
    return (SRC_INA, slot)


def in_b(slot):
    return (SRC_INB, slot)


def imm(bits):
    return (SRC_IMM, 0, bits)


BANK = (SRC_BANK, 0)
NO_DEST = (DST_NONE, 0)
TO_BANK = (DST_BANK, 0)


def to_reg(number):
    return (DST_REG, number)


def emit(tag):
    return (DST_EMIT, tag)


def assemble(opcode, dest=NO_DEST, a=reg(0), b=reg(0), consume=False, last=False,
             slot=0, context=0, bank=0, relative=False, offset=0, scale=0):
    """64-bit operation list entry from named fields."""
    if isinstance(opcode, str):
        opcode = OPCODES[opcode]
    if a[0] not in (SRC_REG, SRC_INA, SRC_INB, SRC_BANK):
        raise ValueError("source A cannot be an immediate")

    if b[0] == SRC_IMM:
        if a[0] == SRC_BANK or dest[0] == DST_BANK:
            raise ValueError("an entry with an immediate cannot address a bank")
        field = b[2] & MASK32
    else:
        field = (bank & 3) << 30
        field |= (1 if relative else 0) << 29
        field |= (offset & 0xFF) << 21
        field |= (scale & 0xFF) << 13

    entry = (opcode & 0xF) << 60
    entry |= (1 if consume else 0) << 59
    entry |= (1 if last else 0) << 58
    entry |= (slot & 3) << 56
    entry |= (context & 3) << 54
    entry |= (dest[0] & 3) << 52
    entry |= (dest[1] & 0x1F) << 47
    entry |= (a[0] & 3) << 45
    entry |= (a[1] & 0x1F) << 40
    entry |= (b[0] & 7) << 37
    entry |= (b[1] & 0x1F) << 32
    entry |= field
    return entry


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    """Untimed engine model that gives the egress beats of a program.

    Registers, banks, input slots and the operation list keep their contents
    from one run to the next, as they do between phases without a reset.
    """

    def __init__(self, rf_depth=RF_DEPTH):
        self.rf_depth = rf_depth
        self.registers = [[None] * rf_depth for _ in range(LANES)]
        self.banks = [[[None] * BANK_WORDS for _ in range(4)] for _ in range(LANES)]
        self.slots = [None] * SLOTS
        self.contexts = [CarryContext() for _ in range(CONTEXTS)]
        self.oplist = [0] * 256
        self.status_sat = False
        self.issued = 0
        self.squashed = 0

    def load_program(self, start, entries):
        for index, entry in enumerate(entries):
            self.oplist[start + index] = entry

    # Operands

    def read_register(self, lane, number):
        if number >= self.rf_depth:
            return 0
        value = self.registers[lane][number]
        if value is None:
            raise ValueError(f"register {number} read before any write")
        return value

    def read_bank(self, lane, bank, address):
        word = self.banks[lane][bank][address]
        if word is None:
            raise ValueError(f"bank {bank} word {address} read before any write")
        return word

    def read_source(self, lane, kind, index, op, address, valid):
        if kind == SRC_REG:
            return self.read_register(lane, index)
        if kind in (SRC_INA, SRC_INB):
            # Refuse an empty slot, which still holds an older block of undefined use
            if not valid[index & 3]:
                raise ValueError(f"input slot {index & 3} read while empty")
            sample_a, sample_b = self.slots[index & 3].pairs[lane]
            return int16_to_fp32(sample_a if kind == SRC_INA else sample_b)
        if kind == SRC_BANK:
            return self.read_bank(lane, op.bank, address)
        if kind == SRC_IMM:
            return op.field
        return 0

    def read_operands(self, kind, index, op, address, valid):
        return [self.read_source(lane, kind, index, op, address, valid) for lane in range(LANES)]

    def bank_address(self, op, block, seglen):
        if not op.relative:
            return op.offset
        length = seglen if seglen else 256
        return (op.offset + block.index % length) % 256

    # Execution

    def execute(self, op, valid, seglen):
        block = self.slots[op.slot]
        address = self.bank_address(op, block, seglen) if op.uses_bank() else None
        reads_a = op.opcode in (OP_ADD, OP_SUB, OP_MUL, OP_DIVY, OP_DIVQ, OP_INTEG, OP_DERIV)
        reads_b = op.opcode in (OP_ADD, OP_SUB, OP_MUL, OP_DIVT, OP_DIVY, OP_DIVQ)
        if reads_a:
            operands_a = [value & MASK40 for value in self.read_operands(op.akind, op.aidx, op, address, valid)]
        if reads_b:
            operands_b = [value & MASK40 for value in self.read_operands(op.bkind, op.bidx, op, address, valid)]

        if op.opcode == OP_ADD:
            results = [fp_add(a, b) for a, b in zip(operands_a, operands_b)]
        elif op.opcode == OP_SUB:
            results = [fp_sub(a, b) for a, b in zip(operands_a, operands_b)]
        elif op.opcode == OP_MUL:
            results = [fp_mul(a, b) for a, b in zip(operands_a, operands_b)]
        elif op.opcode == OP_DIVT:
            results = [div_t(b) for b in operands_b]
        elif op.opcode == OP_DIVY:
            results = [div_y(a, b) for a, b in zip(operands_a, operands_b)]
        elif op.opcode == OP_DIVQ:
            results = [div_q(a, b) for a, b in zip(operands_a, operands_b)]
        elif op.opcode == OP_INTEG:
            context = self.contexts[op.context]
            if block.index == 0:
                context.clear_sum()
            results, saturation = integ_block(context, [a & MASK32 for a in operands_a], op.scale)
            self.status_sat |= saturation
        elif op.opcode == OP_DERIV:
            context = self.contexts[op.context]
            results = deriv_block(context, [a & MASK32 for a in operands_a], block.index == 0)
        else:
            return None

        if op.dkind == DST_REG and op.didx < self.rf_depth:
            for lane in range(LANES):
                self.registers[lane][op.didx] = results[lane] & MASK40
        elif op.dkind == DST_BANK:
            for lane in range(LANES):
                self.banks[lane][op.bank][address] = results[lane] & MASK40
        elif op.dkind == DST_EMIT:
            data = 0
            for lane in range(LANES):
                data |= (results[lane] & MASK32) << (32 * lane)
            return (1 if (op.last and block.last) else 0, op.didx & 3, data)
        return None

    def run(self, start, end, skew, seglen, beats):
        """Run passes over a beat stream of whole records.

        beats is a list of (last, data). Returns the egress beats as
        (last, tag, data) in issue order.
        """
        if not 0 <= start <= end <= 255:
            raise ValueError("START and END must satisfy 0 <= START <= END <= 255")
        program = [MicroOp(self.oplist[index]) for index in range(start, end + 1)]
        if not any(op.consume for op in program):
            raise ValueError("a program without CONSUME never finishes a record")

        if not -1023 <= skew <= 1023:
            raise ValueError("SKEW must lie in -1023 to +1023")
        blocks = deskew(beats, skew)
        egress = []
        position = 0
        while position < len(blocks):
            valid = [False] * SLOTS
            ended = False
            for op in program:

                # Consume
                if op.consume:
                    if ended:
                        valid[op.slot] = False
                    else:
                        block = blocks[position]
                        position += 1
                        self.slots[op.slot] = block
                        valid[op.slot] = True
                        ended = block.last

                # Squash or issue
                if not valid[op.slot]:
                    self.squashed += 1
                    continue
                self.issued += 1
                beat = self.execute(op, valid, seglen)
                if beat is not None:
                    egress.append(beat)
        return egress
