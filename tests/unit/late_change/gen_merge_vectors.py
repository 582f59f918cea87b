#!/usr/bin/env python3
# ============================================================================
# gen_merge_vectors.py : merge requests and results with the late change
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from spgemm.numerics import accumulate, bf16_multiply, ext_add, merge_flagged  # noqa: E402

BF16_MAX = 0x7F7F


def bf16(rng, low, high):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def special(rng):
    return rng.choice((0x7F80, 0xFF80, 0x7FC1, BF16_MAX, BF16_MAX | 0x8000))


def operands(rng, kind):
    """(a, b) pairs of one element, in k order."""
    count = rng.randint(1, 6)
    if kind == "tiny":
        return [(bf16(rng, 50, 62), bf16(rng, 55, 72)) for _ in range(count)]
    if kind == "huge":
        return [(bf16(rng, 190, 254), bf16(rng, 190, 254)) for _ in range(count)]
    if kind == "edge":
        return [(bf16(rng, 120, 135), bf16(rng, 118, 127)) for _ in range(count)]
    if kind == "special":
        pairs = [(bf16(rng, 100, 200), bf16(rng, 100, 140)) for _ in range(count)]
        pairs[rng.randrange(count)] = (special(rng), bf16(rng, 120, 140))
        return pairs
    return [(bf16(rng, 100, 150), bf16(rng, 100, 150)) for _ in range(count)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write merge vectors of the late change.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=31)
    arguments = parser.parse_args(argv)

    rng = random.Random(arguments.seed)
    stored = {}
    lines = []
    counts = {"flushed": 0, "overflow": 0, "infinite operand": 0}

    # the stored value of the second request is the first one's result
    kinds = ("tiny", "huge", "edge", "special", "plain")
    for number in range(arguments.count):
        element = rng.randrange(128)
        first = element not in stored or rng.random() < 0.3
        partial_0, partial_1 = accumulate([bf16_multiply(a, b) for a, b in operands(rng, rng.choice(kinds))])
        previous = None if first else stored[element]
        result, overflow = merge_flagged(partial_0, partial_1, previous, late_change=True)
        frozen, _ = merge_flagged(partial_0, partial_1, previous)
        stored[element] = result

        total = ext_add(partial_0, partial_1)
        encoded = (total.value_class << 43) | (total.sign << 42) | (total.exponent << 32) | total.magnitude
        lines.append(f"{int(first):01x}_{element:02x}_{encoded:012x}_{result:08x}_{int(overflow):01x}")

        counts["flushed"] += result != frozen
        counts["overflow"] += overflow
        counts["infinite operand"] += result & 0x7FFFFFFF == 0x7F800000 and not overflow

    for name, count in counts.items():
        if count < 10:
            raise SystemExit(f"only {count} requests of kind '{name}'")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    note = "// first, element, request sum, stored word, overflow"
    arguments.out.write_text("\n".join([note] + lines) + "\n")
    print("merge vectors: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
