# ============================================================================
# test_cross_check.py : model elements against a float32 accumulation
# ============================================================================

import random
from fractions import Fraction

import numpy as np
import pytest

from spgemm.numerics import FP32_NAN, bf16_value, element, fp32_value

UNIT      = Fraction(1, 2 ** 24)
ADD_ERROR = Fraction(1, 2 ** 30)
TINY      = Fraction(1, 2 ** 149)


def bf16_as_float32(bits):
    return np.array([bits << 16], dtype=np.uint32).view(np.float32)[0]


def float32_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def float32_sum(pairs):
    """Sequential float32 sum of every product in k order, pair after pair.
    Subnormal BF16 inputs are flushed here as the specification flushes them."""
    total = np.float32(0.0)
    with np.errstate(all="ignore"):
        for operands in pairs:
            for a, b in operands:
                a = a & 0x8000 if a & 0x7F80 == 0 else a
                b = b & 0x8000 if b & 0x7F80 == 0 else b
                total = np.float32(total + bf16_as_float32(a) * bf16_as_float32(b))
    return total


def model_sum(pairs):
    stored = None
    for operands in pairs:
        if operands or stored is None:
            stored = element(operands, stored)
    return stored


def bounds(pairs):
    """Error bounds against the exact sum X.

    float32:  |F - X| <= gamma(N - 1) * sum|p|, gamma(m) = m u / (1 - m u), u = 2^-24
    model:    |M - X| <= sum over pairs of ((n + 1) 2^-30 + 2^-24) * A + 2^-149,
              n the pair's products and A the sum of |p| up to and including it.
    Each extended addition errs by less than 2^-30 of its result, and each pair
    rounds once to FP32."""
    count = sum(len(operands) for operands in pairs)
    running = Fraction(0)
    model_bound = Fraction(0)
    for operands in pairs:
        running += sum(abs(bf16_value(a) * bf16_value(b)) for a, b in operands)
        model_bound += ((len(operands) + 1) * ADD_ERROR + UNIT) * running * Fraction(101, 100) + TINY
    steps = max(count - 1, 0)
    float_bound = steps * UNIT / (1 - steps * UNIT) * running + count * TINY
    return model_bound, float_bound


def exact_sum(pairs):
    return sum((bf16_value(a) * bf16_value(b) for operands in pairs for a, b in operands), Fraction(0))


def random_operand(rng, low, high, sign_rate):
    sign = 0x8000 if rng.random() < sign_rate else 0
    return sign | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def random_pairs(rng, sign_rate, low=110, high=144):
    pairs = []
    for _ in range(rng.randint(1, 4)):
        count = rng.randint(1 if not pairs else 0, 16)
        pairs.append([(random_operand(rng, low, high, sign_rate), random_operand(rng, low, high, 0.0))
                      for _ in range(count)])
    return pairs


def check_against_float32(pairs):
    model = model_sum(pairs)
    reference = float32_sum(pairs)
    exact = exact_sum(pairs)
    model_bound, float_bound = bounds(pairs)
    model_value = fp32_value(model)
    reference_value = Fraction(float(reference))
    assert abs(model_value - exact) <= model_bound
    assert abs(reference_value - exact) <= float_bound
    assert abs(model_value - reference_value) <= model_bound + float_bound
    return model, float32_bits(reference)


# ============================================================================
# Finite values
# ============================================================================

@pytest.mark.parametrize("sign_rate", [0.0, 0.5])
def test_random_elements(sign_rate):
    rng = random.Random(10 + int(sign_rate * 10))
    matches = 0
    trials = 1500
    for _ in range(trials):
        model, reference = check_against_float32(random_pairs(rng, sign_rate))
        matches += model == (reference & 0x7FFFFFFF if reference == 0x80000000 else reference)
    assert matches > trials // 2


CANCELLATIONS = [
    # products as (a, b), expected model bits, expected float32 bits
    ([[(0x5880, 0x5880), (0x5880, 0x5880), (0xD880, 0x5880), (0xD880, 0x5880),
       (0x3F80, 0x3F80), (0x3F80, 0x3F80)]], 0x40000000, 0x40000000),
    ([[(0x4580, 0x4580), (0x3F80, 0x3F80), (0x3F80, 0x3F80), (0xC580, 0x4580)]], 0x40000000, 0x00000000),
    ([[(0x4480, 0x4480), (0x4480, 0x4480), (0x4040, 0x3F80), (0xC480, 0x4480), (0xC480, 0x4480)]],
     0x40400000, 0x40400000),
    ([[(0x4D80, 0x4D80), (0x3F80, 0x3F80), (0x3F80, 0x3F80), (0xCD80, 0x4D80)]], 0x00000000, 0x00000000),
    ([[(0x3FC0, 0x3F80), (0xBF80, 0x3FBF), (0x3580, 0x3FA0)]], 0x3C000500, 0x3C000500),
    ([[(0x4B80, 0x4B80)], [(0xCB80, 0x4B80), (0x3F80, 0x3F80)]], 0x00000000, 0x3F800000),
    ([[(0x3F80, 0x3F80), (0x3380, 0x3F80), (0x3080, 0x3F80)]], 0x3F800001, 0x3F800000),
]


@pytest.mark.parametrize("pairs, expected_model, expected_float32", CANCELLATIONS)
def test_cancellation_cases(pairs, expected_model, expected_float32):
    model, reference = check_against_float32(pairs)
    assert model == expected_model
    assert reference == expected_float32


def test_random_cancellation():
    rng = random.Random(12)
    for _ in range(500):
        operands = [(random_operand(rng, 120, 140, 0.0), random_operand(rng, 120, 140, 0.0))
                    for _ in range(rng.randint(1, 8))]
        negated = [(a ^ 0x8000, b) for a, b in operands]
        order = operands + negated
        rng.shuffle(order)
        order.append((random_operand(rng, 100, 110, 0.5), 0x3F80))
        check_against_float32([order])


# ============================================================================
# Special values
# ============================================================================

def random_special(rng):
    pick = rng.random()
    sign = rng.getrandbits(1) << 15
    if pick < 0.08:
        return sign | 0x7F80
    if pick < 0.12:
        return sign | 0x7F80 | rng.randint(1, 127)
    if pick < 0.20:
        return sign | rng.getrandbits(7)
    return sign | (rng.randint(110, 144) << 7) | rng.getrandbits(7)


def test_special_classes():
    rng = random.Random(13)
    for _ in range(3000):
        pairs = [[(random_special(rng), random_special(rng)) for _ in range(rng.randint(1, 6))]
                 for _ in range(rng.randint(1, 3))]
        model = model_sum(pairs)
        reference = float32_sum(pairs)
        if np.isnan(reference):
            assert model == FP32_NAN
        elif np.isinf(reference):
            assert model == float32_bits(reference)
        else:
            assert model >> 23 & 0xFF != 0xFF
            assert model != 0x80000000
            exact = exact_sum(pairs)
            model_bound, float_bound = bounds(pairs)
            assert abs(fp32_value(model) - Fraction(float(reference))) <= model_bound + float_bound
            assert abs(fp32_value(model) - exact) <= model_bound
