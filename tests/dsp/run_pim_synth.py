#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO))

from model.fixed import rhe, sat  # noqa: E402
from model.tables import NCO_COS, NCO_SIN  # noqa: E402

CONFIGS = {
    "a": {"product": (0, 1), "nco": (0x01234567, 0xF0000001), "delay": (5, 300)},
    "b": {"product": (1, 1), "nco": (0x00000000, 0x40000000), "delay": (0, 511)},
}


def split(word):
    re, im = (word >> 16) & 0xFFFF, word & 0xFFFF
    return re - (1 << 16) if re >> 15 else re, im - (1 << 16) if im >> 15 else im


def join(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def round_sat(value, shift, width):
    clipped, events = sat(rhe(value, shift), width)
    return int(clipped), events


# REFERENCE MODEL
def synthesize(t1, t2, product, cos_value, sin_value):
    u, v = (t2, t1) if product else (t1, t2)
    (ua, ub), (va, vb) = split(u), split(v)
    events = 0
    sr, e = round_sat(ua * ua - ub * ub, 15, 18)
    events += e
    si, e = round_sat(2 * ua * ub, 15, 18)
    events += e
    pr, e = round_sat(sr * va + si * vb, 16, 18)
    events += e
    pi, e = round_sat(si * va - sr * vb, 16, 18)
    events += e
    rr, e = round_sat(pr * cos_value - pi * sin_value, 19, 16)
    events += e
    ri, e = round_sat(pr * sin_value + pi * cos_value, 19, 16)
    events += e
    return join(rr, ri), events


def model(config, cycles):
    outputs = []
    counts = []
    history = []
    phase = 0
    frame_count = 0
    for valid, t1, t2, rx0, rx1, window_first, in_frame, frame_end, bank, control in cycles:
        if frame_end:
            counts.append(min(frame_count, 0xFFFF))
            frame_count = 0
        if not valid:
            if control:
                outputs.append(("O", 0, None, None, None, control))
            continue
        if window_first:
            phase = 0
        index = phase >> 22
        phase = (phase + config["nco"][bank]) & 0xFFFFFFFF
        reference, events = synthesize(t1, t2, config["product"][bank], int(NCO_COS[index]),
                                       int(NCO_SIN[index]))
        if in_frame:
            frame_count += events
        history.append(reference)
        source = len(history) - 1 - config["delay"][bank]
        delayed = history[source] if source >= 0 else None
        outputs.append(("O", 1, delayed, rx0, rx1, control))
    return outputs, counts


# STIMULUS
def stimulus(rng):
    cycles = []

    def word():
        kind = rng.random()
        if kind < 0.1:
            return join(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
        if kind < 0.2:
            return join(rng.randint(-64, 64), rng.randint(-64, 64))
        return rng.getrandbits(32)

    def idle(count):
        for _ in range(count):
            control = rng.getrandbits(8) if rng.random() < 0.05 else 0
            cycles.append((0, 0, 0, 0, 0, 0, 0, 0, bank, control))

    bank = 1
    for window in range(6):
        bank = window % 2
        frames = rng.randint(1, 2)
        for frame in range(frames):
            length = rng.randint(600, 1500)
            for p in range(length):
                idle(rng.randint(1, 3))
                first = p == 0
                cycles.append((1, word(), word(), rng.getrandbits(32), rng.getrandbits(32),
                               int(first and frame == 0), 1, int(first and (window > 0 or frame > 0)), bank,
                               rng.getrandbits(8)))
        if window == 3:
            idle(5)
            cycles.append((0, 0, 0, 0, 0, 0, 0, 1, bank, 0))       # abandoned on a link loss
            for _ in range(50):
                idle(2)
                cycles.append((1, word(), word(), rng.getrandbits(32), rng.getrandbits(32),
                               0, 0, 0, bank, rng.getrandbits(8)))
    idle(3)
    cycles.append((0, 0, 0, 0, 0, 0, 0, 1, bank, 0))
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=("none", "rate", "expected"), default="none")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = False
    for name, config in CONFIGS.items():
        rng = random.Random(args.seed * 100 + ord(name))
        cycles = stimulus(rng)
        if args.corrupt == "rate":
            index = next(i for i, c in enumerate(cycles) if i > 500 and c[0] and not cycles[i + 1][0])
            cycles[index + 1] = cycles[index]
        expected, counts = model(config, cycles)
        if args.corrupt == "expected":
            step = next(i for i, o in enumerate(expected) if o[1] and o[2] is not None)
            expected[step] = expected[step][:2] + (expected[step][2] ^ 1,) + expected[step][3:]

        stimulus_path = work / f"stimulus_{name}.txt"
        output = work / f"output_{name}.txt"
        lines = [f"{config['product'][0]} {config['product'][1]} {config['nco'][0]:08x} "
                 f"{config['nco'][1]:08x} {config['delay'][0]} {config['delay'][1]}"]
        lines += [f"{c[0]} {c[1]:08x} {c[2]:08x} {c[3]:08x} {c[4]:08x} {c[5]} {c[6]} {c[7]} {c[8]} {c[9]}"
                  for c in cycles]
        stimulus_path.write_text("\n".join(lines) + "\n")
        if output.exists():
            output.unlink()
        run = subprocess.run([args.sim, f"+stim={stimulus_path}", f"+out={output}"], cwd=REPO,
                             capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or "Error" in run.stdout + run.stderr:
            print(run.stdout[-2000:], run.stderr[-2000:])
            print(f"FAIL: pim_synth configuration {name}: simulation stopped with an error")
            failed = True
            continue

        got = []
        got_counts = []
        for line in output.read_text().splitlines():
            fields = line.split()
            if fields[0] == "SAT":
                got_counts.append(int(fields[1]))
            else:
                got.append(("O", int(fields[1]), int(fields[2], 16), int(fields[3], 16),
                            int(fields[4], 16), int(fields[5])))
        errors = []
        if len(got) != len(expected):
            errors.append(f"{len(got)} output cycles, expected {len(expected)}")
        compared = 0
        for i, (g, w) in enumerate(zip(got, expected)):
            if g[1] != w[1] or g[5] != w[5] or (w[1] and (g[3], g[4]) != (w[3], w[4])):
                errors.append(f"output {i}: stream or control {g}, expected {w}")
            elif w[1] and w[2] is not None:
                compared += 1
                if g[2] != w[2]:
                    errors.append(f"output {i}: reference {g[2]:08x}, expected {w[2]:08x}")
            if len(errors) > 5:
                break
        if got_counts != counts:
            errors.append(f"saturation counts {got_counts}, expected {counts}")
        if errors:
            for error in errors:
                print(error)
            print(f"FAIL: pim_synth configuration {name}")
            failed = True
        else:
            print(f"PASS: pim_synth configuration {name}, {compared} reference samples, "
                  f"{len(counts)} frame counts (all {sorted(set(counts))})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
