import math
from fractions import Fraction

POSITIVE_ZERO = 0x0000
NEGATIVE_ZERO = 0x8000
ONE = 0x3C00
POSITIVE_INFINITY = 0x7C00
NEGATIVE_INFINITY = 0xFC00
CANONICAL_NAN = 0x7E00
SMALLEST_NORMAL = 0x0400

SIGN_BIT = 0x8000
EXPONENT_MASK = 0x7C00
FRACTION_MASK = 0x03FF

MIN_EXPONENT = -24  # exponent of the subnormal step
DIVISION_EXTRA_BITS = 16


# CLASSIFICATION

def is_nan(bits):
    return (bits & 0x7FFF) > POSITIVE_INFINITY


def is_infinite(bits):
    return (bits & 0x7FFF) == POSITIVE_INFINITY


def is_zero(bits):
    return (bits & 0x7FFF) == 0


def sign_of(bits):
    return (bits >> 15) & 1


def _decode(bits):
    exponent_field = (bits >> 10) & 0x1F
    fraction = bits & FRACTION_MASK
    if exponent_field == 0:
        return fraction, MIN_EXPONENT
    return fraction | 0x400, exponent_field - 25


def _scaled(bits):
    # signed integer in units of 2**-24, exact for every finite value
    significand, exponent = _decode(bits)
    magnitude = significand << (exponent - MIN_EXPONENT)
    return -magnitude if bits & SIGN_BIT else magnitude


# ROUNDING

def round_to_fp16(sign, significand, exponent):
    """Round sign * significand * 2**exponent to binary16, nearest even."""
    if significand == 0:
        return sign << 15

    leading = significand.bit_length() - 1 + exponent
    unit = max(leading, -14) - 10
    shift = unit - exponent

    if shift <= 0:
        rounded = significand << -shift
    else:
        rounded = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1
        if rounded == 0x800:
            rounded = 0x400
            unit += 1

    biased = unit + 25
    if biased >= 31:
        return (sign << 15) | POSITIVE_INFINITY

    # a subnormal that rounds up to 0x400 lands on the smallest normal by itself
    if rounded < 0x400:
        return (sign << 15) | rounded
    return (sign << 15) | (biased << 10) | (rounded - 0x400)


# ARITHMETIC

def add(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    if is_infinite(a) or is_infinite(b):
        if is_infinite(a) and is_infinite(b) and (a ^ b) & SIGN_BIT:
            return CANONICAL_NAN
        return a if is_infinite(a) else b

    total = _scaled(a) + _scaled(b)
    if total == 0:
        return NEGATIVE_ZERO if (a & b & SIGN_BIT) else POSITIVE_ZERO
    return round_to_fp16(1 if total < 0 else 0, abs(total), MIN_EXPONENT)


def sub(a, b):
    return add(a, b ^ SIGN_BIT)


def mul(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    sign = sign_of(a) ^ sign_of(b)
    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return (sign << 15) | POSITIVE_INFINITY
    if is_zero(a) or is_zero(b):
        return sign << 15

    significand_a, exponent_a = _decode(a)
    significand_b, exponent_b = _decode(b)
    return round_to_fp16(sign, significand_a * significand_b, exponent_a + exponent_b)


def div(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    sign = sign_of(a) ^ sign_of(b)
    if is_infinite(a):
        if is_infinite(b):
            return CANONICAL_NAN
        return (sign << 15) | POSITIVE_INFINITY
    if is_infinite(b):
        return sign << 15
    if is_zero(b):
        if is_zero(a):
            return CANONICAL_NAN
        return (sign << 15) | POSITIVE_INFINITY
    if is_zero(a):
        return sign << 15

    significand_a, exponent_a = _decode(a)
    significand_b, exponent_b = _decode(b)

    # The scaled quotient keeps at least 27 bits, and the remainder becomes a sticky bit
    # below them, so the single rounding sees every bit that was cut off.
    scale = DIVISION_EXTRA_BITS + 11 - significand_a.bit_length() + significand_b.bit_length()
    quotient, remainder = divmod(significand_a << scale, significand_b)
    significand = (quotient << 1) | (1 if remainder else 0)
    return round_to_fp16(sign, significand, exponent_a - exponent_b - scale - 1)


def greater(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) > _order_key(b)


def _order_key(bits):
    magnitude = bits & 0x7FFF
    return -magnitude if bits & SIGN_BIT else magnitude


# CONVERSION

def to_fraction(bits):
    if is_nan(bits) or is_infinite(bits):
        raise ValueError("0x%04x has no rational value" % bits)
    return Fraction(_scaled(bits), 1 << -MIN_EXPONENT)


def to_float(bits):
    if is_nan(bits):
        return float("nan")
    if is_infinite(bits):
        return float("-inf") if bits & SIGN_BIT else float("inf")
    value = float(to_fraction(bits))
    return -0.0 if bits == NEGATIVE_ZERO else value


def from_fraction(value):
    value = Fraction(value)
    sign = 1 if value < 0 else 0
    value = abs(value)
    if value == 0:
        return POSITIVE_ZERO

    numerator = value.numerator
    denominator = value.denominator
    scale = DIVISION_EXTRA_BITS + 11 - numerator.bit_length() + denominator.bit_length()
    if scale >= 0:
        quotient, remainder = divmod(numerator << scale, denominator)
    else:
        quotient, remainder = divmod(numerator, denominator << -scale)
    significand = (quotient << 1) | (1 if remainder else 0)
    return round_to_fp16(sign, significand, -scale - 1)


def from_float(value):
    value = float(value)
    if value != value:
        return CANONICAL_NAN
    if value in (float("inf"), float("-inf")):
        return NEGATIVE_INFINITY if value < 0 else POSITIVE_INFINITY
    if value == 0.0:
        return NEGATIVE_ZERO if math.copysign(1.0, value) < 0 else POSITIVE_ZERO
    return from_fraction(Fraction(value))
