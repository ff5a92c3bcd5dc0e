#!/usr/bin/env python3
"""Unit test of fft_twiddle: writes inputs with exact rounding ties, or compares
the testbench outputs with T(z, W) of the model. Exits 1 on any mismatch."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.fixed import rhe  # noqa: E402
from model.tables import TWIDDLES  # noqa: E402

LIMIT = (1 << 17) - 1
PIPELINE = 9


def exponent(position, length):
    quarter, offset = divmod(position % length, length // 4)
    return (0, 2 * offset, offset, 3 * offset)[quarter]


def make_inputs(length, count, rng):
    # Values on multiples of 2^16 or 2^15 make the 17-bit rounding land on
    # exact ties; the rest are full-range random.
    kind = rng.integers(0, 3, size=(count, 2))
    coarse = rng.integers(-1, 2, size=(count, 2)) * 65536
    medium = rng.integers(-3, 4, size=(count, 2)) * 32768
    fine = rng.integers(-LIMIT, LIMIT + 1, size=(count, 2))
    values = np.where(kind == 0, coarse, np.where(kind == 1, medium, fine))
    return np.clip(values, -LIMIT, LIMIT)


def expected(values, length):
    cos_part, sin_part = TWIDDLES[length]
    result = []
    ties = 0
    for position, (zr, zi) in enumerate(values.tolist()):
        k = exponent(position, length)
        if position % length < length // 4:
            result.append((zr, zi))
            continue
        c, d = int(cos_part[k]), int(sin_part[k])
        raw = (zr * c - zi * d, zr * d + zi * c)
        ties += sum(1 for v in raw if v % (1 << 17) == 1 << 16)
        result.append(tuple(int(np.clip(rhe(np.int64(v), 17), -LIMIT, LIMIT)) for v in raw))
    return result, ties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--length", type=int, required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--outputs")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--count", type=int, default=8192)
    args = parser.parse_args()

    if args.write:
        values = make_inputs(args.length, args.count, np.random.default_rng(args.length))
        pathlib.Path(args.inputs).write_text("".join(f"{a} {b}\n" for a, b in values.tolist()))
        return 0

    values = np.array([[int(v) for v in line.split()] for line in open(args.inputs)])
    outputs = [tuple(int(v) for v in line.split()) for line in open(args.outputs)]
    want, ties = expected(values, args.length)
    mismatches = 0
    compared = 0
    for n, reference in enumerate(want):
        if n + PIPELINE - 1 >= len(outputs):
            break
        got = outputs[n + PIPELINE - 1]
        compared += 1
        if got != reference:
            mismatches += 1
            if mismatches <= 8:
                print(f"MISMATCH L{args.length} sample {n}: {got}, expected {reference}")
    print(f"check_twiddle L{args.length}: {compared} samples, {ties} rounding ties, "
          f"{mismatches} mismatches")
    if compared == 0 or ties == 0 or mismatches:
        print("check_twiddle: FAIL")
        return 1
    print("check_twiddle: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
