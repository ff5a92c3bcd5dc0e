#!/usr/bin/env python3
import argparse
import dataclasses
import math
import pathlib
import random
import subprocess
import sys
import types

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model import detectors  # noqa: E402

P_MAX = (1 << 56) - 1
C_MAX = (1 << 55) - 1
OFFSETS = (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18)


# SETTINGS
def range_word(low, high, enable=None):
    word = (low & 0x3FF) | ((high & 0x3FF) << 16)
    return word if enable is None else word | (int(enable) << 31)


def default_words():
    return [0x80B4034C, 0x00000000, 0x00780388, 0x00400000, 0, 0x0001FECA, 0x00020000]


def random_range(rng, wide=False):
    if wide and rng.random() < 0.3:
        return -512, 511
    low = rng.randint(-512, 511)
    high = rng.randint(low, min(511, low + rng.choice((0, 3, 40, 300, 1023))))
    return low, high


def random_words(rng):
    nr0 = random_range(rng, True)
    nr1 = random_range(rng, True)
    ref = random_range(rng, True)
    if rng.random() < 0.3:                      # overlapping ranges across DC
        nr0, nr1 = (-200, 40), (-30, 250)
    mode = rng.random() < 0.5
    track = rng.choice((1, 2, 3, 5, 64, 1024))
    floor = rng.choice((0, rng.getrandbits(rng.randint(1, 32)), 0xFFFFFFFF))
    nr_threshold = rng.choice((0, 1, 65536, 130762, rng.getrandbits(rng.randint(1, 32)), 0xFFFFFFFF))
    pim_threshold = rng.choice((0, 131072, rng.getrandbits(rng.randint(1, 32)), 0xFFFFFFFF))
    return [range_word(*nr0, rng.random() < 0.8), range_word(*nr1, rng.random() < 0.5), range_word(*ref),
            int(mode) | (track << 16), floor, nr_threshold, pim_threshold]


def decode(words):
    return detectors.settings_from_registers(dict(zip(OFFSETS, words)))


# WINDOW SUMS
def random_sums(rng, style, only=None):
    power = np.zeros((4, 1024), dtype=object)
    cross_re = np.zeros((4, 1024), dtype=object)
    cross_im = np.zeros((4, 1024), dtype=object)
    reference = np.zeros((2, 1024), dtype=object)
    bits = rng.randint(8, 52)
    for k in (range(1024) if only is None else only):
        for band in range(2):
            kind = style if style != "mixed" else rng.choice(("noise", "noise", "noise", "coherent", "saturated",
                                                             "zero", "clamp", "top"))
            q = rng.getrandbits(bits) if kind not in ("saturated", "top") else P_MAX - rng.getrandbits(20)
            if kind == "top":
                q = rng.randint(1 << 54, P_MAX)
            if kind == "zero" and rng.random() < 0.5:
                q = 0
            reference[band][k] = q
            for branch in range(2):
                e = 2 * band + branch
                if kind == "saturated":
                    p = P_MAX
                    cr, ci = rng.choice((C_MAX, -C_MAX)), rng.choice((C_MAX, -C_MAX, 0))
                elif kind == "top":
                    p = rng.randint(1 << 54, P_MAX)
                    cr, ci = rng.randint(-C_MAX, C_MAX), rng.randint(-C_MAX, C_MAX)
                else:
                    p = 0 if kind == "zero" and q != 0 else rng.getrandbits(bits)
                    bound = math.isqrt(p * q)
                    if kind == "clamp":
                        bound = min(C_MAX, 3 * bound + 5)
                    rho = rng.random() if kind != "coherent" else 0.9 + 0.1 * rng.random()
                    theta = rng.random() * 2 * math.pi
                    cr = int(bound * rho * math.cos(theta))
                    ci = int(bound * rho * math.sin(theta))
                power[e][k], cross_re[e][k], cross_im[e][k] = p, cr, ci
    return types.SimpleNamespace(power=power, cross_re=cross_re, cross_im=cross_im, reference=reference)


def values(sums, k):
    row = []
    for e in range(4):
        row += [sums.power[e][k], sums.cross_re[e][k], sums.cross_im[e][k]]
    return row + [sums.reference[0][k], sums.reference[1][k]]


def sum_slot(sums, v):
    # array and row of value v of a bin, in the order of values()
    if v >= 12:
        return sums.reference, v - 12
    return (sums.power, sums.cross_re, sums.cross_im)[v % 3], v // 3


def level_sums(rng, levels, bins):
    # Every listed bin of both bands carries about the power given by levels[k], so the band power
    # is set by the window's levels and ranges. Cross and reference sums stay random.
    sums = random_sums(rng, "noise", [])
    for k in bins:
        for band in range(2):
            q = rng.getrandbits(40)
            sums.reference[band][k] = q
            for branch in range(2):
                e = 2 * band + branch
                p = int(levels[k] * (1 + 0.01 * (rng.random() - 0.5)))
                bound = math.isqrt(p * q) // 4
                sums.power[e][k] = p
                sums.cross_re[e][k] = rng.randint(-bound, bound)
                sums.cross_im[e][k] = rng.randint(-bound, bound)
    return sums


def replay(runs, change):
    # Decisions of a sequence of windows under changed settings, to show that a case depends on
    # the rule it is meant to test.
    detector = detectors.BandDetector(0)
    out = []
    for seq, (sums, valid, segs, settings) in enumerate(runs):
        d = detector.decide(seq, sums, valid, valid, segs, segs, change(settings))
        out.append((d.flags(), d.ratio, d.floor))
    return out


def require_sensitive(name, runs, changes):
    actual = replay(runs, lambda settings: settings)
    for label, change in changes:
        if replay(runs, change) == actual:
            raise SystemExit(f"FAIL stimulus: case {name} gives the same decisions with {label}")


# SCENARIO
class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.expected = []
        self.after_cut = set()                  # expected decisions of windows that follow a cut window
        self.reset()

    def reset(self):
        self.bands = [detectors.BandDetector(0), detectors.BandDetector(1)]
        self.history = [[0] * 1024 for _ in range(2)]
        self.seq = 0

    def dsp_reset(self):
        self.lines.append("R")
        self.reset()

    def reset_during_read(self):
        self.lines.append("Y")
        for name in ("reset_in_read", "during_reset", "first_after_reset"):
            self.expected.append(f"HISTORY_READ {name} status=3")
        self.reset()

    def dump_history(self):
        self.lines.append("H")
        for band in range(2):
            for address in range(1024):
                self.expected.append(f"HISTORY band={band} address={address} data={self.history[band][address]:09x}")

    def window(self, words, valid=True, ref_valid=True, segs=None, ref_segs=None, style="mixed", feed="all",
               pace="sram", start=True, sums=None):
        rng = self.rng
        seq, bank = self.seq, self.seq & 1
        self.seq += 1
        segs = rng.randint(1, (1 << 21) - 1) if segs is None else segs
        ref_segs = rng.randint(0, segs) if ref_segs is None else ref_segs
        if feed == "none":
            sums = types.SimpleNamespace(power=np.zeros((4, 1024), dtype=object),
                                         cross_re=np.zeros((4, 1024), dtype=object),
                                         cross_im=np.zeros((4, 1024), dtype=object),
                                         reference=np.zeros((2, 1024), dtype=object))
        self.last_counts = (valid, ref_valid and valid, segs, ref_segs)
        settings = [decode(w) for w in words]
        bins = set()
        for s in settings:
            bins |= set(int(b) for b in detectors.noise_rise_bins(s)) | set(int(b) for b in s.ref_range.bins())
        if feed != "none" and sums is None:
            sums = random_sums(rng, style, sorted(bins) if feed == "ranges" else None)
        fed = [k for k in range(1024) if feed == "all" or (feed == "ranges" and k in bins)]
        self.lines.append(f"W {seq} {bank} {int(valid)} {int(ref_valid and valid)} {segs} {ref_segs} "
                          f"{int(start)} {pace} {len(fed)}")
        for band in range(2):
            self.lines.append("S " + " ".join(f"{w:08x}" for w in words[band]))
        for k in fed:
            self.lines.append(f"B {k} " + " ".join(f"{v & ((1 << 56) - 1):014x}" for v in values(sums, k)))
        for band in range(2):
            d = self.bands[band].decide(seq, sums, valid, ref_valid and valid, segs, ref_segs, settings[band])
            self.expected.append(f"DETECT seq={seq} band={band} flags={d.flags():02x} ratio={d.ratio:08x} "
                                 f"coherence0={d.coherence[0]:08x} coherence1={d.coherence[1]:08x} "
                                 f"floor={d.floor:08x}")
            self.history[band][seq % 1024] = ((int(any(d.pim_alarms)) << 35) | (int(d.nr_alarm) << 34)
                                              | (int(d.ref_valid) << 33) | (int(d.valid) << 32) | d.ratio)
        return sums

    def cut(self, words, sent, pace="sram"):
        # Start beat and the first values of a window whose totals an SRAM reset cut. The window
        # takes its number and bank but is never decided, so the model leaves it out.
        rng = self.rng
        seq, bank = self.seq, self.seq & 1
        self.seq += 1
        sums = random_sums(rng, "mixed")
        count = (sent + 13) // 14
        self.lines.append(f"C {seq} {bank} {pace} {count} {sent}")
        for band in range(2):
            self.lines.append("S " + " ".join(f"{w:08x}" for w in words[band]))
        partial = random_sums(rng, "noise", [])
        for k in range(count):
            row = values(sums, k)
            self.lines.append(f"B {k} " + " ".join(f"{v & ((1 << 56) - 1):014x}" for v in row))
            for v in range(min(14, sent - 14 * k)):
                array, index = sum_slot(partial, v)
                array[index][k] = row[v]
        return partial


def build(seed, quick):
    sc = Scenario(seed)
    rng = sc.rng
    defaults = default_words()

    # defaults, full-rate pace, both banks
    sc.window([defaults, defaults], style="noise")
    sc.window([defaults, defaults], style="mixed")

    # edge cases: saturated sums, zero denominators, top bits, clamped coherence
    for style in ("saturated", "zero", "top", "clamp"):
        sc.window([random_words(rng), random_words(rng)], style=style)

    # full ranges at the fastest drain rate
    full = [range_word(-512, 511, True), range_word(-512, 511, True), range_word(-512, 511), 0, 1 << 30,
            1 << 16, 1 << 16]
    sc.window([full, full], style="mixed", pace="fast")
    sc.window([full, list(full[:3]) + [1 | (1024 << 16), 0, 130762, 131072]], style="mixed", pace="fast")

    # tracked floor across invalid windows, and a window whose end comes alone
    tracked = [range_word(-3, 2, True), range_word(500, 511, True), range_word(-2, 2), 1 | (3 << 16), 0,
               98304, 131072]
    for i in range(8):
        valid = i not in (2, 5)
        sc.window([tracked, tracked], valid=valid, style="noise", feed="ranges",
                  segs=rng.choice((1, 79, 1199, rng.randint(1, 1 << 20))))
    sc.window([tracked, tracked], valid=False, feed="none", start=False)
    sc.window([tracked, tracked], valid=True, segs=0, feed="ranges")
    sc.window([tracked, tracked], style="noise", feed="ranges")

    # noise-rise ranges: both enabled, overlapping, each enable off, both off
    def ranges_case(name, nr0, nr1, enables, floor, threshold):
        words = [range_word(*nr0, enables[0]), range_word(*nr1, enables[1]), range_word(-4, 4), 64 << 16,
                 floor, threshold, 131072]
        levels = [rng.choice((1 << 20, 1 << 21)) for _ in range(1024)]
        runs = []
        for i in range(3):
            segs = rng.choice((79, 1199))
            sums = level_sums(rng, levels, range(1024))
            sc.window([words, words], style="noise", segs=segs, ref_segs=segs, sums=sums, pace="fast")
            runs.append((sums, True, segs, decode(words)))
        changes = [(f"NR_RANGE{r} enable flipped",
                    lambda s, r=r: dataclasses.replace(s, **{f"nr_range{r}": dataclasses.replace(
                        getattr(s, f"nr_range{r}"), enable=not getattr(s, f"nr_range{r}").enable)}))
                   for r in (0, 1)]
        require_sensitive(name, runs, changes)

    ranges_case("disjoint", (-300, -200), (100, 180), (True, True), 1 << 28, 130762)
    ranges_case("overlap", (-50, 20), (0, 60), (True, True), 1 << 28, 130762)
    ranges_case("range1 off", (-40, 40), (200, 260), (True, False), 1 << 28, 130762)
    ranges_case("range0 off", (-40, 40), (200, 260), (False, True), 1 << 28, 130762)
    ranges_case("both off", (-40, 40), (200, 260), (False, False), 1 << 28, 130762)

    # tracked floor over enough windows that the depth decides: FLOOR_TRACK 1, 16 and 300, with
    # invalid windows, windows without segments and programmed-floor windows in between
    def tracked_case(name, track, count, dips, programmed=()):
        bins = [b % 1024 for b in range(-6, 10)]
        words = [range_word(-6, 6, True), range_word(3, 9, True), range_word(-2, 2), 1 | (track << 16), 1 << 30,
                 130762, 131072]
        runs = []
        for i in range(count):
            valid = i % 9 != 4
            segs = 0 if i % 13 == 12 else rng.choice((79, 1199))
            level = (1 << 16) * max(segs, 79) * (1.0 + 0.02 * (i % 7))
            level *= (0.45 if i in dips else 1.0) * (2.3 if i % 11 == 10 else 1.0)
            window_words = list(words)
            if i in programmed:
                window_words[3] = track << 16
            sums = level_sums(rng, [level] * 1024, bins)
            sc.window([window_words, window_words], valid=valid, segs=segs, ref_segs=segs, sums=sums, feed="ranges",
                      pace=rng.choice(("sram", "fast")))
            runs.append((sums, valid, segs, decode(window_words)))
        require_sensitive(name, runs, [(f"FLOOR_TRACK {track + d}",
                                        lambda s, d=d: dataclasses.replace(s, floor_track=s.floor_track + d))
                                       for d in (-1, 1) if track + d >= 1])
        if programmed:
            # the windows decided on the programmed floor still enter the tracked list
            detector = detectors.BandDetector(0)
            other = []
            for seq, (sums, valid, segs, settings) in enumerate(runs):
                d = detector.decide(seq, sums, valid, valid, segs, segs, settings)
                if settings.floor_mode == 0 and valid and segs:
                    detector.tracked.pop()
                other.append((d.flags(), d.ratio, d.floor))
            if other == replay(runs, lambda settings: settings):
                raise SystemExit(f"FAIL stimulus: case {name} does not depend on FLOOR_MODE 0 windows being tracked")

    tracked_case("track 1", 1, 24, {5, 6})
    tracked_case("track 16", 16, 70, {3, 30})
    tracked_case("track 16, mode 0 between", 16, 50, {2, 20}, programmed={5, 6, 7, 21, 23})
    if not quick:
        tracked_case("track 300", 300, 420, {3, 200})

    # random settings and sums
    for _ in range(6 if quick else 24):
        sc.window([random_words(rng), random_words(rng)], valid=rng.random() < 0.85,
                  ref_valid=rng.random() < 0.8, style=rng.choice(("mixed", "noise", "coherent")),
                  feed=rng.choice(("all", "ranges")), pace=rng.choice(("sram", "slow", "fast")),
                  segs=rng.choice((None, 79, 1199, 0)))

    # windows cut after their start beat by an SRAM reset: the start beat alone, a cut inside a
    # bin, a cut after band A's reference value of a bin, and two cuts in a row
    def cut_case(name, cuts, words, **window):
        partials = [(sc.cut(cut_words, sent, pace), cut_words, sent) for cut_words, sent, pace in cuts]
        seq = sc.seq
        sums = sc.window(words, **window)
        valid, ref_valid, segs, ref_segs = sc.last_counts

        def decisions(sums, words):
            return [detectors.BandDetector(b).decide(seq, sums, valid, ref_valid, segs, ref_segs, decode(words[b]))
                    for b in range(2)]

        def outcome(ds):
            return [(d.flags(), d.ratio, d.coherence) for d in ds]

        own = outcome(decisions(sums, words))
        for partial, cut_words, sent in partials:
            if sent and not any(d.band_power or any(d.coherence) for d in decisions(partial, cut_words)):
                raise SystemExit(f"FAIL stimulus: cut case {name} sends no value that the cut window's ranges take")
            if outcome(decisions(sums, cut_words)) == own:
                raise SystemExit(f"FAIL stimulus: cut case {name} decides the same on the cut window's settings")
        sc.after_cut |= {len(sc.expected) - 2, len(sc.expected) - 1}

    wide = [range_word(-512, 511, True), 0, range_word(-512, 511), 0, 1 << 24, 130762, 131072]
    cut_case("start beat alone", [([random_words(rng), random_words(rng)], 0, "sram")],
             [defaults, defaults], style="mixed")
    cut_case("inside a bin", [([wide, wide], 14 * 37 + 5, "sram")], [defaults, defaults], style="noise")
    cut_case("after band A's reference", [([wide, wide], 14 * 600 + 13, "fast")],
             [tracked, tracked], style="noise", feed="ranges", pace="fast")
    cut_case("two cuts", [([wide, wide], 14 * 200 + 3, "fast"), ([full, full], 14 * 90, "sram")],
             [random_words(rng), random_words(rng)], style="coherent")
    sc.dump_history()

    # more than 1,024 windows: tracked floor over the whole memory, history wrapped
    if not quick:
        sc.dsp_reset()
        long_track = [range_word(7, 7, True), 0, range_word(7, 7), 1 | (1024 << 16), 0, 65536, 131072]
        for i in range(1100):
            sc.window([long_track, long_track], valid=rng.random() < 0.9, style="noise", feed="ranges",
                      segs=rng.randint(1, 1199), pace="fast")
        sc.dump_history()

    # DSP reset clears history and tracked floors, and a history read meeting it answers RESET
    sc.reset_during_read()
    for i in range(3):
        sc.window([tracked, random_words(rng)], style="noise", feed="ranges")
    sc.dump_history()
    return sc


def corrupt(lines, how):
    if how == "expected":
        for i, line in enumerate(lines):
            if line.startswith("DETECT") and "band=1" in line:
                fields = line.split()
                value = int(fields[4].split("=")[1], 16) ^ 1
                fields[4] = f"ratio={value:08x}"
                lines[i] = " ".join(fields)
                return lines
    raise ValueError(how)


def order_decisions(lines):
    # The two bands of a window may decide in either order.
    def key(line):
        fields = dict(f.split("=") for f in line.split()[1:3])
        return int(fields["band"])
    ordered = []
    for line in lines:
        if (line.startswith("DETECT") and ordered and ordered[-1].startswith("DETECT")
                and ordered[-1].split()[1] == line.split()[1] and key(ordered[-1]) > key(line)):
            ordered.insert(len(ordered) - 1, line)
        else:
            ordered.append(line)
    return ordered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--corrupt", choices=("expected", "stimulus", "burst"))
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sc = build(args.seed, args.quick)
    lines = list(sc.lines)
    expected = list(sc.expected)
    if args.corrupt == "expected":
        expected = corrupt(expected, "expected")
    if args.corrupt == "stimulus":
        # one sum bit flipped inside the reference range of the second window
        second = next(i for i, line in enumerate(lines) if line.startswith("W 1 "))
        for i, line in enumerate(lines):
            if line.startswith("B 5 ") and i > second:
                fields = line.split()
                fields[4] = f"{int(fields[4], 16) ^ (1 << 30):014x}"
                lines[i] = " ".join(fields)
                break
    if args.corrupt == "burst":
        # values one per cycle, faster than the drain can deliver them
        lines = [line.replace(" fast ", " burst ") if line.startswith("W ") else line for line in lines]
    (work / "stimulus.txt").write_text("\n".join(lines) + "\n")
    (work / "expected.txt").write_text("\n".join(expected) + "\n")

    result = subprocess.run([args.sim, f"+stimulus={work / 'stimulus.txt'}", f"+out={work / 'actual.txt'}",
                             f"+seed={args.seed}"], capture_output=True, text=True, timeout=1800)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("FAIL sim: simulator exited with", result.returncode)
        return 1
    actual = (work / "actual.txt").read_text().splitlines()
    info = [line for line in actual if line.startswith("INFO")]
    actual = order_decisions([line for line in actual if not line.startswith("INFO")])
    for line in info:
        print(line)
    errors = 0
    if len(actual) != len(expected):
        print(f"FAIL count: {len(actual)} result lines, expected {len(expected)}")
        errors += 1
    after_cut = [0, 0]
    for index, (got, want) in enumerate(zip(actual, expected)):
        if index in sc.after_cut:
            after_cut[0] += 1
            after_cut[1] += got != want
        if got != want:
            errors += 1
            if errors <= 10:
                print(f"FAIL mismatch:\n  got  {got}\n  want {want}")
    if after_cut[1]:
        print(f"FAIL cut: {after_cut[1]} of {after_cut[0]} decisions after a cut window differ from the model")
    decisions = sum(1 for line in expected if line.startswith("DETECT"))
    alarms = [0, 0, 0]
    for line in expected:
        if line.startswith("DETECT"):
            flags = int(line.split()[3].split("=")[1], 16)
            alarms[0] += flags >> 4 & 1
            alarms[1] += flags >> 5 & 1
            alarms[2] += flags >> 6 & 1
    print(f"decisions {decisions}, noise-rise alarms {alarms[0]}, PIM alarms {alarms[1]} + {alarms[2]}, "
          f"history words {len(expected) - decisions}, decisions after a cut window {after_cut[0]}, "
          f"mismatches {errors}")
    if errors:
        print("det-test FAILED")
        return 1
    print("det-test PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
