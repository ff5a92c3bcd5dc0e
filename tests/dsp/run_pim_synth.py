#!/usr/bin/env python3
import argparse
import dataclasses
import pathlib
import random
import subprocess
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO))

from model import synth  # noqa: E402
from model.fixed import rhe  # noqa: E402

LOOK_AHEAD = 13
PAIR_LEAD = 5
COUNT_LIMIT = 0xFFFF
MASK17 = (1 << 17) - 1
SPACING_MESSAGES = ("pim_carriers: samples on consecutive cycles", "pim_synth: samples on consecutive cycles")

# (product, NCO, delay) per band and bank
CONFIGS = {
    "a": {"product": ((0, 1), (1, 0)),
          "nco": ((0x00000000, 0x97D55555), (0xF0000001, 0x80000000)),
          "delay": ((0, 511), (511, 0))},
    "b": {"product": ((0, 0), (0, 0)),
          "nco": ((0x7FFFFFFF, 0x00010000), (0x00000001, 0x40000000)),
          "delay": ((3, 200), (0, 1))},
    "c": {"product": ((0, 0), (1, 1)),
          "nco": ((0x00400000, 0x00400000), (0xFFC00000, 0xFFC00000)),
          "delay": ((0, 0), (17, 17)),
          "schedule": "long"},
}


@dataclasses.dataclass
class Sample:
    t1: int
    t2: int
    rx: tuple
    first: int
    frame: int
    bank: int
    control: int
    frame_end: int = 0                      # a frame ended before this sample
    event: int = 0                          # pulses since the previous sample


# STIMULUS
def word(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def clip16(value):
    return int(max(-32768, min(32767, round(value))))


class Player:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.samples = []
        self.pending_end = 0
        self.pending_event = 0
        self.spacing = "exact"

    def idle(self, count, frame_end=0):
        for _ in range(count):
            event = self.rng.randint(1, 3) if self.rng.random() < 0.02 else 0
            self.pending_event |= event
            self.lines.append(f"0 0 0 0 0 0 0 0 0 {frame_end} 0 {self.rng.getrandbits(7)} {event}")

    def frame_end(self, on_idle):
        # on an idle cycle before the next sample, or with it
        if on_idle:
            self.idle(1, frame_end=1)
            self.pending_end = 1
        else:
            self.pending_end = 2

    def sample(self, t1, t2, first=0, frame=1, bank=0):
        if self.spacing == "exact":
            gap = 1
        else:
            gap = self.rng.randint(1, 3) if self.rng.random() < 0.9 else self.rng.randint(4, 30)
        self.idle(gap)
        rng = self.rng
        rx = tuple(rng.getrandbits(32) for _ in range(4))
        control = rng.getrandbits(7)
        event = rng.randint(1, 3) if rng.random() < 0.01 else 0
        end_here = int(self.pending_end == 2)
        self.samples.append(Sample(t1, t2, rx, first, frame, bank, control,
                                   int(self.pending_end != 0), self.pending_event | event))
        self.lines.append(f"1 {t1:08x} {t2:08x} " + " ".join(f"{w:08x}" for w in rx)
                          + f" {first} {frame} {end_here} {bank} {control} {event}")
        self.pending_end = 0
        self.pending_event = 0


def carrier_words(rng, kind, n):
    # (T1, T2) words of one sample
    if kind == "zero":
        return 0, 0
    if kind == "noise":
        return tuple(word(clip16(rng.gauss(0, 4000)), clip16(rng.gauss(0, 4000))) for _ in range(2))
    if kind == "full":
        def part():
            return rng.choice((32767, -32768, -32767)) if rng.random() < 0.3 else rng.randint(-32768, 32767)
        return word(part(), part()), word(part(), part())
    if kind == "overshoot":
        # Signs of the interpolator taps around every odd sample, so z reaches 59,024.
        sign = (1, -1, 1, -1, 1, 1, -1, 1, -1, 1)[n % 10]
        value = 32767 if sign > 0 else -32768
        return word(value, value), word(value, value)
    if kind == "constant":
        return word(32767, 32767), word(-32768, 32767)
    if kind == "impulse":
        value = -32768 if n % 40 == 0 else 0
        return word(value, -value // 2), word(value // 3, value)
    raise ValueError(kind)


# Each window: its frames as (length, carrier content by sample range, spacing), and
# what follows it. The bank alternates from window to window.
def schedule(name):
    if name == "long":
        # enough clips in one frame to saturate its 16-bit count
        return [{"frames": [(70000, [(0, 70000, "constant")], "exact")]},
                {"frames": [(400, [(0, 400, "noise")], "random")]}]
    return [
        {"frames": [(700, [(0, 400, "zero"), (400, 700, "noise")], "exact")]},
        {"frames": [(600, [(0, 600, "noise")], "random"), (500, [(0, 500, "full")], "exact")]},
        {"frames": [(800, [(0, 300, "overshoot"), (300, 500, "constant"), (500, 800, "noise")], "random")],
         "gap": 40},
        {"frames": [(900, [(0, 450, "noise"), (450, 900, "zero")], "exact")], "idle_end": True},
        {"frames": [(650, [(0, 250, "zero"), (250, 650, "impulse")], "random"),
                    (700, [(0, 700, "noise")], "exact")]},
        {"frames": [(600, [(0, 600, "full")], "random")], "gap": 25},
        {"frames": [(300, [(0, 300, "noise")], "exact")]},
    ]


def stimulus(rng, plan):
    player = Player(rng)
    n = 0
    started = False
    for number, window in enumerate(schedule(plan)):
        bank = (number + 1) % 2
        for index, (length, contents, spacing) in enumerate(window["frames"]):
            player.spacing = spacing
            if started:
                player.frame_end(on_idle=rng.random() < 0.5)
            started = True
            for p in range(length):
                kind = next(k for a, b, k in contents if a <= p < b)
                t1, t2 = carrier_words(rng, kind, n)
                player.sample(t1, t2, first=int(index == 0 and p == 0), frame=1, bank=bank)
                n += 1
        if "gap" in window:
            # An abandoned frame: the frame ends, then samples outside any frame.
            player.frame_end(on_idle=True)
            started = False
            for _ in range(window["gap"]):
                t1, t2 = carrier_words(rng, "full", n)
                player.sample(t1, t2, frame=0, bank=bank)
                n += 1
        if window.get("idle_end"):
            player.idle(7)
    # Samples that push the last frame's end out
    player.frame_end(on_idle=False)
    for _ in range(LOOK_AHEAD + 3):
        t1, t2 = carrier_words(rng, "noise", n)
        player.sample(t1, t2, frame=0, bank=0)
        n += 1
    return player


# REFERENCE MODEL
def split(words):
    words = np.asarray(words, dtype=np.int64)
    return ((words >> 16) + 0x8000 & 0xFFFF) - 0x8000, (words + 0x8000 & 0xFFFF) - 0x8000


def join(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def pack17(re, im):
    return ((int(re) & MASK17) << 17) | (int(im) & MASK17)


def expected_outputs(config, samples, shared=None):
    count = len(samples)
    bank = np.array([s.bank for s in samples])
    window_start = np.array([s.first for s in samples], dtype=bool)
    if shared is None:
        t1_re, t1_im = split([s.t1 for s in samples])
        t2_re, t2_im = split([s.t2 for s in samples])
        shared = synth.carriers(t1_re, t1_im, t2_re, t2_im)

    bands = []
    totals = ([], [])
    for b in range(2):
        product = np.array(config["product"][b])[bank]
        increment = np.array(config["nco"][b], dtype=np.int64)[bank]
        delay = np.array(config["delay"][b])[bank]
        r_re, r_im, events = synth.band(shared, product, increment, window_start)
        records = []
        total = 0
        for k in range(count - LOOK_AHEAD):
            sample = samples[k]
            if sample.frame_end:
                records.append(("S", min(total, COUNT_LIMIT)))
                totals[b].append(total)
                total = 0
            if sample.event:
                records.append(("E", sample.event))
            source = k - delay[k]
            reference = join(r_re[source], r_im[source]) if source >= 0 else 0
            records.append(("O", reference, sample.rx[2 * b], sample.rx[2 * b + 1], sample.control))
            if sample.frame:
                total += int(events[k])
        bands.append(records)
    return shared, bands, totals


def clip_coverage(config, samples, shared):
    # clips of S, W and r per band, to show that the stimulus reaches every saturation
    bank = np.array([s.bank for s in samples])
    window_start = np.array([s.first for s in samples], dtype=bool)
    result = []
    for b in range(2):
        product = np.array(config["product"][b])[bank]
        increment = np.array(config["nco"][b], dtype=np.int64)[bank]
        swap = np.repeat(product == 1, 2)
        s_clips = np.where(swap, shared.squares[1][2], shared.squares[0][2])
        v_re = np.where(swap, shared.z[0][0], shared.z[1][0])
        v_im = np.where(swap, shared.z[0][1], shared.z[1][1])
        index = synth.nco_phase(increment, window_start) >> 22
        c, s = synth.NCO_COS[index], synth.NCO_SIN[index]
        limit = (1 << 16) - 1
        w_clips = (np.abs(rhe(v_re * c + v_im * s, 16)) > limit).astype(int) \
            + (np.abs(rhe(v_re * s - v_im * c, 16)) > limit)
        events = synth.band(shared, product, increment, window_start)[2]
        result.append((int(s_clips.sum()), int(w_clips.sum()), int(events.sum() - s_clips.sum() - w_clips.sum())))
    return result


def expected_carriers(shared, count):
    pairs = []
    for k in range(count - PAIR_LEAD):
        for p in range(2):
            m = 2 * k + p
            z = tuple(pack17(shared.z[c][0][m], shared.z[c][1][m]) for c in range(2))
            square = tuple(pack17(shared.squares[c][0][m], shared.squares[c][1][m]) for c in range(2))
            clips = tuple(int(shared.squares[c][2][m]) for c in range(2))
            pairs.append((z, square, clips))
    return pairs


# COMPARISON
def parse_output(path):
    carriers, squares = [], []
    bands = ([], [])
    for line in path.read_text().splitlines():
        fields = line.split()
        kind, cycle = fields[0], int(fields[1])
        if kind == "C":
            carriers.append((cycle, int(fields[2]), int(fields[3], 16), int(fields[4], 16)))
        elif kind == "Q":
            clip = int(fields[5])
            squares.append((cycle, int(fields[2]), int(fields[3], 16), int(fields[4], 16),
                            (bin(clip & 3).count("1"), bin(clip >> 2).count("1"))))
        elif kind in "SEO" and len(fields) >= 4:
            band = int(fields[2])
            if kind == "O":
                bands[band].append((cycle, "O", int(fields[3], 16), int(fields[4], 16), int(fields[5], 16),
                                    int(fields[6])))
            else:
                bands[band].append((cycle, kind, int(fields[3])))
        else:
            raise ValueError(f"unparsed output line: {line}")
    return carriers, squares, bands


def show(record):
    if record[0] == "O":
        return f"O reference {record[1]:08x} rx {record[2]:08x} {record[3]:08x} control {record[4]}"
    return f"{record[0]} {record[1]}"


def group(records):
    # one group per sample: its saturation count and pulses, then the sample
    groups = []
    pending = {}
    for record in records:
        if record[1] == "O":
            groups.append((pending, record))
            pending = {}
        else:
            pending[record[1]] = record
    return groups


def compare_bands(got_bands, want_bands):
    errors = []
    output_cycles = []
    for b in range(2):
        got = group(got_bands[b])
        want = group((None,) + w for w in want_bands[b])
        previous = -1
        for k, ((got_extra, g), (want_extra, w)) in enumerate(zip(got, want)):
            got_fields = {kind: r[1:] for kind, r in got_extra.items()}
            want_fields = {kind: r[1:] for kind, r in want_extra.items()}
            if g[1:] != w[1:] or got_fields != want_fields:
                errors.append(f"band {b} sample {k} (cycle {g[0]}): got {show(g[1:])} {sorted(got_fields.values())}, "
                              f"expected {show(w[1:])} {sorted(want_fields.values())}")
                break
            if "E" in got_extra and got_extra["E"][0] != g[0] - 1:
                errors.append(f"band {b} sample {k}: pulses at cycle {got_extra['E'][0]}, sample at {g[0]}")
                break
            if "S" in got_extra and not previous < got_extra["S"][0] <= g[0]:
                errors.append(f"band {b} sample {k}: count at cycle {got_extra['S'][0]}, samples at {previous} "
                              f"and {g[0]}")
                break
            previous = g[0]
        if len(got) != len(want) or got_bands[b] and got_bands[b][-1][1] != "O":
            errors.append(f"band {b}: {len(got)} samples, expected {len(want)}")
        output_cycles.append([r[0] for _, r in got])
    if output_cycles[0] != output_cycles[1]:
        errors.append("the bands' samples leave in different cycles")
    return errors


def compare_carriers(carriers, squares, want):
    errors = []
    got_z = [(c[2], c[3]) for c in carriers][2 * PAIR_LEAD:]
    got_s = [(q[2], q[3], q[4]) for q in squares][2 * PAIR_LEAD:]
    for name, rows in (("carrier", carriers), ("square", squares)):
        if [row[1] for row in rows] != [0, 1] * (len(rows) // 2):
            errors.append(f"{name} samples are not in even and odd pairs")
    for m, expected in enumerate(want):
        if m >= len(got_z) or got_z[m] != expected[0]:
            errors.append(f"carrier sample m = {m}: got {got_z[m] if m < len(got_z) else None}, "
                          f"expected {expected[0]}")
            break
    for m, expected in enumerate(want):
        if m >= len(got_s) or got_s[m] != (expected[1][0], expected[1][1], expected[2]):
            errors.append(f"square sample m = {m}: got {got_s[m] if m < len(got_s) else None}, "
                          f"expected {(expected[1][0], expected[1][1], expected[2])}")
            break
    return errors


def settings_line(config):
    values = [config["product"][b][k] for b in range(2) for k in range(2)]
    values += [f"{config['nco'][b][k]:08x}" for b in range(2) for k in range(2)]
    values += [config["delay"][b][k] for b in range(2) for k in range(2)]
    return " ".join(str(v) for v in values)


def simulate(args, work, name, lines, extra=()):
    stimulus_path = work / f"stimulus_{name}.txt"
    output = work / f"output_{name}.txt"
    stimulus_path.write_text("\n".join(lines) + "\n")
    if output.exists():
        output.unlink()
    run = subprocess.run([args.sim, f"+stim={stimulus_path}", f"+out={output}", *extra], cwd=REPO,
                         capture_output=True, text=True, timeout=600)
    return run, output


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
    caught = []                             # per configuration, with a bad input
    for name, config in CONFIGS.items():
        rng = random.Random(args.seed * 100 + ord(name))
        player = stimulus(rng, config.get("schedule", "mixed"))
        lines = [settings_line(config)] + player.lines
        shared, want_bands, totals = expected_outputs(config, player.samples)
        want_carriers = expected_carriers(shared, len(player.samples))

        if args.corrupt == "rate":
            # One idle cycle removed after the outputs have started, so two samples meet.
            index = next(i for i in range(200, len(lines))
                         if lines[i - 2][0] == "1" and lines[i - 1][0] == "0" and lines[i][0] == "1")
            lines.pop(index - 1)
            run, _ = simulate(args, work, name, lines, ("+verilator+error+limit+100",))
            log = run.stdout + run.stderr
            fired = [m for m in SPACING_MESSAGES if m in log]
            for message in fired:
                print(next(line for line in log.splitlines() if message in line))
            caught.append(len(fired) == len(SPACING_MESSAGES))
            if caught[-1]:
                print(f"FAIL: pim_synth configuration {name}, the spacing assertions stopped the input")
            else:
                print(log[-2000:])
                print(f"bad input not caught in configuration {name}: spacing assertions fired {fired}")
            continue
        if args.corrupt == "expected":
            band = want_bands[1]
            index = next(i for i, r in enumerate(band) if i > 3000 and r[0] == "O" and r[1] != 0)
            band[index] = ("O", band[index][1] ^ 0x10000) + band[index][2:]
            sample = sum(1 for r in band[:index] if r[0] == "O")

        run, output = simulate(args, work, name, lines)
        log = run.stdout + run.stderr
        if run.returncode != 0 or "Error" in log or not output.exists():
            print(log[-2000:])
            print(f"FAIL: pim_synth configuration {name}: simulation stopped with an error")
            failed = True
            caught.append(False)
            continue

        carriers, squares, got_bands = parse_output(output)
        errors = compare_carriers(carriers, squares, want_carriers) + compare_bands(got_bands, want_bands)
        if args.corrupt == "expected":
            caught.append(any(e.startswith(f"band 1 sample {sample} ") for e in errors))
            for error in errors:
                print(error)
            if caught[-1]:
                print(f"FAIL: pim_synth configuration {name}, the comparison rejected the spoiled value")
            else:
                print(f"bad input not caught in configuration {name}: the spoiled value was not reported")
            continue
        if errors:
            for error in errors:
                print(error)
            print(f"FAIL: pim_synth configuration {name}")
            failed = True
            continue

        samples = len(player.samples) - LOOK_AHEAD
        coverage = clip_coverage(config, player.samples, shared)
        print(f"PASS: pim_synth configuration {name}, {samples} samples in each band, {len(want_carriers)} "
              f"carrier samples, clips of S, W and r {coverage[0]} and {coverage[1]}, saturation events per "
              f"frame {totals[0]} and {totals[1]}")
    if args.corrupt != "none":
        # A bad input counts as caught only where its own check reported it.
        return 1 if all(caught) else 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
