# ============================================================================
# test_cluster.py : packets, slot states, tiles and counters of the model
# ============================================================================

import struct

import pytest

from spgemm import cluster
from spgemm.cluster import LOADED, Cluster, IncompleteStream
from spgemm.packets import (COMPUTE, LOAD_A, LOAD_B, RESERVED, Beat, compute_header, compute_packet,
                            encode_vector, load_header, load_packet)

ONE      = 0x3F80
BF16_NAN = 0x7FC1


def bf16(x):
    bits = struct.unpack("<I", struct.pack("<f", x))[0]
    assert bits & 0xFFFF == 0
    return bits >> 16


def fp32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def identity():
    return [{row: ONE} for row in range(16)]


def ramp():
    return [{k: bf16(k + column) for k in range(16)} for column in range(16)]


def empty():
    return [dict() for _ in range(16)]


def tile_of(packet):
    tile = [[None] * 16 for _ in range(16)]
    for beat_number, beat in enumerate(packet.beats[1:]):
        row, half = divmod(beat_number, 2)
        for column in range(8):
            tile[row][8 * half + column] = (beat.data >> (32 * column)) & 0xFFFFFFFF
    return tile


def loaded_pair(engine=0, a_tile=None, b_tile=None, a_slot=0, b_slot=0):
    return (load_packet(LOAD_A, engine, a_slot, a_tile or identity())
            + load_packet(LOAD_B, engine, b_slot, b_tile or ramp()))


def errors_of(beats):
    return cluster.run(beats).errors


def no_errors(**counts):
    result = dict.fromkeys(cluster.ERROR_CLASSES, 0)
    result.update(counts)
    return result


# ============================================================================
# Output packets
# ============================================================================

def test_identity_times_ramp():
    beats = loaded_pair() + compute_packet(0, 0, 0, True, True, tag=0xBEEF)
    result = cluster.run(beats)
    packet, = result.packets[0]
    assert len(packet.beats) == 33
    assert packet.beats[0] == Beat(0, 0xBEEF)
    assert [beat.last for beat in packet.beats] == [0] * 32 + [1]
    assert tile_of(packet) == [[fp32(row + column) for column in range(16)] for row in range(16)]
    assert result.packets_register == (1 << 16) | 3


@pytest.mark.parametrize("engine", range(4))
def test_engine_field(engine):
    beats = loaded_pair(engine) + compute_packet(engine, 0, 0, True, True, tag=0x1234)
    result = cluster.run(beats)
    packet, = result.packets[engine]
    assert packet.beats[0].data == 0x1234 | (engine << 16)
    assert sum(len(packets) for packets in result.packets.values()) == 1


def test_k_tiles_and_skipped_merges():
    first_a = [{0: ONE, 1: bf16(2.0)}, {0: BF16_NAN}] + [dict() for _ in range(14)]
    first_b = [{0: bf16(3.0)}, {1: ONE}] + [dict() for _ in range(14)]
    second_a = [{5: ONE}] + [dict() for _ in range(15)]
    second_b = [{5: bf16(0.5)}] + [dict() for _ in range(15)]
    beats = (loaded_pair(1, first_a, first_b, 0, 0) + loaded_pair(1, second_a, second_b, 1, 1)
             + compute_packet(1, 0, 0, True, False) + compute_packet(1, 1, 1, False, True, tag=7))
    tile = tile_of(cluster.run(beats).packets[1][0])
    assert tile[0][0] == fp32(3.5)
    assert tile[0][1] == fp32(2.0)
    assert tile[1][0] == 0x7FC00000
    assert tile[1][1] == 0x00000000
    assert all(tile[row][column] == 0 for row in range(2, 16) for column in range(16))


def test_first_pair_clears_every_element():
    dense = [{k: ONE for k in range(16)} for _ in range(16)]
    beats = (loaded_pair(2, dense, dense) + compute_packet(2, 0, 0, True, True, tag=1)
             + loaded_pair(2, empty(), empty(), 1, 1) + compute_packet(2, 1, 1, True, True, tag=2))
    first, second = cluster.run(beats).packets[2]
    assert tile_of(first) == [[fp32(16.0)] * 16 for _ in range(16)]
    assert tile_of(second) == [[0] * 16 for _ in range(16)]


def test_full_vector_and_unmarked_mask():
    values = {k: bf16(k + 1) for k in range(16)}
    data, full = encode_vector(values)
    assert full == 1 and data >> 240 == bf16(16.0)

    unmarked = sum(bf16(k + 1) << (16 * k) for k in range(15)) | (0xFFFF << 240)
    b_tile = [{15: ONE}, {3: ONE}] + [dict() for _ in range(14)]
    rows = [Beat(0, data), Beat(0, unmarked)] + [Beat(0, 0)] * 13 + [Beat(1, 0)]
    beats = ([Beat(0, load_header(LOAD_A, 0, 0, full_vector=0b01))] + rows
             + load_packet(LOAD_B, 0, 0, b_tile) + compute_packet(0, 0, 0, True, True))
    tile = tile_of(cluster.run(beats).packets[0][0])
    assert tile[0][0] == fp32(16.0)
    assert tile[0][1] == fp32(4.0)
    assert tile[1][0] == 0x7FC00000
    assert tile[1][1] == fp32(4.0)


def test_ignored_header_bits():
    plain = loaded_pair() + compute_packet(0, 0, 0, True, True, tag=9)
    noisy = (load_packet(LOAD_A, 0, 0, identity(), ignored=(1 << 256) - 1)
             + load_packet(LOAD_B, 0, 0, ramp(), ignored=(1 << 256) - 1)
             + compute_packet(0, 0, 0, True, True, tag=9, ignored=(1 << 256) - 1))
    assert noisy != plain
    assert cluster.run(noisy) == cluster.run(plain)


# ============================================================================
# Malformed packets
# ============================================================================

def short_load(opcode, engine, slot, count):
    beats = load_packet(opcode, engine, slot, identity())[:count + 1]
    return beats[:-1] + [Beat(1, beats[-1].data)]


def long_load(opcode, engine, slot, extra):
    beats = load_packet(opcode, engine, slot, identity())
    beats[-1] = Beat(0, beats[-1].data)
    return beats + [Beat(0, compute_header(engine, 0, 0, True, True))] * (extra - 1) + [Beat(1, 2)]


MALFORMED = [
    ("opcode alone", [Beat(1, RESERVED)], no_errors(opcode=1)),
    ("opcode with beats", [Beat(0, RESERVED | 4), Beat(0, load_header(LOAD_A, 0, 0)), Beat(1, COMPUTE)],
     no_errors(opcode=1)),
    ("LOAD header with in_last", [Beat(1, load_header(LOAD_B, 1, 2))], no_errors(length=1)),
    ("short LOAD", short_load(LOAD_A, 0, 0, 9), no_errors(length=1)),
    ("LOAD ending on its first value beat", short_load(LOAD_B, 3, 1, 1), no_errors(length=1)),
    ("long LOAD", long_load(LOAD_A, 0, 0, 3), no_errors(length=1)),
    ("COMPUTE without in_last", loaded_pair() + [Beat(0, compute_header(0, 0, 0, True, True)), Beat(1, 0)],
     no_errors(length=1)),
    ("LOAD into a Loaded slot", loaded_pair() + load_packet(LOAD_B, 0, 0, ramp()), no_errors(slot=1)),
    ("COMPUTE on an Empty A slot", loaded_pair() + compute_packet(0, 1, 0, True, True), no_errors(slot=1)),
    ("COMPUTE on an Empty B slot", loaded_pair() + compute_packet(0, 0, 2, True, True), no_errors(slot=1)),
    ("COMPUTE on a released slot",
     loaded_pair() + compute_packet(0, 0, 0, True, True, release_b=True) + compute_packet(0, 0, 0, True, True),
     no_errors(slot=1)),
    ("First with a tile open",
     loaded_pair() + compute_packet(0, 0, 0, True, False) + compute_packet(0, 0, 0, True, True),
     no_errors(sequence=1)),
    ("no First with no tile open", loaded_pair() + compute_packet(0, 0, 0, False, True), no_errors(sequence=1)),
    ("length before slot", loaded_pair() + [Beat(1, load_header(LOAD_A, 0, 0))], no_errors(length=1)),
    ("length before sequence", [Beat(0, compute_header(0, 0, 0, False, True)), Beat(1, 0)],
     no_errors(length=1)),
    ("slot before sequence", loaded_pair() + compute_packet(0, 3, 0, False, True), no_errors(slot=1)),
    ("slot error skips the length check", loaded_pair() + short_load(LOAD_A, 0, 0, 2), no_errors(slot=1)),
]


@pytest.mark.parametrize("name, beats, expected", MALFORMED, ids=[case[0] for case in MALFORMED])
def test_malformed_class(name, beats, expected):
    assert errors_of(beats) == expected


def test_errors_register_layout():
    beats = ([Beat(1, RESERVED)] * 3 + [Beat(1, load_header(LOAD_A, 0, 0))] * 2
             + loaded_pair() + load_packet(LOAD_A, 0, 0, identity()) + compute_packet(0, 0, 0, False, True)
             + compute_packet(0, 0, 0, False, True) + compute_packet(0, 0, 0, False, True))
    assert cluster.run(beats).errors_register == 0x03010203


def test_dropped_packets_change_nothing():
    beats = (short_load(LOAD_A, 0, 1, 5) + compute_packet(0, 1, 0, True, True)
             + loaded_pair()
             + compute_packet(0, 2, 0, True, False)
             + compute_packet(0, 0, 0, False, True, release_a=True, release_b=True)
             + compute_packet(0, 0, 0, True, True, tag=5))
    result = cluster.run(beats)
    assert result.errors == no_errors(length=1, slot=2, sequence=1)
    assert [packet.tag for packet in result.packets[0]] == [5]
    assert result.slot_a == LOADED and result.slot_b == LOADED


def test_long_load_drops_beats_that_look_like_packets():
    tail = [Beat(0, compute_header(0, 0, 0, True, True)), Beat(1, compute_header(0, 0, 0, True, True))]
    beats = loaded_pair() + long_load(LOAD_B, 0, 1, 1)[:-1] + tail
    result = cluster.run(beats)
    assert result.errors == no_errors(length=1)
    assert result.packets[0] == []


def test_counters_saturate_and_wrap():
    beats = [Beat(1, RESERVED)] * 300 + loaded_pair() + compute_packet(0, 0, 0, True, True)
    result = cluster.run(beats)
    assert result.errors_register == 0x000000FF
    assert result.packets_register == 0x00010003

    model = Cluster()
    model.taken = 0xFFFF
    model.sent = 0xFFFF
    result = model.run(loaded_pair() + compute_packet(0, 0, 0, True, True))
    assert result.packets_register == 0x00000002


def test_incomplete_stream():
    with pytest.raises(IncompleteStream):
        cluster.run(load_packet(LOAD_A, 0, 0, identity())[:5])
    with pytest.raises(IncompleteStream):
        cluster.run([Beat(0, RESERVED)])


# ============================================================================
# Slot states
# ============================================================================

def test_slot_registers():
    beats = (load_packet(LOAD_A, 0, 3, identity()) + load_packet(LOAD_A, 2, 1, identity())
             + load_packet(LOAD_B, 3, 0, ramp()) + load_packet(LOAD_B, 3, 2, ramp())
             + load_packet(LOAD_A, 3, 2, identity())
             + compute_packet(3, 2, 2, True, True, release_a=True, release_b=True))
    result = cluster.run(beats)
    assert result.slot_a == (LOADED << 6) | (LOADED << 18)
    assert result.slot_b == LOADED << 24


def test_load_after_release_is_used():
    doubled = [{row: bf16(2.0)} for row in range(16)]
    beats = (loaded_pair() + compute_packet(0, 0, 0, True, True, release_a=True, tag=1)
             + load_packet(LOAD_A, 0, 0, doubled) + compute_packet(0, 0, 0, True, True, tag=2))
    result = cluster.run(beats)
    first, second = result.packets[0]
    assert tile_of(second) == [[fp32(2 * (row + column)) for column in range(16)] for row in range(16)]
    assert result.errors == no_errors()
    assert result.packets_register == (2 << 16) | 5
