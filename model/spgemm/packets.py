# ============================================================================
# packets.py : ingress and egress beat encodings
# ============================================================================

from typing import NamedTuple

LOAD_A   = 0
LOAD_B   = 1
COMPUTE  = 2
RESERVED = 3

ENGINES       = 4
SLOTS         = 4
TILE_SIZE     = 16
VALUE_BEATS   = 16
PACKET_BEATS  = 33
ALL_ONES_MASK = 0xFFFF


class Beat(NamedTuple):
    last: int
    data: int


# ============================================================================
# Headers
# ============================================================================

def load_header(opcode, engine, slot, full_vector=0, ignored=0):
    """LOAD_A or LOAD_B header; ignored carries values for the unlisted bits."""
    assert opcode in (LOAD_A, LOAD_B)
    data = opcode | (engine << 2) | (slot << 4) | (full_vector << 16)
    ignore_mask = ((1 << 256) - 1) ^ 0xFFFF003F
    return data | (ignored & ignore_mask)


def compute_header(engine, a_slot, b_slot, first, last, release_a=False, release_b=False, tag=0,
                   ignored=0):
    data = (COMPUTE | (engine << 2) | (a_slot << 4) | (b_slot << 6) | (int(first) << 8)
            | (int(last) << 9) | (int(release_a) << 10) | (int(release_b) << 11) | (tag << 16))
    ignore_mask = ((1 << 256) - 1) ^ 0xFFFF0FFF
    return data | (ignored & ignore_mask)


# ============================================================================
# Value beats
# ============================================================================

def encode_vector(vector):
    """Value beat of one row (column) given as {k: bf16}; returns (data, full)."""
    mask = 0
    for index in vector:
        mask |= 1 << index
    data = 0
    if mask == ALL_ONES_MASK:
        for index in range(TILE_SIZE):
            data |= vector[index] << (16 * index)
        return data, 1
    for position, index in enumerate(sorted(vector)):
        data |= vector[index] << (16 * position)
    return data | (mask << 240), 0


def decode_vector(data, full):
    """Mask and the 16 values by index k (zero where the mask is clear)."""
    mask = ALL_ONES_MASK if full else data >> 240
    values = [0] * TILE_SIZE
    position = 0
    for index in range(TILE_SIZE):
        if mask >> index & 1:
            values[index] = (data >> (16 * position)) & 0xFFFF
            position += 1
    return mask, values


def load_packet(opcode, engine, slot, vectors, ignored=0):
    """Header and 16 value beats for a tile given as 16 vectors {k: bf16}."""
    assert len(vectors) == VALUE_BEATS
    beats = []
    full_vector = 0
    for row, vector in enumerate(vectors):
        data, full = encode_vector(vector)
        beats.append(data)
        full_vector |= full << row
    header = load_header(opcode, engine, slot, full_vector, ignored)
    return [Beat(0, header)] + [Beat(int(row == VALUE_BEATS - 1), data) for row, data in enumerate(beats)]


def compute_packet(*args, **kwargs):
    return [Beat(1, compute_header(*args, **kwargs))]


# ============================================================================
# Output packets
# ============================================================================

def output_beats(engine, tag, tile):
    """Header and 32 value beats, row r and columns 8h to 8h + 7 in beat 2r + h."""
    beats = [Beat(0, (tag & 0xFFFF) | (engine << 16))]
    for row in range(TILE_SIZE):
        for half in range(2):
            data = 0
            for column in range(8):
                data |= tile[row][8 * half + column] << (32 * column)
            beats.append(Beat(int(row == TILE_SIZE - 1 and half == 1), data))
    return beats
