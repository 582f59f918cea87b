# ============================================================================
# test_numerics.py : rules of the extended format and FP32 rounding
# ============================================================================

import random
from fractions import Fraction

import pytest

from spgemm.numerics import (FINITE, FP32_NAN, INFINITY, NAN, NAN_EXT, RAW_NAN, RAW_ZERO, ZERO,
                             Ext, Raw, accumulate, bf16_multiply, bf16_value, decode_ext, decode_raw,
                             element, encode_ext, encode_raw, ext_add, ext_align_add, ext_normalize,
                             ext_to_fp32, ext_value, fp32_to_ext, fp32_value, infinity, merge)

ONE       = 0x3F80
TWO       = 0x4000
THREE     = 0x4040
ONE_HALF  = 0x3FC0
MINUS_ONE = 0xBF80
BF16_INF  = 0x7F80
BF16_NINF = 0xFF80
BF16_NAN  = 0x7FC1
SUBNORMAL = 0x0011
MIN_NORM  = 0x0080
MAX_NORM  = 0x7F7F

EXT_ONE = Ext(FINITE, 0, 300, 1 << 31)


def power_of_two(exponent, sign=0):
    return (sign << 15) | ((exponent + 127) << 7)


def round_to_fp32(value):
    """Round to nearest even into FP32 bits, written apart from the model."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    quantum = Fraction(2) ** (max(exponent, -126) - 23)
    count = magnitude / quantum
    whole = count.numerator // count.denominator
    remainder = count - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 0:
        return 0
    rounded = whole * quantum
    if rounded >= Fraction(2) ** 128:
        return 0x7F800000 | (sign << 31)
    if rounded < Fraction(2) ** -126:
        return (sign << 31) | whole
    exponent = rounded.numerator.bit_length() - rounded.denominator.bit_length()
    if Fraction(2) ** exponent > rounded:
        exponent -= 1
    fraction = int(rounded / Fraction(2) ** (exponent - 23)) - (1 << 23)
    return (sign << 31) | ((exponent + 127) << 23) | fraction


def random_ext(rng, low=200, high=400):
    return Ext(FINITE, rng.getrandbits(1), rng.randint(low, high), (1 << 31) | rng.getrandbits(31))


# ============================================================================
# Vector layouts
# ============================================================================

def test_ext_layout():
    assert encode_ext(NAN_EXT) == 2 << 43
    assert encode_ext(infinity(1)) == (1 << 43) | (1 << 42)
    assert encode_ext(Ext(FINITE, 1, 0x3FF, 0xFFFFFFFF)) == (1 << 42) | (0x3FF << 32) | 0xFFFFFFFF
    assert encode_ext(ZERO) == 0
    with pytest.raises(ValueError):
        decode_ext(3 << 43)

    rng = random.Random(1)
    for _ in range(200):
        value = random_ext(rng, 0, 1023)
        assert decode_ext(encode_ext(value)) == value
        assert decode_ext(value.encode()) == value


def test_raw_layout():
    assert encode_raw(RAW_NAN) == 2 << 47
    assert encode_raw(Raw(INFINITY, 1, 0, 0)) == (1 << 47) | (1 << 46)
    assert encode_raw(Raw(FINITE, 1, 0x3FF, (1 << 36) - 1)) == (1 << 46) | (0x3FF << 36) | ((1 << 36) - 1)
    with pytest.raises(ValueError):
        decode_raw(3 << 47)

    rng = random.Random(2)
    for _ in range(200):
        value = Raw(FINITE, rng.getrandbits(1), rng.randint(0, 1023), rng.getrandbits(36))
        assert decode_raw(encode_raw(value)) == value


# ============================================================================
# Products
# ============================================================================

PRODUCTS = [
    (ONE, ONE, EXT_ONE),
    (ONE_HALF, ONE_HALF, Ext(FINITE, 0, 301, (192 * 192) << 16)),
    (MINUS_ONE, THREE, Ext(FINITE, 1, 300 + 1, 3 << 30)),
    (MIN_NORM, MIN_NORM, Ext(FINITE, 0, 48, 1 << 31)),
    (MAX_NORM, MAX_NORM, Ext(FINITE, 0, 555, (255 * 255) << 16)),
    (BF16_NAN, 0x0000, NAN_EXT),
    (BF16_NAN, BF16_INF, NAN_EXT),
    (0x0000, BF16_INF, NAN_EXT),
    (BF16_NINF, 0x8000, NAN_EXT),
    (SUBNORMAL, BF16_INF, NAN_EXT),
    (BF16_INF, MINUS_ONE, infinity(1)),
    (BF16_NINF, BF16_NINF, infinity(0)),
    (0x0000, THREE, ZERO),
    (0x8000, THREE, ZERO),
    (SUBNORMAL, MAX_NORM, ZERO),
    (MINUS_ONE, 0x8011, ZERO),
]


@pytest.mark.parametrize("a, b, expected", PRODUCTS)
def test_product_rules(a, b, expected):
    assert bf16_multiply(a, b) == expected


def test_product_exact():
    rng = random.Random(3)
    for _ in range(2000):
        a = (rng.getrandbits(1) << 15) | (rng.randint(1, 254) << 7) | rng.getrandbits(7)
        b = (rng.getrandbits(1) << 15) | (rng.randint(1, 254) << 7) | rng.getrandbits(7)
        product = bf16_multiply(a, b)
        assert product.magnitude >> 31 == 1
        assert ext_value(product) == bf16_value(a) * bf16_value(b)


# ============================================================================
# Addition
# ============================================================================

ALIGN_ADDS = [
    (NAN_EXT, EXT_ONE, RAW_NAN),
    (EXT_ONE, NAN_EXT, RAW_NAN),
    (infinity(0), infinity(1), RAW_NAN),
    (infinity(1), infinity(1), Raw(INFINITY, 1, 0, 0)),
    (infinity(1), EXT_ONE, Raw(INFINITY, 1, 0, 0)),
    (EXT_ONE, infinity(0), Raw(INFINITY, 0, 0, 0)),
    (ZERO, ZERO, RAW_ZERO),
    (ZERO, Ext(FINITE, 1, 290, 0x80000001), Raw(FINITE, 1, 290, 0x80000001 << 3)),
    (Ext(FINITE, 1, 290, 0x80000001), ZERO, Raw(FINITE, 1, 290, 0x80000001 << 3)),
    (EXT_ONE, EXT_ONE, Raw(FINITE, 0, 300, 1 << 35)),
    (EXT_ONE, Ext(FINITE, 1, 300, 1 << 31), RAW_ZERO),
    (EXT_ONE, Ext(FINITE, 1, 300, 3 << 30), Raw(FINITE, 1, 300, 1 << 33)),
    (Ext(FINITE, 1, 300, 3 << 30), EXT_ONE, Raw(FINITE, 1, 300, 1 << 33)),
    (Ext(FINITE, 0, 266, 1 << 31), EXT_ONE, Raw(FINITE, 0, 300, (1 << 34) + 1)),
    (Ext(FINITE, 0, 265, 0xFFFFFFFF), EXT_ONE, Raw(FINITE, 0, 300, 1 << 34)),
    (EXT_ONE, Ext(FINITE, 1, 297, 0xFFFFFFFF), Raw(FINITE, 0, 300, (1 << 34) - 0xFFFFFFFF)),
    (EXT_ONE, Ext(FINITE, 1, 290, 0xFFFFFFFF), Raw(FINITE, 0, 300, (1 << 34) - (0xFFFFFFFF << 3 >> 10))),
]


@pytest.mark.parametrize("x, y, expected", ALIGN_ADDS)
def test_align_add_rules(x, y, expected):
    assert ext_align_add(x, y) == expected
    assert ext_align_add(encode_ext(x), encode_ext(y)) == expected


NORMALIZES = [
    (Raw(FINITE, 0, 300, 1 << 35), Ext(FINITE, 0, 301, 1 << 31)),
    (Raw(FINITE, 0, 300, 1 << 34), EXT_ONE),
    (Raw(FINITE, 0, 300, (1 << 34) + 1), EXT_ONE),
    (Raw(FINITE, 0, 300, (1 << 35) + 15), Ext(FINITE, 0, 301, 1 << 31)),
    (Raw(FINITE, 0, 300, (1 << 35) + 32), Ext(FINITE, 0, 301, (1 << 31) + 2)),
    (Raw(FINITE, 1, 300, 0xF), Ext(FINITE, 1, 269, 0xF << 28)),
    (Raw(FINITE, 1, 300, 1), Ext(FINITE, 1, 266, 1 << 31)),
    (RAW_NAN, NAN_EXT),
    (Raw(INFINITY, 1, 0, 0), infinity(1)),
    (RAW_ZERO, ZERO),
]


@pytest.mark.parametrize("raw, expected", NORMALIZES)
def test_normalize_rules(raw, expected):
    assert ext_normalize(raw) == expected
    assert ext_normalize(encode_raw(raw)) == expected


def test_exponent_range_asserted():
    with pytest.raises(AssertionError):
        ext_normalize(Raw(FINITE, 0, 1023, 1 << 35))
    with pytest.raises(AssertionError):
        ext_normalize(Raw(FINITE, 0, 10, 1))


def test_add_error_bound():
    # Each addition keeps 32 bits and three guard bits, so its relative error
    # stays below 2^-30.
    rng = random.Random(4)
    for _ in range(3000):
        x = random_ext(rng)
        y = Ext(FINITE, rng.getrandbits(1), x.exponent - rng.randint(0, 40), (1 << 31) | rng.getrandbits(31))
        if rng.getrandbits(1):
            x, y = y, x
        exact = ext_value(x) + ext_value(y)
        result = ext_add(x, y)
        if exact == 0:
            assert result == ZERO
            continue
        assert result.magnitude >> 31 == 1
        assert abs(ext_value(result) - exact) < abs(exact) * Fraction(1, 2 ** 30)


# ============================================================================
# FP32 conversions
# ============================================================================

FROM_FP32 = [
    (0x3F800000, EXT_ONE),
    (0x00000001, Ext(FINITE, 0, 151, 1 << 31)),
    (0x80400000, Ext(FINITE, 1, 173, 1 << 31)),
    (0x007FFFFF, Ext(FINITE, 0, 173, 0x7FFFFF << 9)),
    (0x00000000, ZERO),
    (0x80000000, ZERO),
    (0x7F800000, infinity(0)),
    (0xFF800000, infinity(1)),
    (0x7FC00000, NAN_EXT),
    (0xFF800001, NAN_EXT),
]


@pytest.mark.parametrize("bits, expected", FROM_FP32)
def test_fp32_to_ext_rules(bits, expected):
    assert fp32_to_ext(bits) == expected


def test_fp32_round_trip():
    rng = random.Random(5)
    for _ in range(3000):
        bits = rng.getrandbits(31) | (rng.getrandbits(1) << 31)
        if bits >> 23 & 0xFF == 0xFF:
            continue
        value = fp32_to_ext(bits)
        assert ext_value(value) == fp32_value(bits)
        assert ext_to_fp32(value) == (0 if bits == 0x80000000 else bits)


TO_FP32 = [
    (EXT_ONE, 0x3F800000),
    (Ext(FINITE, 0, 300, (1 << 31) + 0x80), 0x3F800000),
    (Ext(FINITE, 0, 300, (1 << 31) + 0x180), 0x3F800002),
    (Ext(FINITE, 0, 300, (1 << 31) + 0x81), 0x3F800001),
    (Ext(FINITE, 1, 300, (1 << 31) + 0x7F), 0xBF800000),
    (Ext(FINITE, 0, 300, 0xFFFFFF80), 0x40000000),
    (Ext(FINITE, 0, 427, 0xFFFFFF7F), 0x7F7FFFFF),
    (Ext(FINITE, 0, 427, 0xFFFFFF80), 0x7F800000),
    (Ext(FINITE, 1, 427, 0xFFFFFF80), 0xFF800000),
    (Ext(FINITE, 0, 428, 1 << 31), 0x7F800000),
    (Ext(FINITE, 0, 1023, 1 << 31), 0x7F800000),
    (Ext(FINITE, 0, 174, 1 << 31), 0x00800000),
    (Ext(FINITE, 0, 173, 1 << 31), 0x00400000),
    (Ext(FINITE, 0, 173, 0xFFFFFF00), 0x00800000),
    (Ext(FINITE, 0, 173, 0xFFFFFE00), 0x007FFFFF),
    (Ext(FINITE, 0, 151, 1 << 31), 0x00000001),
    (Ext(FINITE, 0, 150, 1 << 31), 0x00000000),
    (Ext(FINITE, 1, 150, 1 << 31), 0x00000000),
    (Ext(FINITE, 1, 150, (1 << 31) + 1), 0x80000001),
    (Ext(FINITE, 0, 151, 3 << 30), 0x00000002),
    (Ext(FINITE, 0, 152, 5 << 29), 0x00000002),
    (Ext(FINITE, 1, 0, 1 << 31), 0x00000000),
    (NAN_EXT, FP32_NAN),
    (infinity(0), 0x7F800000),
    (infinity(1), 0xFF800000),
    (ZERO, 0x00000000),
]


@pytest.mark.parametrize("value, expected", TO_FP32)
def test_ext_to_fp32_rules(value, expected):
    assert ext_to_fp32(value) == expected


def test_rounding_against_exact():
    rng = random.Random(6)
    for _ in range(5000):
        value = random_ext(rng, 100, 460)
        assert ext_to_fp32(value) == round_to_fp32(ext_value(value))


# ============================================================================
# Accumulation and merge
# ============================================================================

def test_cancellation_example():
    big = power_of_two(50)
    minus_big = power_of_two(50, sign=1)
    operands = [(big, big), (big, big), (minus_big, big), (minus_big, big), (ONE, ONE), (ONE, ONE)]
    partial_0, partial_1 = accumulate([bf16_multiply(a, b) for a, b in operands])
    assert partial_0 == EXT_ONE
    assert partial_1 == EXT_ONE
    assert element(operands) == 0x40000000


def test_zero_product_takes_a_turn():
    big = power_of_two(20)
    minus_big = power_of_two(20, sign=1)
    with_zero = [(big, big), (0x0000, THREE), (ONE, ONE), (minus_big, big)]
    assert element(with_zero) == 0x00000000
    assert element([operand for operand in with_zero if operand[0]]) == 0x3F800000


MERGES = [
    ([(ONE, ONE)], 0x7F800000, 0x7F800000),
    ([(BF16_INF, ONE)], 0xFF800000, FP32_NAN),
    ([(ONE, ONE)], FP32_NAN, FP32_NAN),
    ([(MINUS_ONE, ONE)], 0x3F800000, 0x00000000),
    ([(power_of_two(-65), power_of_two(-65))], 0x00080000, 0x00100000),
    ([(power_of_two(-65), power_of_two(-65))], 0x80080000, 0x00000000),
    ([(power_of_two(-24), ONE)], 0x3F800001, 0x3F800002),
    ([(power_of_two(-24), ONE)], 0x3F800000, 0x3F800000),
    ([(THREE, ONE)], None, 0x40400000),
    ([], None, 0x00000000),
]


@pytest.mark.parametrize("operands, previous, expected", MERGES)
def test_merge_rules(operands, previous, expected):
    assert element(operands, previous) == expected


def test_every_zero_is_positive():
    assert element([(MINUS_ONE, ONE), (ONE, ONE)]) == 0
    assert element([(0x8000, THREE)]) == 0
    assert element([(power_of_two(-100, sign=1), power_of_two(-100))]) == 0
    assert merge(ZERO, ZERO, 0x80000000) == 0
    assert ext_add(Ext(FINITE, 1, 300, 1 << 31), EXT_ONE) == ZERO
