#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : top-level testbench cases from the reference model
# ============================================================================

import argparse
import math
import random
import sys
from pathlib import Path

from spgemm import cluster
from spgemm.packets import (COMPUTE, ENGINES, LOAD_A, LOAD_B, RESERVED, SLOTS, TILE_SIZE, Beat,
                            compute_packet, load_packet)

GENERATOR   = "model/gen_cases.py"
DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

# ============================================================================
# BF16 values
# ============================================================================

BF16_ZERO          = 0x0000
BF16_NEGATIVE_ZERO = 0x8000
BF16_INFINITY      = 0x7F80
BF16_NEGATIVE_INFINITY = 0xFF80
BF16_NAN           = 0x7FC1
BF16_NEGATIVE_NAN  = 0xFFC0
BF16_MAX           = 0x7F7F
BF16_MIN_NORMAL    = 0x0080
BF16_SUBNORMAL     = 0x0040
BF16_SUBNORMAL_MAX = 0x007F


def bf16(x):
    """Exact BF16 encoding of a normal number."""
    if x == 0:
        return BF16_NEGATIVE_ZERO if math.copysign(1.0, x) < 0 else BF16_ZERO
    sign = 0x8000 if x < 0 else 0
    mantissa, exponent = math.frexp(abs(x))
    significand = mantissa * 256
    assert significand == int(significand), f"{x} is not a BF16 value"
    field = exponent + 126
    assert 1 <= field <= 254, f"{x} is outside the BF16 normal range"
    return sign | (field << 7) | (int(significand) - 128)


def power_of_two(exponent, sign=1.0):
    return bf16(sign * math.ldexp(1.0, exponent))


def powers(exponent_a, exponent_b, sign=1.0):
    """Operand pair (sign x 2^exponent_a, 2^exponent_b)."""
    return power_of_two(exponent_a, sign), power_of_two(exponent_b)


def random_bf16(rng, low=118, high=136, zero_rate=0.0):
    if rng.random() < zero_rate:
        return rng.choice((BF16_ZERO, BF16_NEGATIVE_ZERO))
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def wide_bf16(rng, low=1, high=254, special_rate=0.01):
    """Any class of encoding, the specials at a few percent."""
    pick = rng.random()
    sign = rng.getrandbits(1) << 15
    if pick < special_rate:
        return sign | BF16_INFINITY
    if pick < 2 * special_rate:
        return sign | BF16_INFINITY | rng.randint(1, 127)
    if pick < 5 * special_rate:
        return sign | rng.getrandbits(7)
    return sign | (rng.randint(low, high) << 7) | rng.getrandbits(7)


# ============================================================================
# Tiles
# ============================================================================

def empty_tile():
    return [dict() for _ in range(TILE_SIZE)]


def random_tile(rng, density, value, empty_rate=0.0):
    tile = empty_tile()
    for vector in tile:
        if rng.random() < empty_rate:
            continue
        for index in range(TILE_SIZE):
            if rng.random() < density:
                vector[index] = value(rng)
    return tile


def dense_tile(rng, value):
    return [{index: value(rng) for index in range(TILE_SIZE)} for _ in range(TILE_SIZE)]


def targeted_tiles(rng, specs):
    """A and B tiles in which element (row, column) of each spec has exactly its
    (a, b) operands, in k order. Rows and columns of the specs must differ."""
    a_tile = empty_tile()
    b_tile = empty_tile()
    rows = [row for row, _, _ in specs]
    columns = [column for _, column, _ in specs]
    assert len(set(rows)) == len(rows) and len(set(columns)) == len(columns)
    for row, column, operands in specs:
        indices = sorted(rng.sample(range(TILE_SIZE), len(operands)))
        for index, (a, b) in zip(indices, operands):
            a_tile[row][index] = a
            b_tile[column][index] = b
    return a_tile, b_tile


# ============================================================================
# Streams
# ============================================================================

class Stream:
    def __init__(self, rng=None, ignored_bits=False):
        self.groups = []
        self.rng = rng
        self.ignored_bits = ignored_bits

    def ignored(self):
        if self.ignored_bits:
            return self.rng.getrandbits(256)
        return 0

    def load_a(self, engine, slot, tile):
        self.groups.append(load_packet(LOAD_A, engine, slot, tile, self.ignored()))

    def load_b(self, engine, slot, tile):
        self.groups.append(load_packet(LOAD_B, engine, slot, tile, self.ignored()))

    def compute(self, engine, a_slot, b_slot, first, last, release_a=False, release_b=False, tag=0):
        self.groups.append(compute_packet(engine, a_slot, b_slot, first, last, release_a, release_b,
                                          tag, ignored=self.ignored()))

    def raw(self, beats):
        self.groups.append([Beat(*beat) for beat in beats])

    def beats(self):
        return [beat for group in self.groups for beat in group]


def interleave(rng, streams):
    """Merge per-engine streams packet by packet, keeping each one's order."""
    merged = Stream()
    positions = [0] * len(streams)
    while True:
        waiting = [n for n, stream in enumerate(streams) if positions[n] < len(stream.groups)]
        if not waiting:
            return merged
        n = rng.choice(waiting)
        merged.groups.append(streams[n].groups[positions[n]])
        positions[n] += 1


class SlotPlanner:
    """Random slot use for one engine, loading into free slots and releasing at random."""

    def __init__(self, rng, stream, engine):
        self.rng = rng
        self.stream = stream
        self.engine = engine
        self.loaded = {LOAD_A: set(), LOAD_B: set()}

    def pick(self, opcode, tile_source):
        loaded = self.loaded[opcode]
        free = [slot for slot in range(SLOTS) if slot not in loaded]
        if loaded and (not free or self.rng.random() < 0.3):
            return self.rng.choice(sorted(loaded))
        slot = self.rng.choice(free)
        if opcode == LOAD_A:
            self.stream.load_a(self.engine, slot, tile_source())
        else:
            self.stream.load_b(self.engine, slot, tile_source())
        loaded.add(slot)
        return slot

    def pair(self, first, last, tag, a_source, b_source, release_rate=0.5):
        a_slot = self.pick(LOAD_A, a_source)
        b_slot = self.pick(LOAD_B, b_source)
        release_a = self.rng.random() < release_rate
        release_b = self.rng.random() < release_rate
        if release_a:
            self.loaded[LOAD_A].discard(a_slot)
        if release_b:
            self.loaded[LOAD_B].discard(b_slot)
        self.stream.compute(self.engine, a_slot, b_slot, first, last, release_a, release_b, tag)


def random_tiles_stream(rng, tiles_per_engine, max_k, source, ignored_bits):
    streams = []
    for engine in range(ENGINES):
        stream = Stream(rng, ignored_bits)
        planner = SlotPlanner(rng, stream, engine)
        for tile_number in range(rng.choice(tiles_per_engine)):
            k_tiles = rng.randint(1, max_k)
            tag = (engine << 12) | (tile_number << 4) | k_tiles
            for k in range(k_tiles):
                planner.pair(k == 0, k == k_tiles - 1, tag, source, source)
        streams.append(stream)
    return interleave(rng, streams)


# ============================================================================
# Cases
# ============================================================================

def case_directed():
    rng = random.Random(11)
    stream = Stream()
    one = bf16(1.0)

    # identity times a ramp
    a_tile = [{row: one} for row in range(TILE_SIZE)]
    b_tile = [{k: bf16(k + column) for k in range(TILE_SIZE)} for column in range(TILE_SIZE)]
    stream.load_a(0, 0, a_tile)
    stream.load_b(0, 0, b_tile)

    # two diagonals against alternate rows
    a_tile = [{row: one, (row + 1) % TILE_SIZE: bf16(2.0)} for row in range(TILE_SIZE)]
    b_tile = [{k: bf16(k % 4 + 1) for k in range(TILE_SIZE) if (k + column) % 2 == 0}
              for column in range(TILE_SIZE)]
    stream.load_a(1, 0, a_tile)
    stream.load_b(1, 0, b_tile)

    # dense ones against a triangle of quarters
    a_tile = [{k: one for k in range(TILE_SIZE)} for _ in range(TILE_SIZE)]
    b_tile = [{k: bf16(0.25 * (k + 1)) for k in range(column + 1)} for column in range(TILE_SIZE)]
    stream.load_a(2, 0, a_tile)
    stream.load_b(2, 0, b_tile)

    # negative triangle against dense powers of two
    a_tile = [{k: bf16(-1.0) for k in range(row + 1)} for row in range(TILE_SIZE)]
    b_tile = [{k: power_of_two(column - 8) for k in range(TILE_SIZE)} for column in range(TILE_SIZE)]
    stream.load_a(3, 0, a_tile)
    stream.load_b(3, 0, b_tile)

    for engine in range(ENGINES):
        stream.compute(engine, 0, 0, first=True, last=True, tag=0x0100 + engine)

    def small(rng):
        return bf16(rng.choice((-3, -2, -1, 1, 2, 3, 4, 0.5, 0.25)))

    # K = 3 on engine 1, both slots reused after their release
    stream.load_a(1, 1, random_tile(rng, 0.5, small))
    stream.load_b(1, 1, random_tile(rng, 0.5, small))
    stream.load_a(1, 2, random_tile(rng, 0.5, small))
    stream.compute(1, 1, 1, first=True, last=False, release_a=True, tag=0x0A11)
    stream.compute(1, 2, 1, first=False, last=False, release_a=True, release_b=True, tag=0x0A11)
    stream.load_a(1, 1, random_tile(rng, 0.5, small))
    stream.load_b(1, 1, random_tile(rng, 0.5, small))
    stream.compute(1, 1, 1, first=False, last=True, tag=0x0A11)

    # K = 3 on engine 2, one B tile for all three pairs
    stream.load_b(2, 3, random_tile(rng, 0.6, small))
    for k in range(3):
        stream.load_a(2, 3 - k % 2, random_tile(rng, 0.6, small))
        stream.compute(2, 3 - k % 2, 3, first=k == 0, last=k == 2, release_a=True, release_b=k == 2,
                       tag=0x0A22)
    return stream.beats(), {"packets": 6}


def case_random():
    rng = random.Random(2)

    def source():
        density = rng.choice((0.1, 0.25, 0.5, 0.75, 0.95))
        return random_tile(rng, density, lambda r: random_bf16(r, zero_rate=0.03), empty_rate=0.1)

    stream = random_tiles_stream(rng, (2, 3), 4, source, ignored_bits=True)
    return stream.beats(), {}


def case_hypersparse():
    rng = random.Random(3)

    def source():
        return random_tile(rng, 0.03, random_bf16, empty_rate=0.3)

    stream = random_tiles_stream(rng, (2, 3), 4, source, ignored_bits=False)
    return stream.beats(), {}


def case_malformed():
    rng = random.Random(4)
    stream = Stream()

    def value(r):
        return random_bf16(r, zero_rate=0.05)

    def tile(density=0.4):
        return random_tile(rng, density, value)

    def load_beats(opcode, engine, slot, count, last_at):
        """A LOAD header and count value beats, in_last on value beat last_at (None: none)."""
        packet = load_packet(opcode, engine, slot, tile())
        beats = [Beat(0, packet[0].data)]
        for n in range(count):
            data = packet[1 + n % 16].data
            beats.append(Beat(int(n == last_at), data))
        return beats

    def header_like(opcode, engine, last):
        return Beat(last, opcode | (engine << 2) | (rng.getrandbits(12) << 4) | (rng.getrandbits(16) << 16))

    expected = {"opcode": 0, "length": 0, "slot": 0, "sequence": 0}

    def reserved(beats_after, engine=0):
        header = RESERVED | (engine << 2) | (rng.getrandbits(250) << 4)
        beats = [Beat(int(beats_after == 0), header)]
        for n in range(beats_after):
            beats.append(header_like(LOAD_A, engine, int(n == beats_after - 1)))
        stream.raw(beats)
        expected["opcode"] += 1

    # reserved opcode, one beat and several
    reserved(0)
    reserved(4)

    # slot 0 of engine 0 loaded, then loaded again
    stream.load_a(0, 0, tile())
    stream.raw(load_beats(LOAD_A, 0, 0, 16, 15))
    expected["slot"] += 1

    # LOAD_B header alone, then a short LOAD_B
    stream.raw([Beat(1, load_packet(LOAD_B, 0, 1, tile())[0].data)])
    stream.raw(load_beats(LOAD_B, 0, 1, 7, 6))
    expected["length"] += 2

    # the short LOAD left B slot 1 empty
    stream.compute(0, 0, 1, first=True, last=True, tag=0xE001)
    expected["slot"] += 1

    # long LOAD_B, the beats after the sixteenth look like headers
    long_load = load_beats(LOAD_B, 0, 1, 16, None)
    long_load += [header_like(COMPUTE, 0, 0), header_like(LOAD_A, 1, 0), header_like(COMPUTE, 0, 1)]
    stream.raw(long_load)
    expected["length"] += 1

    stream.load_b(0, 1, tile())

    # Last with no tile open, COMPUTE without in_last, then a good First
    stream.compute(0, 0, 1, first=False, last=True, tag=0xE002)
    expected["sequence"] += 1
    compute_head = compute_packet(0, 0, 1, True, False, tag=0xE003)[0].data
    stream.raw([Beat(0, compute_head), header_like(LOAD_B, 0, 0), header_like(COMPUTE, 0, 1)])
    expected["length"] += 1
    stream.compute(0, 0, 1, first=True, last=False, tag=0xE004)

    # First with the tile open, then Last releasing both slots
    stream.compute(0, 0, 1, first=True, last=True, tag=0xE005)
    expected["sequence"] += 1
    stream.compute(0, 0, 1, first=False, last=True, release_a=True, release_b=True, tag=0xE006)

    # slots in Release pending
    stream.compute(0, 0, 1, first=True, last=True, tag=0xE007)
    expected["slot"] += 1
    stream.raw([Beat(1, load_packet(LOAD_A, 0, 0, tile())[0].data)])
    stream.raw(load_beats(LOAD_A, 0, 0, 3, 2))
    expected["length"] += 2
    stream.load_a(0, 0, tile())
    stream.load_b(0, 1, tile())

    # length is checked before slot, and a slot error drops without length
    stream.raw([Beat(1, load_packet(LOAD_A, 0, 0, tile())[0].data)])
    expected["length"] += 1
    stream.raw(load_beats(LOAD_B, 0, 1, 3, 2))
    expected["slot"] += 1

    # engine 1: slot before sequence, length before both
    stream.load_a(1, 2, tile())
    stream.load_b(1, 3, tile())
    stream.compute(1, 2, 0, first=True, last=True, tag=0xE101)
    expected["slot"] += 1
    stream.compute(1, 2, 3, first=False, last=True, release_a=True, release_b=True, tag=0xE102)
    expected["sequence"] += 1
    stream.compute(1, 0, 3, first=False, last=True, tag=0xE103)
    expected["slot"] += 1
    compute_head = compute_packet(1, 0, 3, False, True, tag=0xE104)[0].data
    stream.raw([Beat(0, compute_head), header_like(LOAD_A, 1, 1)])
    expected["length"] += 1

    # the dropped releases left both slots loaded
    stream.compute(1, 2, 3, first=True, last=True, release_a=True, tag=0xE105)
    reserved(1, engine=2)
    stream.compute(0, 0, 1, first=True, last=True, release_a=True, release_b=True, tag=0xE008)

    # reserved opcode until its count saturates
    for _ in range(256):
        reserved(0, engine=rng.randrange(ENGINES))

    # engines 2 and 3 after saturation
    stream.load_a(2, 1, tile(0.7))
    stream.load_b(2, 2, tile(0.7))
    stream.compute(2, 1, 2, first=False, last=False, tag=0xE201)
    expected["sequence"] += 1
    stream.compute(2, 1, 2, first=True, last=False, tag=0xE202)
    stream.compute(2, 1, 2, first=False, last=True, release_b=True, tag=0xE202)
    stream.compute(2, 1, 2, first=True, last=True, tag=0xE203)
    expected["slot"] += 1
    stream.load_a(3, 3, tile(0.2))
    stream.load_b(3, 0, tile(0.2))
    stream.compute(3, 3, 0, first=True, last=True, tag=0xE301)
    return stream.beats(), {"errors": expected, "packets": 5}


def case_numerics():
    rng = random.Random(5)
    stream = Stream()
    one = bf16(1.0)

    # engine 0: special values and the cancellation example
    big = power_of_two(50)
    minus_big = power_of_two(50, -1)
    specs = [
        (0, 3, [(big, big), (big, big), (minus_big, big), (minus_big, big), (one, one), (one, one)]),
        (1, 0, [(one, one), (BF16_NAN, bf16(2.0)), (bf16(3.0), one)]),
        (2, 1, [(BF16_INFINITY, bf16(-2.0)), (one, one)]),
        (3, 2, [(BF16_INFINITY, one), (BF16_INFINITY, bf16(-1.0))]),
        (4, 4, [(BF16_INFINITY, one), (one, one), (BF16_NEGATIVE_INFINITY, one)]),
        (5, 5, [(BF16_ZERO, BF16_INFINITY), (one, one)]),
        (6, 6, [(BF16_SUBNORMAL, BF16_NEGATIVE_INFINITY)]),
        (7, 7, [(BF16_SUBNORMAL_MAX, power_of_two(120)), (one, one)]),
        (8, 8, [powers(64, 64)]),
        (9, 9, [powers(64, 64, -1)]),
        (10, 10, [powers(64, 64), powers(52, 51, -1)]),
        (11, 11, [powers(64, 64), powers(52, 51, -1), powers(51, 51, -1)]),
        (12, 12, [powers(20, 20), (BF16_ZERO, bf16(5.0)), (one, one), powers(20, 20, -1)]),
        (13, 13, [(bf16(-1.0), one), (one, one), (BF16_NEGATIVE_ZERO, bf16(3.0))]),
        (14, 14, [(BF16_MIN_NORMAL, BF16_MIN_NORMAL), powers(-100, -100, -1)]),
        (15, 15, [(BF16_MAX, BF16_MAX)] * 16),
    ]
    a_tile, b_tile = targeted_tiles(rng, specs)
    stream.load_a(0, 0, a_tile)
    stream.load_b(0, 0, b_tile)
    stream.compute(0, 0, 0, first=True, last=True, tag=0x7001)

    # engine 1: the stored value as the third term
    first_specs = [
        (0, 0, [powers(64, 64)]),
        (1, 1, [powers(64, 64)]),
        (2, 2, [(BF16_NAN, one)]),
        (3, 3, [(one, one)]),
        (4, 4, [(BF16_NAN, one)]),
        (5, 5, [powers(-65, -65)]),
        (6, 6, [(one, one)]),
        (7, 7, [(one, one)]),
        (8, 8, [(one, one), (power_of_two(-23), one)]),
        (9, 9, [(big, big)]),
        (10, 10, [powers(-65, -65, -1)]),
        (11, 11, []),
        (12, 12, [powers(64, 64), powers(52, 51, -1), powers(51, 51, -1)]),
        (13, 13, [(bf16(1.5), bf16(-1.25)), (bf16(0.75), bf16(0.5))]),
        (14, 14, [(BF16_NEGATIVE_INFINITY, one)]),
        (15, 15, [(BF16_NEGATIVE_NAN, BF16_ZERO)]),
    ]
    second_specs = [
        (0, 0, [(one, one)]),
        (1, 1, [powers(64, 64, -1)]),
        (2, 2, [(one, one)]),
        (5, 5, [powers(-65, -65)]),
        (6, 6, [(bf16(-1.0), one)]),
        (7, 7, [(power_of_two(-24), one)]),
        (8, 8, [(power_of_two(-24), one)]),
        (9, 9, [(one, one), (minus_big, big)]),
        (10, 10, [powers(-65, -65)]),
        (11, 11, [(bf16(3.0), one)]),
        (12, 12, [powers(51, 52)]),
        (13, 13, [(bf16(2.0), bf16(0.5)), (power_of_two(-30), one)]),
        (14, 14, [(BF16_INFINITY, one)]),
        (15, 15, [(one, one)]),
    ]
    a_tile, b_tile = targeted_tiles(rng, first_specs)
    stream.load_a(1, 0, a_tile)
    stream.load_b(1, 0, b_tile)
    a_tile, b_tile = targeted_tiles(rng, second_specs)
    stream.load_a(1, 1, a_tile)
    stream.load_b(1, 1, b_tile)
    stream.compute(1, 0, 0, first=True, last=False, tag=0x7102)
    stream.compute(1, 1, 1, first=False, last=True, tag=0x7102)

    # engine 2: rounding, subnormal results and partial cancellation
    specs = [
        (0, 0, [(one, one), (power_of_two(-24), one)]),
        (1, 1, [(one, one), (bf16(1.5 * 2 ** -23), one)]),
        (2, 2, [(one, one), (power_of_two(-24), one), (power_of_two(-30), one)]),
        (3, 3, [powers(-65, -65)]),
        (4, 4, [powers(-65, -65, -1)]),
        (5, 5, [(BF16_MIN_NORMAL, power_of_two(-24))]),
        (6, 6, [(BF16_MIN_NORMAL, power_of_two(-24, -1))]),
        (7, 7, [(BF16_MIN_NORMAL, bf16(1.5 * 2 ** -23))]),
        (8, 8, [(BF16_MIN_NORMAL, bf16(2.5 * 2 ** -23))]),
        (9, 9, [powers(-63, -63), powers(-75, -75, -1)]),
        (10, 10, [powers(12, 12), (one, one), (one, one), powers(12, 12, -1)]),
        (11, 11, [powers(10, 10), powers(10, 10), (bf16(3.0), one), powers(10, 10, -1), powers(10, 10, -1)]),
        (12, 12, [(one, one), (one, one), (power_of_two(-35), one)]),
        (13, 13, [(bf16(1.5), one), (bf16(-1.0), bf16(1.4921875)), (power_of_two(-20), bf16(1.25))]),
        (14, 14, [(bf16(1.0078125), bf16(1.0078125)), (bf16(-1.0), bf16(1.015625))]),
        (15, 15, [(one, BF16_MIN_NORMAL), (bf16(-0.75), BF16_MIN_NORMAL), (power_of_two(-75), bf16(3 * 2 ** -75))]),
    ]
    a_tile, b_tile = targeted_tiles(rng, specs)
    stream.load_a(2, 0, a_tile)
    stream.load_b(2, 0, b_tile)
    stream.compute(2, 0, 0, first=True, last=True, tag=0x7203)

    # engine 3: any encoding, and an all-ones mask without its full bit
    def moderate(r):
        return wide_bf16(r, low=64, high=190)

    a_tile = random_tile(rng, 0.4, moderate)
    b_tile = random_tile(rng, 0.4, moderate)
    a_head, *a_rows = load_packet(LOAD_A, 3, 0, a_tile)
    unmarked = {index: random_bf16(rng) for index in range(15)}
    data = 0
    for index in range(15):
        data |= unmarked[index] << (16 * index)
    a_rows[6] = Beat(0, data | (0xFFFF << 240))
    stream.raw([Beat(0, a_head.data & ~(1 << 22))] + a_rows)
    stream.load_b(3, 0, b_tile)
    stream.load_a(3, 1, random_tile(rng, 0.3, wide_bf16))
    stream.load_b(3, 1, random_tile(rng, 0.3, wide_bf16))
    stream.compute(3, 0, 0, first=True, last=False, release_a=True, release_b=True, tag=0x7304)
    stream.compute(3, 1, 1, first=False, last=True, release_a=True, release_b=True, tag=0x7304)
    return stream.beats(), {"packets": 4}


def case_hazard():
    rng = random.Random(6)
    stream = Stream()

    def single(index, a, b):
        a_tile = empty_tile()
        b_tile = empty_tile()
        a_tile[0][index] = a
        b_tile[0][index] = b
        return a_tile, b_tile

    # first tile, whose drain is held back
    stream.load_a(0, 0, random_tile(rng, 0.3, random_bf16))
    stream.load_b(0, 0, random_tile(rng, 0.3, random_bf16))

    # second tile, one product for C[0,0] in each k-tile
    a_tile, b_tile = single(5, bf16(1.25), bf16(1.0))
    stream.load_a(0, 1, a_tile)
    stream.load_b(0, 1, b_tile)
    a_tile, b_tile = single(11, bf16(0.75), bf16(0.5))
    stream.load_a(0, 2, a_tile)
    stream.load_b(0, 2, b_tile)

    stream.compute(0, 0, 0, first=True, last=True, release_a=True, release_b=True, tag=0x4801)
    stream.compute(0, 1, 1, first=True, last=False, release_a=True, release_b=True, tag=0x4802)
    stream.compute(0, 2, 2, first=False, last=True, release_a=True, release_b=True, tag=0x4802)
    return stream.beats(), {"packets": 2}


def case_workload():
    rng = random.Random(7)
    stream = Stream()
    pairs = 6

    def value(r):
        return random_bf16(r, low=122, high=132)

    # every slot is released after one pair, so slot s is free again four pairs later
    for pair in range(pairs):
        slot = pair % SLOTS
        for engine in range(ENGINES):
            stream.load_a(engine, slot, dense_tile(rng, value))
            stream.load_b(engine, slot, dense_tile(rng, value))
            stream.compute(engine, slot, slot, first=pair % 2 == 0, last=pair % 2 == 1,
                           release_a=True, release_b=True, tag=0x5000 | (engine << 8) | (pair // 2))
    return stream.beats(), {"packets": ENGINES * pairs // 2}


def case_reset_pre():
    rng = random.Random(8)
    stream = Stream()
    for engine in range(ENGINES):
        stream.load_a(engine, 1, dense_tile(rng, random_bf16))
        stream.load_b(engine, 2, random_tile(rng, 0.5, random_bf16))
        stream.compute(engine, 1, 2, first=True, last=engine % 2 == 1, tag=0x6000 + engine)
    for engine in range(ENGINES):
        stream.load_a(engine, 3, random_tile(rng, 0.5, random_bf16))
    return stream.beats(), {}


def case_reset_post():
    rng = random.Random(9)
    stream = Stream()
    stream.load_a(0, 2, random_tile(rng, 0.5, random_bf16))
    stream.load_b(0, 3, random_tile(rng, 0.5, random_bf16))
    stream.compute(0, 2, 3, first=True, last=True, release_a=True, tag=0x6100)
    stream.load_a(2, 0, random_tile(rng, 0.3, random_bf16))
    stream.load_b(2, 1, random_tile(rng, 0.3, random_bf16))
    stream.load_a(2, 1, random_tile(rng, 0.3, random_bf16))
    stream.compute(2, 0, 1, first=True, last=False, tag=0x6102)
    stream.compute(2, 1, 1, first=False, last=True, release_b=True, tag=0x6102)
    return stream.beats(), {"packets": 2}


# ============================================================================
# Late-change cases
# ============================================================================

LANE_COLUMNS = [(2 * lane, 2 * lane + 1, 2 * lane + 8, 2 * lane + 9) for lane in range(4)]


def scaled_bf16(rng, low, high):
    """Random sign and fraction with an exponent field from low to high."""
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def output_tiles(stream, engine, tiles, tag_base):
    """Output tiles of one engine, each a list of (A, B) k-tiles, every slot released after its pair."""
    slot = 0
    for number, pairs in enumerate(tiles):
        for k, (a_tile, b_tile) in enumerate(pairs):
            stream.load_a(engine, slot, a_tile)
            stream.load_b(engine, slot, b_tile)
            stream.compute(engine, slot, slot, first=k == 0, last=k == len(pairs) - 1,
                           release_a=True, release_b=True, tag=tag_base + number)
            slot = (slot + 1) % SLOTS


def check_flush_coverage(beats):
    """Each lane of each engine's first two packets must hold a subnormal frozen
    result of either sign, so that both accumulator tiles are flushed in every lane."""
    frozen = cluster.run(beats)
    for engine in range(ENGINES):
        packets = frozen.packets[engine]
        if len(packets) < 2:
            raise SystemExit(f"case flush: engine {engine} sends {len(packets)} packets, needs two")
        for number, packet in enumerate(packets[:2]):
            signs = set()
            for lane, columns in enumerate(LANE_COLUMNS):
                found = False
                for row in range(TILE_SIZE):
                    for column in columns:
                        beat = packet.beats[1 + 2 * row + column // 8].data
                        word = beat >> (32 * (column % 8)) & 0xFFFFFFFF
                        if (word >> 23) & 0xFF == 0 and word & 0x7FFFFF:
                            found = True
                            signs.add(word >> 31)
                if not found:
                    raise SystemExit(f"case flush: engine {engine} packet {number} lane {lane} has no subnormal result")
            if signs != {0, 1}:
                raise SystemExit(f"case flush: engine {engine} packet {number} lacks a subnormal of each sign")


def case_flush():
    rng = random.Random(21)
    stream = Stream()
    one = bf16(1.0)

    # products from 2^-151 to 2^-120, so sums fall on both sides of 2^-126
    def tiny_a(r):
        return scaled_bf16(r, 50, 60)

    def tiny_b(r):
        return scaled_bf16(r, 55, 72)

    # a later k-tile near the bottom of the normal range, where a lost
    # subnormal would show
    def small_b(r):
        return scaled_bf16(r, 66, 74)

    for engine in range(ENGINES):
        tiles = [
            [(random_tile(rng, 0.4, tiny_a), random_tile(rng, 0.4, tiny_b))],
            [(random_tile(rng, 0.4, tiny_a), random_tile(rng, 0.4, tiny_b)),
             (random_tile(rng, 0.3, tiny_a), random_tile(rng, 0.3, small_b))],
        ]
        output_tiles(stream, engine, tiles, 0x8000 | (engine << 8))

    # engine 3, a third tile: a carry to the smallest normal, negative results
    # that round to zero, sixteen partial products below the normal range that
    # sum to 2^-126, and an exact subnormal of each sign
    specs = [
        (0, 0, [powers(-63, -63), powers(-75, -76, -1)]),
        (1, 5, [powers(-75, -75, -1)]),
        (2, 10, [powers(-80, -70, -1), powers(-90, -70)]),
        (3, 15, [powers(-65, -65)] * 16),
        (4, 2, [powers(-64, -70)]),
        (5, 7, [powers(-64, -70, -1)]),
        (6, 12, [(one, one), powers(-64, -63, -1), powers(-64, -63, -1), (bf16(-1.0), one)]),
    ]
    a_tile, b_tile = targeted_tiles(rng, specs)
    output_tiles(stream, 3, [[(a_tile, b_tile)]], 0x8380)

    beats = stream.beats()
    check_flush_coverage(beats)
    return beats, {"packets": 9}


def case_overflow():
    rng = random.Random(22)
    stream = Stream()
    one = bf16(1.0)
    big = power_of_two(64)
    half_big = power_of_two(63)

    def moderate(r):
        return random_bf16(r, low=120, high=134)

    def normal_pair(density=0.4):
        return random_tile(rng, density, moderate), random_tile(rng, density, moderate)

    def targeted(specs):
        return targeted_tiles(rng, specs)

    # engine 0: overflow on the first of three k-tiles in one column of each
    # lane, then finite terms onto the stored infinities and two more tiles
    first_overflow = targeted([
        (1, 0, [(BF16_MAX, BF16_MAX)]),
        (4, 3, [(BF16_MAX, bf16(-2.0)), (BF16_MAX, bf16(-2.0))]),
        (7, 12, [(big, big), (big, big), (big, big)]),
        (9, 13, [(one, one)]),
    ])
    onto_infinity = targeted([(1, 0, [(one, one)]), (4, 3, [(one, bf16(-1.0))]), (7, 12, [(bf16(3.0), one)])])
    output_tiles(stream, 0, [[first_overflow, onto_infinity, normal_pair()], [normal_pair()], [normal_pair()]],
                 0x9000)

    # engine 1: a finite tile, then overflow only on the last of three k-tiles,
    # beside an element that ends at the largest BF16 value without
    # overflowing, then one more tile
    build_up = targeted([(0, 6, [(big, half_big)]), (2, 9, [(BF16_MAX, one)]), (5, 14, [(big, half_big)])])
    add_half = targeted([(0, 6, [(half_big, half_big)]), (2, 9, [(bf16(-1.0), one)]), (5, 14, [(one, one)])])
    over_top = targeted([(0, 6, [(half_big, half_big)]), (2, 9, [(bf16(1.0), one)]), (5, 14, [(one, one)])])
    output_tiles(stream, 1, [[normal_pair()], [build_up, add_half, over_top], [normal_pair()]], 0x9100)

    # engine 2: infinities and NaN from the operands, and sums that stay finite,
    # none of which may set the flag
    infinite_operands = targeted([
        (0, 0, [(BF16_INFINITY, one)]),
        (1, 1, [(one, one)]),
        (2, 2, [(BF16_INFINITY, one), (BF16_NEGATIVE_INFINITY, one)]),
        (3, 3, [(BF16_MAX, one), (BF16_MAX, bf16(-1.0))]),
        (4, 4, [(BF16_NEGATIVE_INFINITY, bf16(2.0))]),
        (5, 5, [(BF16_NAN, one)]),
    ])
    onto_stored = targeted([
        (0, 0, [(BF16_MAX, BF16_MAX)]),
        (1, 1, [(BF16_INFINITY, bf16(-1.0))]),
        (3, 3, [(BF16_MAX, one)]),
        (4, 4, [(BF16_MAX, BF16_MAX)]),
        (5, 5, [(BF16_MAX, BF16_MAX)]),
    ])
    output_tiles(stream, 2, [[infinite_operands, onto_stored], [normal_pair()]], 0x9200)

    # engine 3: huge partial sums that cancel, then overflow on a tile of one
    # k-tile from two partial sums of 2^127, then one more tile
    cancelling = targeted([
        (0, 1, [(BF16_MAX, BF16_MAX), (BF16_MAX, BF16_MAX | 0x8000)]),
        (1, 4, [(big, big), (big, big | 0x8000)]),
    ])
    two_halves = targeted([(6, 15, [(big, half_big), (big, half_big)]), (8, 8, [(one, one)])])
    output_tiles(stream, 3, [[cancelling], [two_halves], [normal_pair()]], 0x9300)
    return stream.beats(), {"packets": 11}


# ============================================================================
# Flush-flag cases
# ============================================================================

FLAG_PLAN = 0x10C0C040


def check_flush_edges(beats):
    """Every lane of engines 0 and 3 must store a carry into bit 23, and the
    sticky bits of each engine must be the planned ones."""
    result = cluster.run(beats, late_change=True, flush_flag=True)
    if result.engine_status != FLAG_PLAN:
        raise SystemExit(f"case flush_edges: status {result.engine_status:08x}, planned {FLAG_PLAN:08x}")
    for engine in (0, 3):
        for lane, columns in enumerate(LANE_COLUMNS):
            found = False
            for packet in result.packets[engine]:
                for row in range(TILE_SIZE):
                    for column in columns:
                        beat = packet.beats[1 + 2 * row + column // 8].data
                        word = beat >> (32 * (column % 8)) & 0x7FFFFFFF
                        found |= word == 0x00800000
            if not found:
                raise SystemExit(f"case flush_edges: engine {engine} lane {lane} stores no smallest normal")


def case_flush_edges():
    rng = random.Random(23)
    stream = Stream()
    one = bf16(1.0)

    def moderate(r):
        return random_bf16(r, low=120, high=134)

    def normal_pair(density=0.4):
        return random_tile(rng, density, moderate), random_tile(rng, density, moderate)

    # Column c holds its element in row rows[c], the same in every k-tile of
    # a tile. Each column's operands take their own k indices, so that no
    # other element has a product and tiny operands meet no other row.
    def by_column(columns, rows):
        a_tile = empty_tile()
        b_tile = empty_tile()
        indices = iter(rng.sample(range(TILE_SIZE), sum(len(operands) for operands in columns.values())))
        for column, operands in columns.items():
            row = rows[column]
            for a, b in operands:
                index = next(indices)
                a_tile[row][index] = a
                b_tile[column][index] = b
        return a_tile, b_tile

    # results that must leave the flag clear
    carry = [powers(-63, -63), powers(-75, -76, -1)]
    negative_carry = [powers(-63, -63, -1), powers(-75, -76)]
    tie_carry = [powers(-63, -63), powers(-75, -75, -1)]
    below_half = [powers(-75, -76)]
    negative_below_half = [powers(-75, -76, -1)]
    tie_zero = [powers(-75, -75)]
    negative_tie_zero = [powers(-75, -75, -1)]
    partials_to_normal = [powers(-64, -64)] * 4
    cancelled = [powers(-70, -70), powers(-70, -70, -1)]
    smallest_normal = [powers(-63, -63)]

    # flushed results
    above_tie = [powers(-75, -75), powers(-80, -80)]
    negative_subnormal = [powers(-65, -65, -1)]
    overflow = [(BF16_MAX, BF16_MAX)]

    carries = [carry, negative_carry, tie_carry]
    zeros = [below_half, negative_below_half, tie_zero, negative_tie_zero]

    def near_misses(shift=0, extra=()):
        """A carry in column 2l and a rounded zero in column 2l + 9 of every lane l."""
        columns = {}
        for lane in range(4):
            columns[2 * lane] = carries[(lane + shift) % len(carries)]
            columns[2 * lane + 9] = zeros[(lane + shift) % len(zeros)]
        columns.update(extra)
        return by_column({column: operands for column, operands in columns.items() if operands}, shuffled())

    def shuffled():
        return rng.sample(range(TILE_SIZE), TILE_SIZE)

    # engine 0: no flush. An overflow in lane 2 beside the near misses, then
    # partial sums below the normal range that merge into normal results, and
    # a later k-tile that rounds stored values back to the smallest normal.
    rows = shuffled()
    stored = by_column({0: carry, 3: cancelled, 4: smallest_normal, 6: smallest_normal, 8: partials_to_normal,
                        11: [(one, one)]}, rows)
    onto_stored = by_column({
        0: [powers(-75, -75, -1)],
        3: [powers(-76, -76)],
        4: [powers(-75, -76, -1)],
        6: [powers(-60, -60)],
        8: [powers(-66, -66), powers(-66, -66)],
        11: [(bf16(-1.0), one)],
    }, rows)
    output_tiles(stream, 0, [[near_misses(0, {12: overflow})], [stored, onto_stored]], 0xA000)

    # engine 1: a negative flush in lane 1 beside an overflow in lane 3 and
    # near misses in lanes 0 and 2, then a plain tile
    flushing = near_misses(1, {2: negative_subnormal, 11: [], 6: overflow, 15: []})
    output_tiles(stream, 1, [[flushing], [normal_pair()]], 0xA100)

    # engine 2: near misses, then three k-tiles that flush only in the last,
    # one stored value cancelling and one result from products alone, beside
    # an overflow, then a plain tile
    rows = shuffled()
    first = by_column({5: [powers(-60, -60)], 10: [(one, one)], 13: smallest_normal}, rows)
    middle = by_column({10: [(bf16(-1.0), one)], 13: [powers(-64, -64)]}, rows)
    last = by_column({5: [powers(-60, -60, -1), powers(-68, -67)], 1: above_tie, 14: overflow,
                      13: [powers(-64, -64, -1)]}, rows)
    output_tiles(stream, 2, [[near_misses(2)], [first, middle, last], [normal_pair()]], 0xA200)

    # engine 3: no flush. A NaN beside the near misses, then stored values
    # near the smallest normal that a later k-tile leaves at it or above
    rows = shuffled()
    stored = by_column({0: carry, 4: tie_carry, 9: negative_carry, 14: smallest_normal, 7: carry}, rows)
    closer = by_column({
        0: [powers(-75, -75, -1)],
        4: smallest_normal,
        9: [powers(-80, -80)],
        14: [powers(-75, -75), powers(-75, -75, -1)],
        7: [powers(-75, -74)],
    }, rows)
    output_tiles(stream, 3, [[near_misses(3, {15: [(BF16_NAN, one)]})], [stored, closer]], 0xA300)

    beats = stream.beats()
    check_flush_edges(beats)
    return beats, {"packets": 9}


CASES = {
    "directed":    case_directed,
    "random":      case_random,
    "hypersparse": case_hypersparse,
    "malformed":   case_malformed,
    "numerics":    case_numerics,
    "hazard":      case_hazard,
    "workload":    case_workload,
    "reset_pre":   case_reset_pre,
    "reset_post":  case_reset_post,
}

# Cases of the late change only, written with the switch on
LATE_CHANGE_CASES = {
    "flush":    case_flush,
    "overflow": case_overflow,
}

# Cases of the flush flag only, written with the late change and the flag on
FLUSH_FLAG_CASES = {
    "flush_edges": case_flush_edges,
}

# The bench cuts this case off with a core reset, so its expected output is
# left empty and its registers are the reset values.
UNCHECKED_CASES = {"reset_pre"}


# ============================================================================
# Case files
# ============================================================================

def beat_line(beat):
    return f"{beat.last:01x}{beat.data:064x}"


def write_case(directory, name, beats, expectations, late_change=False, flush_flag=False):
    late_change = late_change or flush_flag
    result = cluster.run(beats, late_change, flush_flag)
    errors = expectations.get("errors", dict.fromkeys(cluster.ERROR_CLASSES, 0))
    expected_errors = {key: min(count, cluster.COUNT_LIMIT) for key, count in errors.items()}
    if result.errors != expected_errors:
        raise SystemExit(f"case {name}: errors {result.errors}, planned {expected_errors}")
    packet_count = sum(len(packets) for packets in result.packets.values())
    if "packets" in expectations and packet_count != expectations["packets"]:
        raise SystemExit(f"case {name}: {packet_count} output packets, planned {expectations['packets']}")

    if flush_flag:
        file_name, switch = f"flag_{name}", " --flush-flag"
    elif late_change:
        file_name, switch = f"eco_{name}", " --late-change"
    else:
        file_name, switch = name, ""
    note = f"// generated by {GENERATOR}{switch} (case {name}), do not edit"
    ingress = [note, "// in_last, in_data[255:0]"] + [beat_line(beat) for beat in beats]

    egress = [note, "// out_last, out_data[255:0], engines in turn, each packet 33 beats"]
    registers = [result.errors_register, result.packets_register, result.slot_a, result.slot_b]
    flags = [note, "// sticky ENGINE_STATUS bits of each packet's engine after its tile, in egress order"]
    egress_beats = 0
    if name in UNCHECKED_CASES:
        egress[1] = "// cut off by a core reset, no output is expected"
        registers = [0, 0, 0, 0]
    else:
        for engine in range(ENGINES):
            for packet in result.packets[engine]:
                egress.append(f"// engine {engine}, tag {packet.tag:#06x}")
                egress.extend(beat_line(beat) for beat in packet.beats)
                egress_beats += len(packet.beats)
                flags.append(f"{packet.flags << (8 * engine):08x}")

    # The late change adds the sticky bits of ENGINE_STATUS as a fifth value.
    register_note = "// ERRORS, PACKETS, SLOT_A, SLOT_B"
    if late_change:
        register_note += ", ENGINE_STATUS bits 4, 6 and 7" if flush_flag else ", ENGINE_STATUS bits 4 and 6"
        register_note += " of every engine"
        registers.append(0 if name in UNCHECKED_CASES else result.engine_status)
    if name in UNCHECKED_CASES:
        register_note += " after the core reset"
    register_lines = [note, register_note] + [f"{value:08x}" for value in registers]
    meta_lines = [note, "// ingress beats, egress beats"] + [f"{len(beats):08x}", f"{egress_beats:08x}"]

    files = [("in", ingress), ("out", egress), ("regs", register_lines), ("meta", meta_lines)]
    if late_change:
        files.append(("flags", flags))

    directory.mkdir(parents=True, exist_ok=True)
    for suffix, lines in files:
        (directory / f"{file_name}.{suffix}.hex").write_text("\n".join(lines) + "\n")
    return len(beats), egress_beats, packet_count


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT, help="case folder")
    parser.add_argument("--late-change", action="store_true",
                        help="write every case and the late change's own as eco_*, with the change on")
    parser.add_argument("--flush-flag", action="store_true",
                        help="write every case, the late change's and the flag's own as flag_*, with both on")
    parser.add_argument("cases", nargs="*", help="case names")
    arguments = parser.parse_args(argv)

    if arguments.flush_flag:
        available = dict(CASES, **LATE_CHANGE_CASES, **FLUSH_FLAG_CASES)
    elif arguments.late_change:
        available = dict(CASES, **LATE_CHANGE_CASES)
    else:
        available = CASES
    names = arguments.cases or list(available)

    print(f"{'case':<12} {'ingress':>8} {'egress':>8} {'packets':>8}")
    for name in names:
        if name not in available:
            raise SystemExit(f"unknown case {name}")
        beats, expectations = available[name]()
        ingress, egress, packets = write_case(arguments.out, name, beats, expectations, arguments.late_change,
                                              arguments.flush_flag)
        print(f"{name:<12} {ingress:>8} {egress:>8} {packets:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
