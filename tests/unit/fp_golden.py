# -----------------------------------------------------------------------------
# fp_golden.py
# Reference arithmetic for the lane adder and multiplier
# -----------------------------------------------------------------------------
from fractions import Fraction

QNAN = 0x7FC00000
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1

MODE_MUL = 0
MODE_DIVT = 1
MODE_DIVY = 2
MODE_DIVQ = 3

CLASS_NORMAL = 0
CLASS_ZERO = 1
CLASS_INF = 2
CLASS_NAN = 3


# -----------------------------------------------------------------------------
# FP32 fields and rounding
# -----------------------------------------------------------------------------
def unpack(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def fp_class(x):
    _, exponent, fraction = unpack(x)
    if exponent == 0:
        return CLASS_ZERO
    if exponent == 0xFF:
        return CLASS_NAN if fraction else CLASS_INF
    return CLASS_NORMAL


def significand(x):
    return (1 << 23) | (x & 0x7FFFFF)


def magnitude(x):
    """Exact value of a normal or zero operand, subnormals read as zero."""
    _, exponent, _ = unpack(x)
    if exponent == 0:
        return Fraction(0)
    return Fraction(significand(x)) * Fraction(2) ** (exponent - 150)


def signed_value(x):
    value = magnitude(x)
    return -value if x >> 31 else value


def zero(sign):
    return sign << 31


def infinity(sign):
    return (sign << 31) | 0x7F800000


def round_fp32(sign, value):
    """Round a positive exact value to FP32 with an unbounded exponent range."""
    if value == 0:
        return zero(sign)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if value < Fraction(2) ** exponent:
        exponent -= 1
    scaled = value * Fraction(2) ** (23 - exponent)
    quotient, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if twice > scaled.denominator or (twice == scaled.denominator and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient = 1 << 23
        exponent += 1
    biased = exponent + 127
    if biased >= 0xFF:
        return infinity(sign)
    if biased <= 0:
        return zero(sign)
    return (sign << 31) | (biased << 23) | (quotient - (1 << 23))


# -----------------------------------------------------------------------------
# Adder
# -----------------------------------------------------------------------------
def fp_add(a, b, subtract):
    a_sign = (a >> 31) & 1
    b_sign = ((b >> 31) & 1) ^ subtract
    a_class = fp_class(a)
    b_class = fp_class(b)
    if a_class == CLASS_NAN or b_class == CLASS_NAN:
        return QNAN
    if a_class == CLASS_INF and b_class == CLASS_INF:
        return infinity(a_sign) if a_sign == b_sign else QNAN
    if a_class == CLASS_INF:
        return infinity(a_sign)
    if b_class == CLASS_INF:
        return infinity(b_sign)
    total = signed_value(a) + (-magnitude(b) if b_sign else magnitude(b))
    if total == 0:
        return zero(a_sign & b_sign)
    return round_fp32(1 if total < 0 else 0, abs(total))


# -----------------------------------------------------------------------------
# Multiplier
# -----------------------------------------------------------------------------
def fp_mul(a, b):
    a = a & MASK32
    b = b & MASK32
    sign = ((a ^ b) >> 31) & 1
    a_class = fp_class(a)
    b_class = fp_class(b)
    if a_class == CLASS_NAN or b_class == CLASS_NAN:
        return QNAN
    if a_class == CLASS_INF or b_class == CLASS_INF:
        if a_class == CLASS_ZERO or b_class == CLASS_ZERO:
            return QNAN
        return infinity(sign)
    if a_class == CLASS_ZERO or b_class == CLASS_ZERO:
        return zero(sign)
    return round_fp32(sign, magnitude(a) * magnitude(b))


def seed(b):
    fraction = b & 0x7FFFFF
    segment = fraction >> 16
    offset = (fraction >> 6) & 0x3FF
    base = (1 << 31) // (128 + segment)
    slope = base - (1 << 31) // (129 + segment)
    return base - ((slope * offset) >> 10)


def to_signed40(value):
    value &= MASK40
    return value - (1 << 40) if value >> 39 else value


def divt(b):
    b = b & MASK32
    if fp_class(b) != CLASS_NORMAL:
        return 0
    return (significand(b) * seed(b) - (1 << 47)) & MASK40


def divy(t, b):
    b = b & MASK32
    b_class = fp_class(b)
    sign, exponent, _ = unpack(b)
    y28 = 0
    if b_class == CLASS_NORMAL:
        error = to_signed40(t) >> 11
        y28 = ((seed(b) * ((1 << 36) - error)) >> 32) & ((1 << 29) - 1)
    return (b_class << 38) | (sign << 37) | (exponent << 29) | y28


def divq(a, y):
    a = a & MASK32
    y_class = (y >> 38) & 3
    y_sign = (y >> 37) & 1
    y_exponent = (y >> 29) & 0xFF
    y28 = y & ((1 << 29) - 1)
    a_class = fp_class(a)
    sign = ((a >> 31) & 1) ^ y_sign
    if a_class == CLASS_NAN or y_class == CLASS_NAN:
        return QNAN
    if y_class == CLASS_ZERO:
        return QNAN if a_class == CLASS_ZERO else infinity(sign)
    if y_class == CLASS_INF:
        return QNAN if a_class == CLASS_INF else zero(sign)
    if a_class == CLASS_INF:
        return infinity(sign)
    if a_class == CLASS_ZERO:
        return zero(sign)
    product = significand(a) * y28
    a_exponent = ((a >> 23) & 0xFF) - 127
    b_exponent = y_exponent - 127
    return round_fp32(sign, Fraction(product) * Fraction(2) ** (a_exponent - b_exponent - 51))


def fp_mul_mode(mode, a, b):
    if mode == MODE_MUL:
        return fp_mul(a, b)
    if mode == MODE_DIVT:
        return divt(b)
    if mode == MODE_DIVY:
        return divy(a, b)
    return divq(a, b)


# -----------------------------------------------------------------------------
# Quotient error against the exact quotient
# -----------------------------------------------------------------------------
def quotient_error_ulp(a, b, q):
    """Error of q in units in the last place of the exact a / b, or None where
    the exact quotient is not a normal number."""
    if fp_class(a) != CLASS_NORMAL or fp_class(b) != CLASS_NORMAL:
        return None
    exact = abs(magnitude(a) / magnitude(b))
    if exact < Fraction(2) ** -126 or exact >= Fraction(2) ** 128:
        return None
    exponent = exact.numerator.bit_length() - exact.denominator.bit_length()
    if exact < Fraction(2) ** exponent:
        exponent -= 1
    ulp = Fraction(2) ** (exponent - 23)
    if fp_class(q) != CLASS_NORMAL:
        return float("inf")
    if (q >> 31) != ((a ^ b) >> 31) & 1:
        return float("inf")
    return float(abs(magnitude(q) - exact) / ulp)
