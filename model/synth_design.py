import argparse
import itertools

import numpy as np

from model import synth
from model.tables import HANN

# Normalized to a passband gain of 1, tap k is a_k = coefficient / unit. Every coefficient is
# a multiple of 8, so the design grid is a step of 8 / unit.
# (name, coefficients, unit, passband edge in cycles per sample at 122.88 MS/s)
FILTERS = (("interpolator", synth.INTERPOLATOR, 2**16, 1 / 6),
           ("decimator", synth.DECIMATOR, 2**17, 0.2))
STEP = 8


def odd_cosines(taps, frequency):
    k = np.arange(1, taps + 1)
    return np.cos(2 * np.pi * (2 * k - 1)[None, :] * np.asarray(frequency)[:, None])


# A half-band response is 1/2 + sum a_k cos(2 pi (2k - 1) f), and its stopband mirrors the
# passband, so fitting 1/2 over the passband alone gives both edges the same error.
def minimax(taps, edge, iterations=2000):
    frequency = np.linspace(0, edge, 4001)
    basis = odd_cosines(taps, frequency)
    weight = np.full(len(frequency), 1.0 / len(frequency))
    for _ in range(iterations):
        root = np.sqrt(weight)
        solution, *_ = np.linalg.lstsq(basis * root[:, None], 0.5 * root, rcond=None)
        error = np.abs(basis @ solution - 0.5)
        weight = weight * error
        weight /= weight.sum()
    return solution


def peak_error(a, edge, points=200001):
    return float(np.abs(odd_cosines(len(a), np.linspace(0, edge, points)) @ a - 0.5).max())


def neighbours(rounded, scale, edge):
    best = []
    for offset in itertools.product((-1, 0, 1), repeat=len(rounded)):
        candidate = rounded + np.array(offset)
        best.append((peak_error(candidate / scale, edge, 20001), tuple(int(c) for c in candidate)))
    return sorted(best)[:3]


def filter_report(name, used, unit, edge, search):
    taps = len(used)
    scale = unit // STEP
    ideal = minimax(taps, edge)
    rounded = np.round(ideal * scale)
    used_steps = np.array(used) // STEP
    error = peak_error(used_steps / scale, edge)
    print(f"{name}: {taps} odd taps, passband 0 to {edge:.4f} fs, stopband from {0.5 - edge:.4f} fs")
    print(f"  minimax a_k x {scale}: " + " ".join(f"{v:.2f}" for v in ideal * scale))
    print(f"  minimax peak error {peak_error(ideal, edge):.4e}")
    print(f"  rounded {rounded.astype(int).tolist()}, peak error {peak_error(rounded / scale, edge):.4e}")
    print(f"  used    {used_steps.tolist()}, peak error {error:.4e} ({20 * np.log10(error):.1f} dB)")
    if search:
        for value, candidate in neighbours(rounded, scale, edge):
            print(f"  +-1 step neighbour {list(candidate)}: {value:.4e}")


def leakage_report():
    padding = 64
    spectrum = np.abs(np.fft.fft(HANN.astype(float), 1024 * padding)) ** 2
    offset = np.fft.fftfreq(1024 * padding) * 1024
    print("Hann leakage into a bin from a flat density beyond M bins, one side")
    for margin in (1, 2, 3, 4, 5, 6, 8):
        share = spectrum[offset >= margin].sum() / spectrum.sum()
        print(f"  M = {margin}: {10 * np.log10(share):.1f} dB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search", action="store_true")
    args = parser.parse_args()
    for name, used, unit, edge in FILTERS:
        filter_report(name, used, unit, edge, args.search)
    leakage_report()


if __name__ == "__main__":
    main()
