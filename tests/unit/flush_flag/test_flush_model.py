# ============================================================================
# test_flush_model.py : reference model with and without the flush flag
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from spgemm import cluster                                              # noqa: E402
from spgemm.numerics import (FINITE, Ext, ZERO, element, element_flagged,  # noqa: E402
                             element_status, merge_flagged, merge_status)
from spgemm.packets import LOAD_A, LOAD_B, compute_packet, load_packet  # noqa: E402

ONE       = 0x3F80
BF16_MAX  = 0x7F7F
BF16_INF  = 0x7F80
BF16_NAN  = 0x7FC1


def power_of_two(exponent, negative=False):
    return (0x8000 if negative else 0) | ((127 + exponent) << 7)


def powers(exponent_a, exponent_b, negative=False):
    return power_of_two(exponent_a, negative), power_of_two(exponent_b)


# ============================================================================
# Flag per merge
# ============================================================================

MERGES = [
    # operands, previous, stored word, overflow, flushed
    ([powers(-65, -65)], None, 0x00000000, False, True),
    ([powers(-65, -65, True)], None, 0x80000000, False, True),
    ([powers(-74, -75)], None, 0x00000000, False, True),
    ([powers(-75, -75), powers(-80, -80)], None, 0x00000000, False, True),
    ([powers(-63, -63), powers(-74, -75, True)], None, 0x00000000, False, True),
    ([powers(-60, -60, True), powers(-68, -67)], 0x03800000, 0x00000000, False, True),
    ([powers(-75, -75)], None, 0x00000000, False, False),
    ([powers(-75, -76, True)], None, 0x00000000, False, False),
    ([powers(-100, -100)], None, 0x00000000, False, False),
    ([powers(-70, -70), powers(-70, -70, True)], None, 0x00000000, False, False),
    ([powers(-63, -63), powers(-75, -76, True)], None, 0x00800000, False, False),
    ([powers(-63, -63, True), powers(-75, -76)], None, 0x80800000, False, False),
    ([powers(-63, -63), powers(-75, -75, True)], None, 0x00800000, False, False),
    ([powers(-75, -75, True)], 0x00800000, 0x00800000, False, False),
    ([powers(-64, -64)] * 4, None, 0x00800000, False, False),
    ([powers(-65, -65)] * 16, None, 0x00800000, False, False),
    ([powers(-63, -63)], None, 0x00800000, False, False),
    ([(0x0000, ONE)], 0x80000000, 0x00000000, False, False),
    ([(BF16_MAX, BF16_MAX)], None, 0x7F800000, True, False),
    ([(BF16_INF, ONE)], None, 0x7F800000, False, False),
    ([(BF16_NAN, ONE)], None, 0x7FC00000, False, False),
    ([(ONE, ONE)], None, 0x3F800000, False, False),
]


@pytest.mark.parametrize("operands, previous, word, overflow, flushed", MERGES)
def test_flag_of_each_merge(operands, previous, word, overflow, flushed):
    assert element_status(operands, previous, late_change=True, flush_flag=True) == (word, overflow, flushed)
    assert element_status(operands, previous, late_change=True) == (word, overflow, False)
    assert element_flagged(operands, previous, late_change=True) == (word, overflow)


@pytest.mark.parametrize("operands, previous, word, overflow, flushed", MERGES)
def test_frozen_result_without_the_changes(operands, previous, word, overflow, flushed):
    frozen = element(operands, previous)
    assert element_status(operands, previous) == (frozen, False, False)
    if flushed:
        assert (frozen >> 23) & 0xFF == 0 and frozen & 0x7FFFFF
        assert word == frozen & 0x80000000
    else:
        assert frozen == word


def test_flag_needs_the_late_change():
    with pytest.raises(ValueError):
        merge_status(ZERO, ZERO, None, late_change=False, flush_flag=True)
    with pytest.raises(ValueError):
        cluster.Cluster(late_change=False, flush_flag=True)


def test_flag_is_the_frozen_subnormal_result():
    rng = random.Random(5)
    flushed_count = 0
    for _ in range(4000):
        exponent = rng.randint(100, 200)
        total = Ext(FINITE, rng.getrandbits(1), exponent, (1 << 31) | rng.getrandbits(31))
        previous = rng.choice((None, 0x00800000, 0x80800000, 0x00000000, 0x80000000, 0x01000000 | rng.getrandbits(23)))
        frozen, _ = merge_flagged(total, ZERO, previous)
        word, overflow, flushed = merge_status(total, ZERO, previous, late_change=True, flush_flag=True)
        subnormal = (frozen >> 23) & 0xFF == 0 and frozen & 0x7FFFFF != 0
        assert flushed == subnormal
        assert word == (frozen & 0x80000000 if subnormal else frozen)
        assert not overflow
        flushed_count += flushed
    assert flushed_count > 500


# ============================================================================
# Cluster flags
# ============================================================================

def single_product_stream(engine, a, b, first=True, last=True, slot=0, tag=0x1234):
    a_tile = [dict() for _ in range(16)]
    b_tile = [dict() for _ in range(16)]
    a_tile[3][0] = a
    b_tile[5][0] = b
    beats = load_packet(LOAD_A, engine, slot, a_tile) + load_packet(LOAD_B, engine, slot, b_tile)
    beats += compute_packet(engine, slot, slot, first, last, True, True, tag=tag)
    return beats


@pytest.mark.parametrize("engine", range(4))
def test_flush_sets_only_its_engine(engine):
    beats = single_product_stream(engine, *powers(-65, -65))
    result = cluster.run(beats, late_change=True, flush_flag=True)
    assert result.engine_status == cluster.STATUS_FLUSHED << (8 * engine)
    assert result.packets[engine][0].flags == cluster.STATUS_FLUSHED
    assert cluster.run(beats, late_change=True).engine_status == 0
    assert cluster.run(beats).engine_status == 0


def test_status_bits():
    assert cluster.STATUS_FLUSHED == 0x80
    assert cluster.STATUS_OVERFLOW == 0x40
    assert cluster.STATUS_INVALID == 0x10


def test_flag_is_sticky_over_later_tiles():
    beats = single_product_stream(2, *powers(-65, -65), tag=1)
    beats += single_product_stream(2, ONE, ONE, slot=1, tag=2)
    result = cluster.run(beats, late_change=True, flush_flag=True)
    assert [packet.flags for packet in result.packets[2]] == [cluster.STATUS_FLUSHED] * 2
    assert result.engine_status == cluster.STATUS_FLUSHED << 16


def test_overflow_and_flush_are_separate_bits():
    overflow = single_product_stream(1, BF16_MAX, BF16_MAX, tag=1)
    flush = single_product_stream(1, *powers(-65, -65, True), slot=1, tag=2)
    both = cluster.run(overflow + flush, late_change=True, flush_flag=True)
    assert [packet.flags for packet in both.packets[1]] == [cluster.STATUS_OVERFLOW,
                                                            cluster.STATUS_OVERFLOW | cluster.STATUS_FLUSHED]
    alone = cluster.run(overflow, late_change=True, flush_flag=True)
    assert alone.engine_status == cluster.STATUS_OVERFLOW << 8


def test_rounded_zero_and_carry_leave_the_flag_clear():
    beats = single_product_stream(0, *powers(-75, -75), tag=1)
    beats += single_product_stream(0, *powers(-63, -63), slot=1, tag=2)
    result = cluster.run(beats, late_change=True, flush_flag=True)
    assert result.engine_status == 0
    assert result.packets[0][1].beats[1 + 2 * 3].data >> (32 * 5) & 0xFFFFFFFF == 0x00800000


def test_flush_in_a_later_ktile():
    stored = single_product_stream(3, *powers(-63, -63), first=True, last=False, tag=7)
    below = single_product_stream(3, *powers(-63, -64, True), first=False, last=True, slot=1, tag=7)
    result = cluster.run(stored + below, late_change=True, flush_flag=True)
    assert result.engine_status == cluster.STATUS_FLUSHED << 24
    assert result.packets[3][0].beats[1 + 2 * 3].data >> (32 * 5) & 0xFFFFFFFF == 0x00000000

    cancel = single_product_stream(3, *powers(-63, -63, True), first=False, last=True, slot=1, tag=7)
    above = single_product_stream(3, *powers(-65, -65), first=False, last=True, slot=1, tag=7)
    for later in (cancel, above):
        assert cluster.run(stored + later, late_change=True, flush_flag=True).engine_status == 0
