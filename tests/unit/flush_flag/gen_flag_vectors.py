#!/usr/bin/env python3
# ============================================================================
# gen_flag_vectors.py : merge requests and results with the flush flag
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from spgemm.numerics import (FINITE, FP32_BIAS_OFFSET, NAN, Ext, ZERO, check_ext, encode_ext,  # noqa: E402
                             ext_add, fp32_to_ext, infinity, merge_status)

# exponent E of a sum whose rounding starts at FP32 exponent e is e + 173
SMALLEST_SUM_EXPONENT = 48


def magnitude(rng):
    return (1 << 31) | rng.getrandbits(31)


def request_sum(rng, kind, previous):
    """A request sum of the given kind; previous is the stored word or None."""
    sign = rng.getrandbits(1)
    if kind == "subnormal":
        return Ext(FINITE, sign, FP32_BIAS_OFFSET + rng.randint(-22, 0), magnitude(rng))
    if kind == "zero":
        exponent = FP32_BIAS_OFFSET + rng.randint(SMALLEST_SUM_EXPONENT - FP32_BIAS_OFFSET, -23)
        return Ext(FINITE, sign, exponent, magnitude(rng))
    if kind == "boundary":
        # half the smallest subnormal is a tie to zero, and one bit more rounds up
        return Ext(FINITE, sign, FP32_BIAS_OFFSET - 23, (1 << 31) | rng.choice((0, 0, 1, rng.getrandbits(8))))
    if kind == "carry":
        return Ext(FINITE, sign, FP32_BIAS_OFFSET, 0xFFFFFF00 | rng.getrandbits(8))
    if kind == "cancel" and previous is not None and fp32_to_ext(previous).value_class == FINITE:
        stored = fp32_to_ext(previous)
        if stored.magnitude:
            # the stored value less a little, so that its sum is the little left
            exponent = stored.exponent
            left = stored.magnitude - rng.getrandbits(rng.randint(0, 30))
            if left >> 31 == 0:
                left <<= 1
                exponent -= 1
            return Ext(FINITE, stored.sign ^ 1, exponent, left)
    if kind == "huge":
        return Ext(FINITE, sign, FP32_BIAS_OFFSET + rng.randint(250, 258), magnitude(rng))
    if kind == "special":
        return rng.choice((infinity(sign), Ext(NAN, 0, 0, 0), ZERO))
    return Ext(FINITE, sign, FP32_BIAS_OFFSET + rng.randint(-30, 140), magnitude(rng))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write merge vectors of the flush flag.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--seed", type=int, default=41)
    arguments = parser.parse_args(argv)

    rng = random.Random(arguments.seed)
    stored = {}
    lines = []
    counts = {"flushed": 0, "rounded zero": 0, "carry": 0, "overflow": 0, "normal": 0}

    # the stored value of a later request is the result of the element's
    # last one
    kinds = ("subnormal", "zero", "boundary", "carry", "cancel", "cancel", "huge", "special", "plain")
    for _ in range(arguments.count):
        element = rng.randrange(128)
        first = element not in stored or rng.random() < 0.3
        previous = None if first else stored[element]
        total = request_sum(rng, rng.choice(kinds), previous)
        check_ext(total)

        word, overflow, flushed = merge_status(total, ZERO, previous, late_change=True, flush_flag=True)
        stored[element] = word

        merged = ext_add(total, ZERO if previous is None else fp32_to_ext(previous))
        below_normal = merged.value_class == FINITE and merged.magnitude and merged.exponent <= FP32_BIAS_OFFSET
        counts["flushed"] += flushed
        counts["rounded zero"] += below_normal and word == 0 and not flushed
        counts["carry"] += below_normal and word & 0x7FFFFFFF == 0x00800000
        counts["overflow"] += overflow
        counts["normal"] += not below_normal

        lines.append(f"{int(first):01x}_{element:02x}_{encode_ext(total):012x}_{word:08x}_"
                     f"{int(overflow):01x}_{int(flushed):01x}")

    for name, count in counts.items():
        if count < 20:
            raise SystemExit(f"only {count} requests of kind '{name}'")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    note = "// first, element, request sum, stored word, overflow, flushed"
    arguments.out.write_text("\n".join([note] + lines) + "\n")
    print("merge vectors: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
