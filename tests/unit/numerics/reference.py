# ============================================================================
# reference.py : numerics reference for the datapath unit tests
# ============================================================================

from fractions import Fraction

# ============================================================================
# Encodings
# ============================================================================

FINITE   = 0
INFINITY = 1
NAN      = 2

EXT_ZERO  = 0
EXT_NAN   = NAN << 43
RAW_ZERO  = 0
RAW_NAN   = NAN << 47
FP32_NAN  = 0x7FC00000
FP32_INF  = 0x7F800000
MASK32    = (1 << 32) - 1
MASK36    = (1 << 36) - 1


def ext(value_class, sign, exponent, magnitude):
    assert 0 <= exponent < 1024, f"exponent {exponent} outside 0..1023"
    assert 0 <= magnitude <= MASK32
    return (value_class << 43) | (sign << 42) | (exponent << 32) | magnitude


def raw(value_class, sign, exponent, window):
    assert 0 <= exponent < 1024, f"exponent {exponent} outside 0..1023"
    assert 0 <= window <= MASK36
    return (value_class << 47) | (sign << 46) | (exponent << 36) | window


def ext_fields(word):
    return word >> 43, (word >> 42) & 1, (word >> 32) & 0x3FF, word & MASK32


def raw_fields(word):
    return word >> 47, (word >> 46) & 1, (word >> 36) & 0x3FF, word & MASK36


def ext_infinity(sign):
    return ext(INFINITY, sign, 0, 0)


# ============================================================================
# BF16 product
# ============================================================================

def bf16_multiply(a, b):
    sign = ((a >> 15) ^ (b >> 15)) & 1
    exponent_a = (a >> 7) & 0xFF
    exponent_b = (b >> 7) & 0xFF
    fraction_a = a & 0x7F
    fraction_b = b & 0x7F

    nan_a = exponent_a == 255 and fraction_a != 0
    nan_b = exponent_b == 255 and fraction_b != 0
    infinity_a = exponent_a == 255 and fraction_a == 0
    infinity_b = exponent_b == 255 and fraction_b == 0
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0

    if nan_a or nan_b or (infinity_a and zero_b) or (zero_a and infinity_b):
        return EXT_NAN
    if infinity_a or infinity_b:
        return ext_infinity(sign)
    if zero_a or zero_b:
        return EXT_ZERO

    product = (128 + fraction_a) * (128 + fraction_b)
    if product >> 15:
        return ext(FINITE, sign, exponent_a + exponent_b + 47, product << 16)
    return ext(FINITE, sign, exponent_a + exponent_b + 46, product << 17)


# ============================================================================
# Addition
# ============================================================================

def ext_align_add(x, y):
    class_x, sign_x, exponent_x, magnitude_x = ext_fields(x)
    class_y, sign_y, exponent_y, magnitude_y = ext_fields(y)

    if class_x == NAN or class_y == NAN:
        return RAW_NAN
    if class_x == INFINITY and class_y == INFINITY and sign_x != sign_y:
        return RAW_NAN
    if class_x == INFINITY:
        return raw(INFINITY, sign_x, 0, 0)
    if class_y == INFINITY:
        return raw(INFINITY, sign_y, 0, 0)

    if magnitude_x == 0:
        return raw(FINITE, sign_y, exponent_y, magnitude_y << 3) if magnitude_y else RAW_ZERO
    if magnitude_y == 0:
        return raw(FINITE, sign_x, exponent_x, magnitude_x << 3)

    if exponent_y > exponent_x:
        big = (sign_y, exponent_y, magnitude_y)
        small = (sign_x, exponent_x, magnitude_x)
    else:
        big = (sign_x, exponent_x, magnitude_x)
        small = (sign_y, exponent_y, magnitude_y)

    distance = big[1] - small[1]
    window_big = big[2] << 3
    window_small = (small[2] << 3) >> distance if distance < 35 else 0

    if big[0] == small[0]:
        total, sign = window_big + window_small, big[0]
    elif window_small > window_big:
        total, sign = window_small - window_big, small[0]
    else:
        total, sign = window_big - window_small, big[0]

    if total == 0:
        return RAW_ZERO
    return raw(FINITE, sign, big[1], total)


def ext_normalize(word):
    value_class, sign, exponent, window = raw_fields(word)
    if value_class == NAN:
        return EXT_NAN
    if value_class == INFINITY:
        return ext_infinity(sign)
    if window == 0:
        return EXT_ZERO

    leading = window.bit_length() - 1
    magnitude = ((window << (35 - leading)) >> 4) & MASK32
    return ext(FINITE, sign, exponent + leading - 34, magnitude)


def ext_add(x, y):
    return ext_normalize(ext_align_add(x, y))


# ============================================================================
# FP32 conversions
# ============================================================================

def fp32_to_ext(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    if exponent == 255:
        return EXT_NAN if fraction else ext_infinity(sign)
    if exponent != 0:
        return ext(FINITE, sign, exponent + 173, ((1 << 23) | fraction) << 8)
    if fraction == 0:
        return EXT_ZERO
    leading = fraction.bit_length() - 1
    return ext(FINITE, sign, 151 + leading, fraction << (31 - leading))


def ext_to_fp32(word):
    value_class, sign, exponent, magnitude = ext_fields(word)
    if value_class == NAN:
        return FP32_NAN
    if value_class == INFINITY:
        return (sign << 31) | FP32_INF
    if magnitude == 0:
        return 0

    e = exponent - 173
    if e >= 255:
        return (sign << 31) | FP32_INF

    if e >= 1:
        kept = magnitude >> 8
        round_bit = (magnitude >> 7) & 1
        sticky = magnitude & 0x7F
        base = (e << 23) | (kept & 0x7FFFFF)
    else:
        round_position = 8 - e
        base = magnitude >> (9 - e)
        round_bit = (magnitude >> round_position) & 1
        sticky = magnitude & ((1 << round_position) - 1)

    # the carry runs on into the exponent field
    if round_bit and (sticky or base & 1):
        base += 1
    if base == 0:
        return 0
    if base >> 23 >= 255:
        return (sign << 31) | FP32_INF
    return (sign << 31) | base


# ============================================================================
# Element and merge
# ============================================================================

def element_sum(products):
    partial = [EXT_ZERO, EXT_ZERO]
    for index, product in enumerate(products):
        partial[index % 2] = ext_add(partial[index % 2], product)
    return ext_add(partial[0], partial[1])


def merge(total, stored):
    """Rounded FP32 of total + stored, with stored None on a First k-tile."""
    previous = EXT_ZERO if stored is None else fp32_to_ext(stored)
    return ext_to_fp32(ext_add(total, previous))


# ============================================================================
# Exact values
# ============================================================================

def ext_value(word):
    value_class, sign, exponent, magnitude = ext_fields(word)
    assert value_class == FINITE
    value = Fraction(magnitude) * Fraction(2) ** (exponent - 331)
    return -value if sign else value


def bf16_value(bits):
    exponent = (bits >> 7) & 0xFF
    assert exponent != 255
    if exponent == 0:
        return Fraction(0)
    value = Fraction(128 + (bits & 0x7F)) * Fraction(2) ** (exponent - 134)
    return -value if bits >> 15 else value


def fp32_value(bits):
    exponent = (bits >> 23) & 0xFF
    assert exponent != 255
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        value = Fraction(fraction) * Fraction(2) ** -149
    else:
        value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def round_exact_to_fp32(value):
    """Nearest FP32 to an exact rational, ties to even, by search on the grid."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    if magnitude >= Fraction(2) ** 128:
        return (sign << 31) | FP32_INF

    exponent = max(magnitude.numerator.bit_length() - magnitude.denominator.bit_length() + 1, -125)
    while exponent > -125 and magnitude < Fraction(2) ** (exponent - 1):
        exponent -= 1
    while magnitude >= Fraction(2) ** exponent:
        exponent += 1

    # grid of spacing 2^(exponent - 24), subnormals share the spacing 2^-149
    spacing = Fraction(2) ** max(exponent - 24, -149)
    steps = magnitude / spacing
    lower = steps.numerator // steps.denominator
    remainder = steps - lower
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and lower & 1):
        lower += 1
    rounded = lower * spacing
    if rounded == 0:
        return 0
    if rounded >= Fraction(2) ** 128 - Fraction(2) ** 103:
        return (sign << 31) | FP32_INF
    bits = grid_fp32_bits(rounded)
    return (sign << 31) | bits


def grid_fp32_bits(value):
    """Bits of a positive value that lies exactly on the FP32 grid."""
    if value < Fraction(2) ** -126:
        fraction = value / Fraction(2) ** -149
        assert fraction.denominator == 1
        return int(fraction)
    exponent = 0
    while value >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while value < Fraction(2) ** exponent:
        exponent -= 1
    significand = value / Fraction(2) ** (exponent - 23)
    assert significand.denominator == 1
    return ((exponent + 127) << 23) | (int(significand) - (1 << 23))
