#!/usr/bin/env python3
"""Stimulus for the FFT engine testbench: one line per clock,
`reset valid sample tag schedule0 schedule1` (sample, tag and schedules in hex).
A sample is the windowed 36-bit word {re[17:0], im[17:0]} that the segmenter sends."""
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.fft import window  # noqa: E402

POINTS = 1024
MASK18 = (1 << 18) - 1


def segment_samples(kind, rng):
    n = np.arange(POINTS)
    if kind == "noise":
        i, q = rng.normal(0, 3000, POINTS), rng.normal(0, 3000, POINTS)
    elif kind == "quiet":
        i, q = rng.normal(0, 20, POINTS), rng.normal(0, 20, POINTS)
    elif kind == "tone":
        phase = 2 * np.pi * 37.3 * n / POINTS
        i = 20000 * np.cos(phase) + rng.normal(0, 300, POINTS)
        q = 20000 * np.sin(phase) + rng.normal(0, 300, POINTS)
    elif kind == "full":
        i = rng.integers(-32768, 32768, POINTS)
        q = rng.integers(-32768, 32768, POINTS)
    elif kind == "dc":
        i, q = np.full(POINTS, 32767), np.full(POINTS, -32768)
    elif kind == "impulse":
        i, q = np.zeros(POINTS), np.zeros(POINTS)
        i[511], q[512] = 32767, -32768
    elif kind == "zero":
        i, q = np.zeros(POINTS), np.zeros(POINTS)
    else:
        raise ValueError(kind)
    i = np.clip(np.round(i), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(q), -32768, 32767).astype(np.int64)
    re, im = window(i, q)
    return ((re & MASK18) << 18) | (im & MASK18)


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.schedule = [0x3F0, 0x3F0]

    def idle(self, cycles, reset=0):
        for _ in range(cycles):
            junk = int(self.rng.integers(0, 1 << 36))
            valid = int(self.rng.integers(0, 2))
            self.lines.append(f"{reset} {valid} {junk:09x} {int(self.rng.integers(0, 16)):x} "
                              f"{self.schedule[0]:03x} {self.schedule[1]:03x}")

    def segment(self, kind, bank, gap_rate=0.25, first_gap=True):
        samples = segment_samples(kind, self.rng)
        for n in range(POINTS):
            while (n > 0 or first_gap) and self.rng.random() < gap_rate:
                self.lines.append(f"0 0 {int(self.rng.integers(0, 1 << 36)):09x} "
                                  f"{int(self.rng.integers(0, 16)):x} "
                                  f"{self.schedule[0]:03x} {self.schedule[1]:03x}")
            tag = (bank << 3) | int(self.rng.integers(0, 8))
            self.lines.append(f"0 1 {int(samples[n]):09x} {tag:x} "
                              f"{self.schedule[0]:03x} {self.schedule[1]:03x}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    w = Writer(rng)

    w.idle(4, reset=1)
    w.idle(3)

    # WINDOW ON BANK 0, DEFAULT SCHEDULE
    for kind in ("noise", "tone", "full"):
        w.segment(kind, 0)
    # WINDOW ON BANK 1 WITHOUT SCALING
    w.schedule[1] = 0x000
    for kind in ("quiet", "dc", "impulse"):
        w.segment(kind, 1, gap_rate=0.0 if kind == "dc" else 0.25)
    w.idle(50)
    # BANK 0 AGAIN, SCHEDULE CHANGED WHILE NO BANK 0 SEGMENT IS IN FLIGHT
    w.schedule[0] = 0x3FF
    for kind in ("full", "tone", "noise"):
        w.segment(kind, 0, gap_rate=0.5)
    w.schedule[1] = int(rng.integers(0, 1024))
    for kind in ("noise", "full", "quiet"):
        w.segment(kind, 1)
    w.schedule[0] = 0x3F0
    for kind in ("tone", "zero"):
        w.segment(kind, 0)
    w.segment("full", 0, gap_rate=0.0)

    # RESET IN MID-SEGMENT, DATA IN THE FIRST CYCLE AFTER IT
    partial = w.lines[-1024:-400]
    w.lines.extend(partial)
    w.idle(2, reset=1)
    w.schedule[1] = 0x155
    w.segment("full", 1, gap_rate=0.1, first_gap=False)
    for kind in ("noise", "dc"):
        w.segment(kind, 1, gap_rate=0.1)
    for kind in ("zero", "zero"):
        w.segment(kind, 1)
    w.idle(8)

    with open(args.out, "w") as f:
        f.write("\n".join(w.lines) + "\n")


if __name__ == "__main__":
    main()
