# ============================================================================
# test_model.py : reference model with and without the late change
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from spgemm import cluster                                   # noqa: E402
from spgemm.numerics import (FP32_NAN, element, element_flagged, fp32_to_ext,  # noqa: E402
                             merge_flagged, ZERO)
from spgemm.packets import compute_packet, load_packet, LOAD_A, LOAD_B  # noqa: E402

ONE       = 0x3F80
MINUS_ONE = 0xBF80
BF16_MAX  = 0x7F7F
BF16_INF  = 0x7F80
BF16_NAN  = 0x7FC1


def power_of_two(exponent, negative=False):
    return (0x8000 if negative else 0) | ((127 + exponent) << 7)


# ============================================================================
# Flush to zero
# ============================================================================

FLUSHES = [
    # operands, previous, frozen, late change
    ([(power_of_two(-65), power_of_two(-65))], None, 0x00080000, 0x00000000),
    ([(power_of_two(-65, True), power_of_two(-65))], None, 0x80080000, 0x80000000),
    ([(power_of_two(-74), power_of_two(-75))], None, 0x00000001, 0x00000000),
    ([(power_of_two(-80, True), power_of_two(-80))], None, 0x00000000, 0x00000000),
    ([(power_of_two(-63), power_of_two(-63)), (power_of_two(-75, True), power_of_two(-76))],
     None, 0x00800000, 0x00800000),
    ([(power_of_two(-65), power_of_two(-65))] * 16, None, 0x00800000, 0x00800000),
    ([(power_of_two(-63), power_of_two(-63))], 0x80000000, 0x00800000, 0x00800000),
    ([(ONE, ONE)], 0x00000000, 0x3F800000, 0x3F800000),
]


@pytest.mark.parametrize("operands, previous, frozen, late", FLUSHES)
def test_flush(operands, previous, frozen, late):
    assert element(operands, previous) == frozen
    assert element(operands, previous, late_change=True) == late


def test_negative_zero_reads_back_as_zero():
    assert fp32_to_ext(0x80000000) == ZERO
    assert element([(0x0000, ONE)], 0x80000000, late_change=True) == 0x00000000


# ============================================================================
# Overflow
# ============================================================================

OVERFLOWS = [
    # operands, previous, result, overflow
    ([(BF16_MAX, BF16_MAX)], None, 0x7F800000, True),
    ([(BF16_MAX, 0xC000), (BF16_MAX, 0xC000)], None, 0xFF800000, True),
    ([(power_of_two(63), power_of_two(63))], 0x7F400000, 0x7F800000, True),
    ([(BF16_MAX, ONE)], None, 0x7F7F0000, False),
    ([(BF16_INF, ONE)], None, 0x7F800000, False),
    ([(ONE, ONE)], 0x7F800000, 0x7F800000, False),
    ([(BF16_MAX, BF16_MAX)], 0xFF800000, 0xFF800000, False),
    ([(BF16_INF, ONE), (0xFF80, ONE)], None, FP32_NAN, False),
    ([(BF16_NAN, ONE)], None, FP32_NAN, False),
    ([(BF16_MAX, BF16_MAX), (BF16_MAX, BF16_MAX | 0x8000)], None, 0x00000000, False),
]


@pytest.mark.parametrize("operands, previous, result, overflow", OVERFLOWS)
def test_overflow(operands, previous, result, overflow):
    assert element_flagged(operands, previous, late_change=True) == (result, overflow)
    assert element_flagged(operands, previous) == (result, False)


def test_merge_flagged_matches_merge_without_the_change():
    assert merge_flagged(ZERO, ZERO, None) == (0, False)


# ============================================================================
# Cluster flags
# ============================================================================

def overflow_stream(engine):
    a_tile = [dict() for _ in range(16)]
    b_tile = [dict() for _ in range(16)]
    a_tile[3][0] = BF16_MAX
    b_tile[5][0] = BF16_MAX
    beats = load_packet(LOAD_A, engine, 0, a_tile) + load_packet(LOAD_B, engine, 0, b_tile)
    beats += compute_packet(engine, 0, 0, True, True, tag=0x1234)
    return beats


@pytest.mark.parametrize("engine", range(4))
def test_overflow_sets_only_its_engine(engine):
    result = cluster.run(overflow_stream(engine), late_change=True)
    assert result.engine_status == cluster.STATUS_OVERFLOW << (8 * engine)
    assert result.packets[engine][0].flags == cluster.STATUS_OVERFLOW
    assert cluster.run(overflow_stream(engine)).engine_status == 0


def test_nan_sets_the_invalid_bit():
    a_tile = [dict() for _ in range(16)]
    b_tile = [dict() for _ in range(16)]
    a_tile[0][2] = BF16_NAN
    b_tile[0][2] = ONE
    beats = load_packet(LOAD_A, 1, 0, a_tile) + load_packet(LOAD_B, 1, 0, b_tile)
    beats += compute_packet(1, 0, 0, True, True)
    assert cluster.run(beats).engine_status == cluster.STATUS_INVALID << 8
