# ============================================================================
# numerics.py : BF16 products, extended sums and FP32 rounding
# ============================================================================

from fractions import Fraction
from typing import NamedTuple

# ============================================================================
# Formats
# ============================================================================

FINITE   = 0
INFINITY = 1
NAN      = 2

EXTENDED_BIAS    = 331
EXPONENT_MAX     = 1023
FP32_BIAS_OFFSET = 173
FP32_NAN         = 0x7FC00000
FP32_INFINITY    = 0x7F800000
FP32_SIGN        = 0x80000000

# product exponent offsets, P[15] = 1 and P[15] = 0
PRODUCT_OFFSET_HIGH = 47
PRODUCT_OFFSET_LOW  = 46


class Ext(NamedTuple):
    value_class: int
    sign: int
    exponent: int
    magnitude: int

    def encode(self):
        return encode_ext(self)


class Raw(NamedTuple):
    value_class: int
    sign: int
    exponent: int
    sum: int

    def encode(self):
        return encode_raw(self)


ZERO     = Ext(FINITE, 0, 0, 0)
NAN_EXT  = Ext(NAN, 0, 0, 0)
RAW_ZERO = Raw(FINITE, 0, 0, 0)
RAW_NAN  = Raw(NAN, 0, 0, 0)


def infinity(sign):
    return Ext(INFINITY, sign, 0, 0)


# ============================================================================
# Vector layouts
# ============================================================================

def encode_ext(value):
    """45 bits: class[44:43], sign[42], exponent[41:32], magnitude[31:0]."""
    value_class, sign, exponent, magnitude = value
    assert 0 <= value_class <= 2
    assert 0 <= exponent <= EXPONENT_MAX
    assert 0 <= magnitude < 1 << 32
    return (value_class << 43) | (sign << 42) | (exponent << 32) | magnitude


def decode_ext(bits):
    assert 0 <= bits < 1 << 45
    value_class = bits >> 43
    if value_class == 3:
        raise ValueError(f"class 3 in extended value {bits:#013x}")
    return Ext(value_class, (bits >> 42) & 1, (bits >> 32) & 0x3FF, bits & 0xFFFFFFFF)


def encode_raw(value):
    """49 bits: class[48:47], sign[46], exponent[45:36], sum[35:0]."""
    value_class, sign, exponent, total = value
    assert 0 <= value_class <= 2
    assert 0 <= exponent <= EXPONENT_MAX
    assert 0 <= total < 1 << 36
    return (value_class << 47) | (sign << 46) | (exponent << 36) | total


def decode_raw(bits):
    assert 0 <= bits < 1 << 49
    value_class = bits >> 47
    if value_class == 3:
        raise ValueError(f"class 3 in raw sum {bits:#014x}")
    return Raw(value_class, (bits >> 46) & 1, (bits >> 36) & 0x3FF, bits & ((1 << 36) - 1))


def as_ext(value):
    if isinstance(value, int):
        return decode_ext(value)
    return Ext(*value)


def as_raw(value):
    if isinstance(value, int):
        return decode_raw(value)
    return Raw(*value)


def check_ext(value):
    value_class, sign, exponent, magnitude = value
    assert value_class in (FINITE, INFINITY, NAN)
    assert 0 <= exponent <= EXPONENT_MAX, f"exponent {exponent} out of range"
    if value_class == FINITE:
        if magnitude == 0:
            assert sign == 0 and exponent == 0, "zero must be +0 with exponent 0"
        else:
            assert magnitude >> 31 == 1, "finite magnitude not normalized"


# ============================================================================
# BF16 products
# ============================================================================

def bf16_decode(bits):
    """(class, sign, exponent, significand), significand 0 for a flushed zero."""
    assert 0 <= bits < 1 << 16
    sign = bits >> 15
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return FINITE, sign, 0, 0
    if exponent == 255:
        return (NAN if fraction else INFINITY), sign, exponent, 0
    return FINITE, sign, exponent, 128 + fraction


def bf16_multiply(a, b):
    class_a, sign_a, exponent_a, significand_a = bf16_decode(a)
    class_b, sign_b, exponent_b, significand_b = bf16_decode(b)
    zero_a = class_a == FINITE and significand_a == 0
    zero_b = class_b == FINITE and significand_b == 0

    if class_a == NAN or class_b == NAN:
        return NAN_EXT
    if (class_a == INFINITY and zero_b) or (class_b == INFINITY and zero_a):
        return NAN_EXT
    if class_a == INFINITY or class_b == INFINITY:
        return infinity(sign_a ^ sign_b)
    if zero_a or zero_b:
        return ZERO

    product = significand_a * significand_b
    if product >> 15:
        result = Ext(FINITE, sign_a ^ sign_b, exponent_a + exponent_b + PRODUCT_OFFSET_HIGH, product << 16)
    else:
        result = Ext(FINITE, sign_a ^ sign_b, exponent_a + exponent_b + PRODUCT_OFFSET_LOW, product << 17)
    check_ext(result)
    return result


# ============================================================================
# Addition
# ============================================================================

def ext_align_add(x, y):
    """Steps 1 to 4 of the addition: the unnormalized sum S and the larger exponent."""
    x = as_ext(x)
    y = as_ext(y)
    check_ext(x)
    check_ext(y)

    if x.value_class == NAN or y.value_class == NAN:
        return RAW_NAN
    if x.value_class == INFINITY and y.value_class == INFINITY and x.sign != y.sign:
        return RAW_NAN
    if x.value_class == INFINITY:
        return Raw(INFINITY, x.sign, 0, 0)
    if y.value_class == INFINITY:
        return Raw(INFINITY, y.sign, 0, 0)

    if x.magnitude == 0 and y.magnitude == 0:
        return RAW_ZERO
    if x.magnitude == 0:
        return Raw(FINITE, y.sign, y.exponent, y.magnitude << 3)
    if y.magnitude == 0:
        return Raw(FINITE, x.sign, x.exponent, x.magnitude << 3)

    if x.exponent >= y.exponent:
        big, small = x, y
    else:
        big, small = y, x
    distance = big.exponent - small.exponent
    aligned_big = big.magnitude << 3
    aligned_small = (small.magnitude << 3) >> distance if distance < 35 else 0

    if big.sign == small.sign:
        total = aligned_big + aligned_small
        sign = big.sign
    elif aligned_big >= aligned_small:
        total = aligned_big - aligned_small
        sign = big.sign
    else:
        total = aligned_small - aligned_big
        sign = small.sign

    if total == 0:
        return RAW_ZERO
    return Raw(FINITE, sign, big.exponent, total)


def ext_normalize(raw):
    """Step 5 of the addition: leading one to M[31], low bits truncated."""
    raw = as_raw(raw)
    if raw.value_class == NAN:
        return NAN_EXT
    if raw.value_class == INFINITY:
        return infinity(raw.sign)
    if raw.sum == 0:
        return ZERO

    leading = raw.sum.bit_length() - 1
    magnitude = ((raw.sum << (35 - leading)) >> 4) & 0xFFFFFFFF
    exponent = raw.exponent + leading - 34
    assert 0 <= exponent <= EXPONENT_MAX, f"exponent {exponent} out of range"
    return Ext(FINITE, raw.sign, exponent, magnitude)


def ext_add(x, y):
    return ext_normalize(ext_align_add(x, y))


# ============================================================================
# FP32 conversions
# ============================================================================

def fp32_to_ext(bits):
    assert 0 <= bits < 1 << 32
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    if exponent == 255:
        return NAN_EXT if fraction else infinity(sign)
    if exponent == 0:
        if fraction == 0:
            return ZERO
        leading = fraction.bit_length() - 1
        return Ext(FINITE, sign, 151 + leading, fraction << (31 - leading))
    return Ext(FINITE, sign, exponent + FP32_BIAS_OFFSET, ((1 << 23) | fraction) << 8)


def ext_to_fp32(value):
    value = as_ext(value)
    check_ext(value)
    if value.value_class == NAN:
        return FP32_NAN
    if value.value_class == INFINITY:
        return FP32_INFINITY | (value.sign << 31)
    if value.magnitude == 0:
        return 0

    magnitude = value.magnitude
    exponent = value.exponent - FP32_BIAS_OFFSET

    # normal range
    if exponent >= 1:
        significand = magnitude >> 8
        round_bit = (magnitude >> 7) & 1
        sticky = (magnitude & 0x7F) != 0
        if round_bit and (sticky or significand & 1):
            significand += 1
        if significand >> 24:
            significand >>= 1
            exponent += 1
        if exponent >= 255:
            return FP32_INFINITY | (value.sign << 31)
        return (value.sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)

    # subnormal range, a carry into bit 23 gives the smallest normal
    round_position = 8 - exponent
    fraction = magnitude >> (round_position + 1)
    round_bit = (magnitude >> round_position) & 1
    sticky = (magnitude & ((1 << round_position) - 1)) != 0
    if round_bit and (sticky or fraction & 1):
        fraction += 1
    if fraction == 0:
        return 0
    return (value.sign << 31) | fraction


# ============================================================================
# Accumulation and merge
# ============================================================================

def accumulate(products):
    """Two interleaved partial sums, product j into partial sum j mod 2."""
    partial = [ZERO, ZERO]
    for index, product in enumerate(products):
        partial[index & 1] = ext_add(partial[index & 1], product)
    return partial[0], partial[1]


def merge(partial_0, partial_1, previous=None, late_change=False):
    """r = (ps0 + ps1) + prev, rounded once; previous is FP32 bits or None for zero."""
    return merge_flagged(partial_0, partial_1, previous, late_change)[0]


def merge_flagged(partial_0, partial_1, previous=None, late_change=False):
    """The merged FP32 bits and whether the merge overflowed."""
    result, overflow, _ = merge_status(partial_0, partial_1, previous, late_change)
    return result, overflow


def merge_status(partial_0, partial_1, previous=None, late_change=False, flush_flag=False):
    """The merged FP32 bits, whether the merge overflowed and whether the flush altered it.

    With the late change a subnormal result becomes a zero of its sign, and a
    merge of three finite operands whose rounded result is an infinity
    overflows. Without it the result is the frozen one and never overflows.
    The flush flag reports the flushed results, and needs the late change.
    """
    if flush_flag and not late_change:
        raise ValueError("the flush flag needs the late change")

    partial_0 = as_ext(partial_0)
    partial_1 = as_ext(partial_1)
    previous_ext = ZERO if previous is None else fp32_to_ext(previous)
    result = ext_to_fp32(ext_add(ext_add(partial_0, partial_1), previous_ext))
    if not late_change:
        return result, False, False

    # a rounded zero is already +0 and a carry into bit 23 is normal
    flushed = (result >> 23) & 0xFF == 0 and result & 0x7FFFFF != 0
    if flushed:
        result &= FP32_SIGN
    operands_finite = all(value.value_class == FINITE for value in (partial_0, partial_1, previous_ext))
    overflow = operands_finite and result & ~FP32_SIGN == FP32_INFINITY
    return result, overflow, flushed and flush_flag


def element(operands, previous=None, late_change=False):
    """FP32 result of one element of one tile pair from its (a, b) operands in k order."""
    return element_flagged(operands, previous, late_change)[0]


def element_flagged(operands, previous=None, late_change=False):
    result, overflow, _ = element_status(operands, previous, late_change)
    return result, overflow


def element_status(operands, previous=None, late_change=False, flush_flag=False):
    """FP32 result of one element, its overflow and its flush flag."""
    products = [bf16_multiply(a, b) for a, b in operands]
    return merge_status(*accumulate(products), previous, late_change, flush_flag)


# ============================================================================
# Exact values
# ============================================================================

def bf16_value(bits):
    """Exact value of a finite operand after flushing."""
    value_class, sign, exponent, significand = bf16_decode(bits)
    if value_class != FINITE:
        raise ValueError("not a finite value")
    value = Fraction(significand) * Fraction(2) ** (exponent - 134)
    return -value if sign else value


def ext_value(value):
    value = as_ext(value)
    if value.value_class != FINITE:
        raise ValueError("not a finite value")
    result = Fraction(value.magnitude) * Fraction(2) ** (value.exponent - EXTENDED_BIAS)
    return -result if value.sign else result


def fp32_value(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        raise ValueError("not a finite value")
    if exponent == 0:
        result = Fraction(fraction) * Fraction(2) ** -149
    else:
        result = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -result if sign else result
