#!/usr/bin/env python3
"""Compares the FFT engine testbench outputs with the bit-exact model and with
numpy.fft within a derived error bound. Exits 1 on any mismatch."""
import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fft as model_fft  # noqa: E402
from model import tables  # noqa: E402

POINTS = 1024
SAT_COUNT_MAX = 2047


def read_stimulus(path):
    # A sample in the cycle just before a reset is lost with the reset.
    lines = open(path).read().split("\n")[:-1]
    phases = [[]]
    for number, line in enumerate(lines):
        reset, valid, sample, tag, schedule0, schedule1 = line.split()
        if reset == "1":
            if phases[-1]:
                phases.append([])
            continue
        dropped = number + 1 < len(lines) and lines[number + 1].startswith("1 ")
        if valid == "1" and not dropped:
            phases[-1].append((number, int(sample, 16), int(tag, 16),
                               int(schedule0, 16), int(schedule1, 16)))
    return phases, {i for i, line in enumerate(lines) if line.startswith("1 ")}, len(lines)


def read_outputs(path, reset_lines):
    # the first line of every later reset run starts a new phase
    runs = sorted(line for line in reset_lines if line - 1 not in reset_lines)
    boundaries = runs[1:]
    phases = [[]]
    for line in open(path):
        row = tuple(int(v) for v in line.split())
        while boundaries and row[0] - 1 >= boundaries[0]:
            boundaries.pop(0)
            phases.append([])
        phases[-1].append(row)
    return phases


def signed18(v):
    return v - 0x40000 if v & 0x20000 else v


def error_bound(x18, schedule):
    """L2 bound on |model - fft(x18) / 2^scales| for a segment without saturation."""
    rounding = 0.5 * math.sqrt(2 * POINTS)
    norm = float(np.linalg.norm(x18))
    error = 0.0
    for p in range(5):
        for bit in (2 * p, 2 * p + 1):
            scale = (schedule >> bit) & 1
            gain = math.sqrt(2) / (2 ** scale)
            norm = gain * norm + (rounding if scale else 0.0)
            error = gain * error + (rounding if scale else 0.0)
        if p < 4:
            length = POINTS >> (2 * p)
            c, d = tables.TWIDDLES[length]
            k = np.arange(length)
            exact = np.exp(-2j * np.pi * k / length)
            delta = float(np.max(np.abs((c + 1j * d) / 2 ** 17 - exact)))
            error = (1 + delta) * error + delta * norm + rounding
            norm = (1 + delta) * norm + rounding
    return error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--outputs", required=True)
    parser.add_argument("--latency", type=int, required=True)
    args = parser.parse_args()
    latency = args.latency

    in_phases, reset_lines, cycles = read_stimulus(args.stimulus)
    out_phases = read_outputs(args.outputs, reset_lines)
    mismatches = []
    compared = {"values": 0, "tags": 0, "sat_counts": 0, "segments": 0, "numpy_segments": 0}
    worst_ratio = 0.0
    saturated_segments = 0

    def miss(text):
        mismatches.append(text)

    if len(out_phases) < len(in_phases):
        out_phases += [[] for _ in range(len(in_phases) - len(out_phases))]
    for phase, (inputs, outputs) in enumerate(zip(in_phases, out_phases)):
        # an output shows two cycles after the input that pushes it out
        expected_outputs = sum(1 for g in range(len(inputs) - latency)
                               if inputs[g + latency][0] + 2 <= cycles)
        if len(outputs) != expected_outputs:
            miss(f"phase {phase}: {len(outputs)} outputs, expected {expected_outputs}")
        complete = len(inputs) // POINTS
        results = {}
        for k in range(complete):
            segment = inputs[k * POINTS:(k + 1) * POINTS]
            samples = np.array([(signed18(s >> 18), signed18(s & 0x3FFFF))
                                for _, s, _, _, _ in segment], dtype=np.int64)
            bank = segment[0][2] >> 3
            schedule = segment[0][3 + bank]
            re, im, count = model_fft.transform(samples[:, 0], samples[:, 1], schedule)
            results[k] = (re, im, int(count), schedule, samples)
        for g, (cycle, index, re, im, tag, sat) in enumerate(outputs):
            k, n = divmod(g, POINTS)
            if g + latency >= len(inputs):
                break
            in_line = inputs[g + latency][0]
            if cycle != in_line + 2:
                miss(f"phase {phase} output {g}: cycle {cycle}, expected {in_line + 2}")
            if index != n:
                miss(f"phase {phase} output {g}: index {index}, expected {n}")
            if tag != inputs[g][2]:
                miss(f"phase {phase} output {g}: tag {tag:x}, expected {inputs[g][2]:x}")
            compared["tags"] += 1
            if k in results:
                ref_re, ref_im, count, _, _ = results[k]
                compared["values"] += 1
                if (re, im) != (int(ref_re[n]), int(ref_im[n])):
                    miss(f"phase {phase} segment {k} position {n}: ({re}, {im}), "
                         f"expected ({int(ref_re[n])}, {int(ref_im[n])})")
                if n == POINTS - 1:
                    compared["sat_counts"] += 1
                    if sat != min(count, SAT_COUNT_MAX):
                        miss(f"phase {phase} segment {k}: sat count {sat}, expected "
                             f"{min(count, SAT_COUNT_MAX)} ({count} events)")
        # NUMPY CROSS-CHECK OF THE MODEL ON SEGMENTS WITHOUT SATURATION
        for k, (ref_re, ref_im, count, schedule, samples) in results.items():
            compared["segments"] += 1
            if count:
                saturated_segments += 1
                continue
            x18 = samples[:, 0] + 1j * samples[:, 1]
            scales = bin(schedule).count("1")
            ideal = np.fft.fft(x18)[model_fft.BIN_OF_POSITION] / 2 ** scales
            error = float(np.linalg.norm((ref_re + 1j * ref_im) - ideal))
            bound = error_bound(x18, schedule)
            worst_ratio = max(worst_ratio, error / bound)
            compared["numpy_segments"] += 1
            if error > bound:
                miss(f"phase {phase} segment {k}: numpy error {error:.2f} over bound {bound:.2f}")

    print("check_fft: compared " + ", ".join(f"{v} {k}" for k, v in compared.items())
          + f"; {saturated_segments} segments saturate; numpy error/bound worst {worst_ratio:.3f}")
    if compared["values"] == 0 or compared["numpy_segments"] == 0:
        miss("nothing compared")
    if mismatches:
        for text in mismatches[:12]:
            print("MISMATCH " + text)
        print(f"check_fft: FAIL, {len(mismatches)} mismatches")
        return 1
    print("check_fft: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
