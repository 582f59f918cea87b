# ============================================================================
# cluster.py : untimed packet-level model of the cluster
# ============================================================================

from typing import NamedTuple

from .numerics import FP32_NAN, element_status
from .packets import (ALL_ONES_MASK, COMPUTE, ENGINES, LOAD_A, LOAD_B, RESERVED, SLOTS,
                      TILE_SIZE, VALUE_BEATS, Beat, decode_vector, output_beats)

EMPTY           = 0
LOADED          = 1
RELEASE_PENDING = 2

ERROR_CLASSES = ("opcode", "length", "slot", "sequence")
COUNT_LIMIT   = 255

# sticky engine status bits
STATUS_INVALID  = 1 << 4
STATUS_OVERFLOW = 1 << 6
STATUS_FLUSHED  = 1 << 7


class IncompleteStream(ValueError):
    pass


class OutputPacket(NamedTuple):
    engine: int
    tag: int
    beats: list
    flags: int = 0


class Result(NamedTuple):
    packets: dict
    errors: dict
    errors_register: int
    packets_register: int
    slot_a: int
    slot_b: int
    engine_status: int


class Cluster:
    def __init__(self, late_change=False, flush_flag=False):
        if flush_flag and not late_change:
            raise ValueError("the flush flag needs the late change")
        self.late_change = late_change
        self.flush_flag = flush_flag
        empty_tile = [(0, [0] * TILE_SIZE)] * VALUE_BEATS
        self.tiles = {
            LOAD_A: [[list(empty_tile) for _ in range(SLOTS)] for _ in range(ENGINES)],
            LOAD_B: [[list(empty_tile) for _ in range(SLOTS)] for _ in range(ENGINES)],
        }
        self.states = {
            LOAD_A: [[EMPTY] * SLOTS for _ in range(ENGINES)],
            LOAD_B: [[EMPTY] * SLOTS for _ in range(ENGINES)],
        }
        self.open_tile = [None] * ENGINES
        self.errors = dict.fromkeys(ERROR_CLASSES, 0)
        self.taken = 0
        self.sent = 0
        self.packets = {engine: [] for engine in range(ENGINES)}
        self.flags = [0] * ENGINES

    # ========================================================================
    # Stream
    # ========================================================================

    def run(self, beats):
        beats = [Beat(*beat) for beat in beats]
        index = 0
        while index < len(beats):
            index = self.packet(beats, index)
        return self.result()

    def packet(self, beats, index):
        header = beats[index]
        opcode = header.data & 3
        engine = (header.data >> 2) & 3

        if opcode == RESERVED:
            return self.drop(beats, index, "opcode")
        if opcode == COMPUTE:
            return self.compute(beats, index, engine)
        return self.load(beats, index, opcode, engine)

    def drop(self, beats, index, error_class):
        self.errors[error_class] = min(self.errors[error_class] + 1, COUNT_LIMIT)
        while not beats[index].last:
            index += 1
            if index == len(beats):
                raise IncompleteStream("stream ends inside a dropped packet")
        return index + 1

    # ========================================================================
    # LOAD_A and LOAD_B
    # ========================================================================

    def load(self, beats, index, opcode, engine):
        header = beats[index]
        slot = (header.data >> 4) & 3
        full_vector = header.data >> 16 & ALL_ONES_MASK

        if header.last:
            return self.drop(beats, index, "length")
        if self.states[opcode][engine][slot] == LOADED:
            return self.drop(beats, index, "slot")

        # The dispatcher holds a LOAD on a Release-pending slot until the
        # releasing COMPUTE retires. The engine runs its commands in order and
        # every one of them finishes, so the release always comes, and the
        # model has already applied it when the COMPUTE was taken.
        assert self.states[opcode][engine][slot] == EMPTY

        tile = self.tiles[opcode][engine][slot]
        for row in range(VALUE_BEATS):
            position = index + 1 + row
            if position == len(beats):
                raise IncompleteStream("stream ends inside a LOAD")
            beat = beats[position]
            tile[row] = decode_vector(beat.data, full_vector >> row & 1)
            if beat.last and row < VALUE_BEATS - 1:
                return self.drop(beats, position, "length")
        if not beats[index + VALUE_BEATS].last:
            return self.drop(beats, index + VALUE_BEATS, "length")

        self.states[opcode][engine][slot] = LOADED
        self.taken += 1
        return index + VALUE_BEATS + 1

    # ========================================================================
    # COMPUTE
    # ========================================================================

    def compute(self, beats, index, engine):
        header = beats[index]
        if not header.last:
            return self.drop(beats, index, "length")

        data = header.data
        a_slot = (data >> 4) & 3
        b_slot = (data >> 6) & 3
        first = data >> 8 & 1
        last = data >> 9 & 1
        release_a = data >> 10 & 1
        release_b = data >> 11 & 1
        tag = data >> 16 & 0xFFFF

        # A COMPUTE on a Release-pending slot is a slot error, and so it is on
        # the Empty slot that the model holds in its place.
        if self.states[LOAD_A][engine][a_slot] != LOADED:
            return self.drop(beats, index, "slot")
        if self.states[LOAD_B][engine][b_slot] != LOADED:
            return self.drop(beats, index, "slot")
        if first != (self.open_tile[engine] is None):
            return self.drop(beats, index, "sequence")

        if first:
            self.open_tile[engine] = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
        self.flags[engine] |= self.multiply(self.open_tile[engine], self.tiles[LOAD_A][engine][a_slot],
                                            self.tiles[LOAD_B][engine][b_slot], first, self.late_change,
                                            self.flush_flag)

        if release_a:
            self.states[LOAD_A][engine][a_slot] = EMPTY
        if release_b:
            self.states[LOAD_B][engine][b_slot] = EMPTY
        self.taken += 1

        if last:
            beats_out = output_beats(engine, tag, self.open_tile[engine])
            self.packets[engine].append(OutputPacket(engine, tag, beats_out, self.flags[engine]))
            self.sent += 1
            self.open_tile[engine] = None
        return index + 1

    @staticmethod
    def multiply(output, a_tile, b_tile, first, late_change=False, flush_flag=False):
        """Merges one tile pair into output and returns the sticky status bits it sets."""
        flags = 0
        for row in range(TILE_SIZE):
            row_mask, row_values = a_tile[row]
            for column in range(TILE_SIZE):
                column_mask, column_values = b_tile[column]
                common = row_mask & column_mask
                if not common and not first:
                    continue
                operands = [(row_values[k], column_values[k]) for k in range(TILE_SIZE) if common >> k & 1]
                previous = None if first else output[row][column]
                result, overflow, flushed = element_status(operands, previous, late_change, flush_flag)
                output[row][column] = result
                if result == FP32_NAN:
                    flags |= STATUS_INVALID
                if overflow:
                    flags |= STATUS_OVERFLOW
                if flushed:
                    flags |= STATUS_FLUSHED
        return flags

    # ========================================================================
    # Registers
    # ========================================================================

    def result(self):
        errors_register = 0
        for position, error_class in enumerate(ERROR_CLASSES):
            errors_register |= self.errors[error_class] << (8 * position)
        packets_register = (self.taken & 0xFFFF) | ((self.sent & 0xFFFF) << 16)
        return Result(
            packets={engine: list(packets) for engine, packets in self.packets.items()},
            errors=dict(self.errors),
            errors_register=errors_register,
            packets_register=packets_register,
            slot_a=self.slot_register(LOAD_A),
            slot_b=self.slot_register(LOAD_B),
            engine_status=self.status_register(),
        )

    def status_register(self):
        """Sticky bits of ENGINE_STATUS, with the cluster idle."""
        value = 0
        for engine in range(ENGINES):
            value |= self.flags[engine] << (8 * engine)
        return value

    def slot_register(self, opcode):
        value = 0
        for engine in range(ENGINES):
            for slot in range(SLOTS):
                value |= self.states[opcode][engine][slot] << (8 * engine + 2 * slot)
        return value


def run(beats, late_change=False, flush_flag=False):
    """Output packets by engine and the final ERRORS, PACKETS, SLOT_A, SLOT_B and sticky status."""
    return Cluster(late_change, flush_flag).run(beats)
