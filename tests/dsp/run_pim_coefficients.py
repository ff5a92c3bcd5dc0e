#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

import numpy as np

import run_pim_synth as bench
from run_pim_synth import Player, word

from model import synth

SAMPLES = 400
MASK17 = (1 << 17) - 1

# Interpolator impulses: (sample, carrier, component, value). Every tap I_k is even,
# so an impulse of -32768 gives z = -I_k / 2 exactly.
CARRIER_IMPULSES = [(40, 0, 0, -32768), (90, 0, 1, -32768), (140, 1, 0, -32768), (190, 1, 1, -32768),
                    (240, 0, 0, 32767)]

# Decimator impulses on V at 122.88 MS/s: (m, value). With S = 2^15 and the NCO at 0, an
# impulse of +-2^15 gives Y1 = +-2^19, so r = +-D_k / 8 exactly.
V_IMPULSES = [(2 * 60, 32768), (2 * 130 + 1, 32768), (2 * 220 + 1, -32768), (2 * 300, -32768)]

SETTINGS = {"product": ((0, 0), (1, 1)), "nco": ((0, 0), (0, 0)), "delay": ((0, 0), (0, 0))}


def play(rng, tx_of):
    player = Player(rng)
    player.spacing = "exact"
    for n in range(SAMPLES):
        t1, t2 = tx_of(n)
        player.sample(t1, t2, first=int(n == 0), frame=1, bank=0)
    return player


def run(args, work, name, player, extra=()):
    lines = [bench.settings_line(SETTINGS)] + player.lines
    result, output = bench.simulate(args, work, name, lines, extra)
    log = result.stdout + result.stderr
    if result.returncode != 0 or "Error" in log or not output.exists():
        print(log[-2000:])
        raise RuntimeError(f"simulation {name} stopped with an error")
    return bench.parse_output(output)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# INTERPOLATOR
def interpolator_check(args, work, rng, model_taps):
    def tx_of(n):
        parts = [[0, 0], [0, 0]]
        for sample, carrier, component, value in CARRIER_IMPULSES:
            if n == sample:
                parts[carrier][component] = value
        return word(*parts[0]), word(*parts[1])

    player = play(rng, tx_of)
    carriers, _, _ = run(args, work, "interpolator", player)
    got = [(c[2], c[3]) for c in carriers][2 * bench.PAIR_LEAD:]
    errors = []

    # bit for bit with the model over the whole run
    shared, _, _ = bench.expected_outputs(SETTINGS, player.samples)
    want = bench.expected_carriers(shared, len(player.samples))
    for m, expected in enumerate(want):
        if m >= len(got) or got[m] != expected[0]:
            errors.append(f"interpolator: carrier sample m = {m} differs from the model")
            break

    # taps read from each impulse response
    for sample, carrier, component, value in CARRIER_IMPULSES:
        if value != -32768:
            continue
        shift = 17 * (1 - component)
        taps = []
        for k in range(1, len(model_taps) + 1):
            pair = []
            for n in (sample + k - 1, sample - k):
                z = signed(got[2 * n + 1][carrier] >> shift, 17)
                pair.append(-2 * z)
            if pair[0] != pair[1]:
                errors.append(f"interpolator: tap {k} is {pair[0]} after and {pair[1]} before the impulse")
            taps.append(pair[0])
        if tuple(taps) != tuple(model_taps):
            errors.append(f"interpolator: carrier {carrier + 1} component {component} taps {taps}, "
                          f"model {list(model_taps)}")
    return errors, tuple(taps)


# DECIMATOR
def decimator_check(args, work, rng, model_taps):
    count = 2 * SAMPLES
    v = np.zeros(count, dtype=np.int64)
    for m, value in V_IMPULSES:
        v[m] = value
    s = np.full(count, 32768, dtype=np.int64)
    zero = np.zeros(count, dtype=np.int64)
    # band 0 takes S = T1^2 and V = T2, band 1 S = T2^2 and V = T1
    shared = synth.Carriers(z=((v, zero), (v, zero)), squares=((s, zero, zero), (s, zero, zero)))

    carrier_path = work / "carriers_decimator.txt"
    rows = []
    for k in range(SAMPLES):
        z_even = (int(v[2 * k]) & MASK17) << 17
        z_odd = (int(v[2 * k + 1]) & MASK17) << 17
        square = (32768 & MASK17) << 17
        rows.append(f"{k} {z_even:09x} {z_odd:09x} {z_even:09x} {z_odd:09x} {square:09x} {square:09x} "
                    f"{square:09x} {square:09x}")
    carrier_path.write_text("\n".join(rows) + "\n")

    player = play(rng, lambda n: (0, 0))
    _, _, got_bands = run(args, work, "decimator", player, (f"+carriers={carrier_path}",))
    _, want_bands, _ = bench.expected_outputs(SETTINGS, player.samples, shared)
    errors = [f"decimator: {e}" for e in bench.compare_bands(got_bands, want_bands)]

    for b in range(2):
        references = [signed(r[2] >> 16, 16) for r in got_bands[b] if r[1] == "O"]
        for m, value in V_IMPULSES:
            sign = 1 if value > 0 else -1
            n = m // 2
            if m % 2 == 0:
                centre = 8 * sign * references[n]
                if centre != 1 << 17:
                    errors.append(f"decimator: band {b} centre tap {centre}, expected {1 << 17}")
                continue
            taps = []
            for k in range(1, len(model_taps) + 1):
                pair = [8 * sign * references[n - k + 1], 8 * sign * references[n + k]]
                if pair[0] != pair[1]:
                    errors.append(f"decimator: band {b} tap {k} is {pair[0]} before and {pair[1]} after")
                taps.append(pair[0])
            if tuple(taps) != tuple(model_taps):
                errors.append(f"decimator: band {b} taps {taps}, model {list(model_taps)}")
    return errors, tuple(taps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=("none", "coefficient"), default="none")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    interpolator = tuple(synth.INTERPOLATOR)
    decimator = tuple(synth.DECIMATOR)
    if args.corrupt == "coefficient":
        # compared against a model whose fifth decimator tap is one grid step off
        decimator = decimator[:4] + (decimator[4] + 8,) + decimator[5:]

    try:
        errors, taps_i = interpolator_check(args, work, rng, interpolator)
        more, taps_d = decimator_check(args, work, rng, decimator)
    except RuntimeError as error:
        print(f"FAIL: pim coefficients, {error}")
        return 0 if args.corrupt == "coefficient" else 1
    errors += more
    for error in errors:
        print(error)
    if args.corrupt == "coefficient":
        caught = any(e.startswith("decimator: band 0 taps") for e in errors)
        print("FAIL: pim coefficients, the spoiled model tap was reported" if caught
              else "bad input not caught: the spoiled model tap was not reported")
        return 1 if caught else 0
    if errors:
        print(f"FAIL: pim coefficients, {len(errors)} mismatches")
        return 1
    print(f"PASS: pim coefficients, interpolator {list(taps_i)} of 2^17, decimator {list(taps_d)} of 2^22 "
          f"with centre 2^17, equal to model/synth.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
