#!/usr/bin/env python3
# ============================================================================
# gen_engine_cases.py : engine unit bench stimulus and expected beats
# ============================================================================

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from spgemm.cluster import Cluster, run                          # noqa: E402
from spgemm.packets import (COMPUTE, LOAD_A, LOAD_B, TILE_SIZE,   # noqa: E402
                            Beat, compute_header, load_packet)

CASES = ROOT / "tests" / "cases" / "engine"

OP_A_ROW    = 0
OP_B_COLUMN = 1
OP_COMMAND  = 2

CREDIT_FAST    = 0
CREDIT_TRICKLE = 1
CREDIT_HOLD    = 2
CREDIT_BURST   = 3

FLAG_STALL_SEEN = 1
FLAG_NAN_SEEN   = 2
FLAG_NO_STALL   = 4

LANES    = 4
NAN_WORD = 0x7FC00000

# Cycles from a command beat on an idle engine, with its slots loaded, to
# its retire pulse, beyond the row steps themselves: the pin register and
# the queue (2), four B column reads (4) and the landing of the last (1).
# The retire register loads at the edge that ends the last row step.
COMMAND_LATENCY = 7


# ============================================================================
# Tiles
# ============================================================================

def bf16(rng, low=120, high=134):
    """Finite nonzero BF16 with an exponent in [low, high]."""
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def dense_tile(rng):
    return [{k: bf16(rng) for k in range(TILE_SIZE)} for _ in range(TILE_SIZE)]


def sparse_tile(rng, density):
    tile = []
    for _ in range(TILE_SIZE):
        tile.append({k: bf16(rng) for k in range(TILE_SIZE) if rng.random() < density})
    return tile


def pattern_tile(rng, mask):
    """Every vector holds the same index set."""
    return [{k: bf16(rng) for k in range(TILE_SIZE) if mask >> k & 1} for _ in range(TILE_SIZE)]


def lane_column(lane, column_slot):
    return 2 * lane + (column_slot & 1) + 8 * (column_slot >> 1)


def pair_cycles(a_tile, b_tile):
    """Cycles of a tile pair with no stall: the longest lane sets each row step."""
    cycles = 0
    for column_slot in range(4):
        for row in range(TILE_SIZE):
            longest = 0
            for lane in range(LANES):
                column = lane_column(lane, column_slot)
                common = set(a_tile[row]) & set(b_tile[column])
                longest = max(longest, len(common))
            cycles += max(1, longest)
    return cycles


# ============================================================================
# Scenario
# ============================================================================

class Scenario:
    """Engine 0 traffic as cluster packets and as engine beats."""

    def __init__(self, name, credit_mode=CREDIT_FAST, hold=0, flags=0, engine=0, hold_retires=0):
        self.name = name
        self.engine = engine
        self.credit_mode = credit_mode
        self.hold = hold
        self.hold_retires = hold_retires
        self.flags = flags
        self.packets = []
        self.beats = []
        self.computes = 0
        self.tiles = {LOAD_A: {}, LOAD_B: {}}
        self.release = {LOAD_A: {}, LOAD_B: {}}
        self.intervals = []

    def load(self, opcode, slot, tile, gap=0, wait=0):
        self.load_beats(opcode, slot, load_packet(opcode, self.engine, slot, tile), gap, wait)
        self.tiles[opcode][slot] = tile

    def load_beats(self, opcode, slot, packet, gap=0, wait=0):
        self.packets += packet
        wait = max(wait, self.release[opcode].get(slot, 0))
        header = packet[0].data
        full_vector = header >> 16 & 0xFFFF
        op = OP_A_ROW if opcode == LOAD_A else OP_B_COLUMN
        for row, beat in enumerate(packet[1:]):
            self.beats.append((wait, gap if row == 0 else 0, op, (slot << 4) | row,
                               full_vector >> row & 1, beat.data))

    def compute(self, a_slot, b_slot, first, last, release_a=False, release_b=False, tag=0,
                gap=0, wait=0, timed=True):
        header = compute_header(self.engine, a_slot, b_slot, first, last, release_a, release_b, tag)
        self.packets.append(Beat(1, header))
        wait = max(wait, self.computes - 3)
        self.beats.append((wait, gap, OP_COMMAND, 0, 0, header))
        if release_a:
            self.release[LOAD_A][a_slot] = self.computes + 1
        if release_b:
            self.release[LOAD_B][b_slot] = self.computes + 1
        if timed:
            cycles = pair_cycles(self.tiles[LOAD_A][a_slot], self.tiles[LOAD_B][b_slot])
            self.intervals.append(cycles + (COMMAND_LATENCY if self.computes == 0 else 0))
        else:
            self.intervals.append(0)
        self.computes += 1

    def write(self):
        result = run(self.packets)
        assert result.errors_register == 0, result.errors
        out = []
        for packet in result.packets[self.engine]:
            header = packet.beats[0]
            out.append(Beat(header.last, header.data & ~(3 << 16)))
            out += packet.beats[1:]
        # Every NaN stays a NaN through later k-tiles, so a stored NaN shows in the packet.
        value_beats = [beat for index, beat in enumerate(out) if index % 33 != 0]
        if any(beat.data >> (32 * j) & 0xFFFFFFFF == NAN_WORD for beat in value_beats for j in range(8)):
            self.flags |= FLAG_NAN_SEEN
        stem = CASES / self.name
        note = "// generated by tests/unit/engine/gen_engine_cases.py"
        with open(f"{stem}.stim.hex", "w") as handle:
            handle.write(note + "\n")
            for wait, gap, op, address, full, data in self.beats:
                handle.write(f"{wait:04x}{gap:04x}{op:01x}{address:02x}{full:01x}{data:064x}\n")
        with open(f"{stem}.out.hex", "w") as handle:
            handle.write(note + "\n")
            for last, data in out:
                handle.write(f"{last:01x}{data:064x}\n")
        with open(f"{stem}.timing.hex", "w") as handle:
            handle.write(note + "\n")
            for interval in self.intervals:
                handle.write(f"{interval:08x}\n")
        with open(f"{stem}.meta.hex", "w") as handle:
            handle.write(note + "\n")
            for value in (len(self.beats), len(out), self.computes, self.flags,
                          self.credit_mode, self.hold, self.hold_retires):
                handle.write(f"{value:08x}\n")


# ============================================================================
# Cases
# ============================================================================

def case_dense(rng):
    """Dense pairs back to back, each a tile of its own."""
    scenario = Scenario("dense", flags=FLAG_NO_STALL)
    scenario.load(LOAD_A, 0, dense_tile(rng))
    scenario.load(LOAD_B, 0, dense_tile(rng))
    scenario.load(LOAD_A, 1, dense_tile(rng))
    scenario.load(LOAD_B, 1, dense_tile(rng))
    scenario.compute(0, 0, True, True, tag=0x1001)
    scenario.compute(1, 1, True, True, tag=0x1002)
    scenario.compute(0, 1, True, True, tag=0x1003)
    scenario.compute(1, 0, True, True, release_a=True, release_b=True, tag=0x1004)
    scenario.compute(0, 1, True, True, release_a=True, release_b=True, tag=0x1005)
    return scenario


def case_empty(rng):
    """Row steps of one cycle: no common index, then one product a lane."""
    scenario = Scenario("empty", flags=FLAG_NO_STALL)
    scenario.load(LOAD_A, 0, pattern_tile(rng, 0x5555))
    scenario.load(LOAD_B, 0, pattern_tile(rng, 0xAAAA))
    scenario.load(LOAD_A, 1, pattern_tile(rng, 0x0100))
    scenario.load(LOAD_B, 1, pattern_tile(rng, 0x0300))
    scenario.compute(0, 0, True, False, tag=0x2001)
    scenario.compute(0, 0, False, False, tag=0x2002)
    scenario.compute(1, 1, False, True, tag=0x2003)
    scenario.compute(1, 1, True, False, tag=0x2004)
    scenario.compute(0, 0, False, False, tag=0x2005)
    scenario.compute(1, 1, False, True, tag=0x2006)
    return scenario


def case_load_burst(rng):
    """LOAD bursts into free slots in the middle of dense pairs."""
    scenario = Scenario("load_burst", flags=FLAG_NO_STALL)
    scenario.load(LOAD_A, 0, dense_tile(rng))
    scenario.load(LOAD_B, 0, dense_tile(rng))
    scenario.compute(0, 0, True, True, tag=0x3001)
    scenario.compute(0, 0, True, True, tag=0x3002)
    scenario.compute(0, 0, True, True, tag=0x3003)
    scenario.load(LOAD_A, 1, dense_tile(rng), wait=1, gap=300)
    scenario.load(LOAD_B, 1, dense_tile(rng), gap=1)
    scenario.load(LOAD_A, 2, dense_tile(rng), wait=2, gap=7)
    scenario.load(LOAD_B, 2, dense_tile(rng))
    scenario.load(LOAD_A, 3, dense_tile(rng))
    scenario.load(LOAD_B, 3, dense_tile(rng))
    scenario.compute(1, 2, True, True, tag=0x3004)
    scenario.compute(2, 3, True, True, tag=0x3005)
    scenario.compute(3, 1, True, True, tag=0x3006)
    return scenario


def case_ktile(rng):
    """Output tiles of two k-tiles from sparse and dense operands."""
    scenario = Scenario("ktile", credit_mode=CREDIT_TRICKLE)
    scenario.load(LOAD_A, 0, sparse_tile(rng, 0.4))
    scenario.load(LOAD_B, 0, sparse_tile(rng, 0.5))
    scenario.load(LOAD_A, 1, dense_tile(rng))
    scenario.load(LOAD_B, 1, sparse_tile(rng, 0.2))
    scenario.compute(0, 0, True, False, tag=0x4001, timed=False)
    scenario.compute(1, 1, False, True, tag=0x4002, timed=False)
    scenario.compute(1, 0, True, False, tag=0x4003, timed=False)
    scenario.compute(0, 1, False, True, release_a=True, release_b=True, tag=0x4004, timed=False)
    scenario.load(LOAD_A, 0, sparse_tile(rng, 0.1))
    scenario.load(LOAD_B, 1, sparse_tile(rng, 0.9))
    scenario.compute(0, 1, True, False, tag=0x4005, timed=False)
    scenario.compute(1, 0, False, True, release_a=True, release_b=True, tag=0x4006, timed=False)
    return scenario


def case_credits(rng):
    """Credits held back: both tiles fill and the third one stalls."""
    scenario = Scenario("credits", credit_mode=CREDIT_HOLD, hold=1500, flags=FLAG_STALL_SEEN)
    scenario.load(LOAD_A, 0, sparse_tile(rng, 0.3))
    scenario.load(LOAD_B, 0, sparse_tile(rng, 0.3))
    for index in range(6):
        scenario.compute(0, 0, True, True, tag=0x5001 + index, timed=False)
    return scenario


def case_numerics(rng):
    """Special values reach the merge: NaN, infinity, cancellation."""
    scenario = Scenario("numerics", flags=FLAG_NAN_SEEN)
    a_tile = sparse_tile(rng, 0.5)
    b_tile = sparse_tile(rng, 0.5)
    a_tile[0] = {0: 0x7FC1, 1: 0x3F80}
    b_tile[0] = {0: 0x3F80, 1: 0x3F80}
    a_tile[1] = {2: 0x7F80, 3: 0x3F80}
    b_tile[2] = {2: 0x0000, 3: 0x3F80}
    b_tile[3] = {2: 0x4000, 3: 0xFF80}
    a_tile[2] = {k: 0x7180 if k < 2 else (0xF180 if k < 4 else 0x3F80) for k in range(6)}
    b_tile[8] = {k: 0x3F80 for k in range(6)}
    scenario.load(LOAD_A, 0, a_tile)
    scenario.load(LOAD_B, 0, b_tile)
    scenario.compute(0, 0, True, False, tag=0x6001, timed=False)
    scenario.compute(0, 0, False, True, tag=0x6002, timed=False)
    return scenario


def case_random(rng):
    """Random slots, densities and k-tile counts with releases."""
    scenario = Scenario("random", credit_mode=CREDIT_TRICKLE)
    densities = (0.0, 0.03, 0.2, 0.5, 0.9, 1.0)
    loaded = {LOAD_A: set(), LOAD_B: set()}
    for tile_index in range(5):
        depth = rng.randint(1, 4)
        for k in range(depth):
            for opcode in (LOAD_A, LOAD_B):
                if not loaded[opcode] or rng.random() < 0.5:
                    free = [slot for slot in range(4) if slot not in loaded[opcode]]
                    if free:
                        slot = rng.choice(free)
                        scenario.load(opcode, slot, sparse_tile(rng, rng.choice(densities)))
                        loaded[opcode].add(slot)
            a_slot = rng.choice(sorted(loaded[LOAD_A]))
            b_slot = rng.choice(sorted(loaded[LOAD_B]))
            release_a = rng.random() < 0.5
            release_b = rng.random() < 0.5
            scenario.compute(a_slot, b_slot, k == 0, k == depth - 1, release_a, release_b,
                             tag=0x7000 + 16 * tile_index + k, timed=False)
            if release_a:
                loaded[LOAD_A].discard(a_slot)
            if release_b:
                loaded[LOAD_B].discard(b_slot)
    return scenario


def case_hypersparse(rng):
    """Row steps of one cycle with merges on every k-tile and slow drains."""
    scenario = Scenario("hypersparse", credit_mode=CREDIT_TRICKLE)
    for slot in range(4):
        scenario.load(LOAD_A, slot, sparse_tile(rng, 0.03))
        scenario.load(LOAD_B, slot, sparse_tile(rng, 0.25))
    for tile_index in range(4):
        for k in range(4):
            scenario.compute(k, (k + tile_index) % 4, k == 0, k == 3, tag=0x8000 + 16 * tile_index + k,
                             timed=False)
    return scenario


# ============================================================================
# Cluster cases
# ============================================================================

CLUSTER_CASES = ("directed", "random", "hypersparse", "numerics", "hazard", "malformed", "workload")


def read_beats(path):
    beats = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            beats.append(Beat(int(line[0], 16), int(line[1:], 16)))
    return beats


def cluster_cases():
    """The reference model's cluster cases, split into the packets each engine takes."""
    for name in CLUSTER_CASES:
        path = ROOT / "tests" / "cases" / f"{name}.in.hex"
        if not path.exists():
            continue
        beats = read_beats(path)
        credit_mode = CREDIT_HOLD if name == "hazard" else CREDIT_TRICKLE
        scenarios = [Scenario(f"{name}_engine{engine}", credit_mode=credit_mode, hold=100,
                              engine=engine) for engine in range(4)]
        model = Cluster()
        index = 0
        while index < len(beats):
            taken = model.taken
            following = model.packet(beats, index)
            header = beats[index].data
            if model.taken != taken:
                opcode = header & 3
                scenario = scenarios[header >> 2 & 3]
                packet = beats[index:following]
                if opcode == COMPUTE:
                    scenario.compute(header >> 4 & 3, header >> 6 & 3, header >> 8 & 1,
                                     header >> 9 & 1, header >> 10 & 1, header >> 11 & 1,
                                     header >> 16, timed=False)
                else:
                    scenario.load_beats(opcode, header >> 4 & 3, packet)
            index = following
        for scenario in scenarios:
            if scenario.computes:
                scenario.write()
                yield scenario.name


def case_backlog(rng, hold):
    """A drain from the last steps of a k-tile on, so that the tile closes
    with its merges held in full queues."""
    scenario = Scenario(f"backlog{hold}", credit_mode=CREDIT_BURST, hold=hold, hold_retires=2)
    scenario.load(LOAD_A, 0, pattern_tile(rng, 0x0001))
    scenario.load(LOAD_B, 0, pattern_tile(rng, 0x0001))
    scenario.load(LOAD_A, 1, pattern_tile(rng, 0x0002))
    scenario.load(LOAD_B, 1, pattern_tile(rng, 0x0004))
    scenario.compute(1, 1, True, True, tag=0x9001, timed=False)
    scenario.compute(0, 0, True, False, tag=0x9002, timed=False)
    scenario.compute(0, 0, False, True, tag=0x9003, timed=False)
    scenario.compute(0, 0, True, True, tag=0x9004, timed=False)
    return scenario


BACKLOG_HOLDS = (58, 60, 62, 64, 66)


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for seed, case in enumerate((case_dense, case_empty, case_load_burst, case_ktile,
                                 case_credits, case_numerics, case_random, case_hypersparse)):
        case(random.Random(1000 + seed)).write()
    for hold in BACKLOG_HOLDS:
        case_backlog(random.Random(2000), hold).write()
    names = [f"backlog{hold}" for hold in BACKLOG_HOLDS] + list(cluster_cases())
    with open(CASES / "generated_cases.txt", "w") as handle:
        handle.write("// generated by tests/unit/engine/gen_engine_cases.py\n")
        handle.write(" ".join(names) + "\n")


if __name__ == "__main__":
    main()
