#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO))

from model.fft import fft_segment  # noqa: E402
from model.fixed import rhe, sat  # noqa: E402
from model.tables import NCO_COS, NCO_SIN  # noqa: E402

HEADER, VALUE, TRAILER = 1, 2, 3
MASK54 = (1 << 54) - 1
MASK64 = (1 << 64) - 1
FRAME = 10240
SETTINGS = {"frame_len": FRAME, "window_len": 2, "fft_schedule": 0x3F0, "band_product": 0b10,
            "nco": (0x0345_6789, 0xFC00_0123), "delay": (17, 300)}
DEFAULTS = {"band_product": 0b10, "nco": (0, 0), "delay": (0, 0)}


def split(word):
    re, im = (word >> 16) & 0xFFFF, word & 0xFFFF
    return re - (1 << 16) if re >> 15 else re, im - (1 << 16) if im >> 15 else im


def join(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def round_sat(value, shift, width):
    clipped, events = sat(rhe(value, shift), width)
    return int(clipped), events


# STIMULUS
def build(rng):
    # Each entry: (valid, start, rx_ok, tx_ok, link_up, A0, A1, B0, B1, T1, T2) plus the
    # plan of frames as the specification defines them.
    cycles = []
    plan = []

    def noise(scale):
        return join(int(rng.gauss(0, scale)), int(rng.gauss(0, scale)))

    def sample(start=0, rx_ok=1, tx_ok=1):
        for _ in range(rng.randint(1, 2)):
            cycles.append((0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0))
        t1 = join(int(9000 * np.cos(0.05 * len(cycles))), int(9000 * np.sin(0.05 * len(cycles))))
        t2 = join(int(7000 * np.cos(-0.11 * len(cycles))), int(7000 * np.sin(-0.11 * len(cycles))))
        rx = [noise(300) for _ in range(4)]
        rx[1] = join(*(np.clip(np.array(split(rx[1])) + np.array(split(t1)) // 8, -32768, 32767)))
        cycles.append((1, start, rx_ok, tx_ok, 1, *rx, t1, t2))

    for _ in range(700):
        sample()
    specs = [
        {},
        {"tx_bad": 5000},
        {},
        {},
        {"abort": 3000},
        {},
        {"tx_bad": 9000},
        {},
    ]
    for spec in specs:
        for p in range(FRAME):
            if p == spec.get("abort"):
                sample(0, 0, 1)
                for q in range(p + 1, FRAME):
                    sample()
                break
            sample(int(p == 0), 1, 0 if p == spec.get("tx_bad") else 1)
            if p == 0:
                first_cycle = len(cycles) - 1
        plan.append(dict(spec, first_cycle=first_cycle))
    sample(1)
    for _ in range(2500):
        sample()
    return cycles, plan


# REFERENCE MODEL
def synthesize(t1, t2, product, cos_value, sin_value):
    u, v = (t2, t1) if product else (t1, t2)
    (ua, ub), (va, vb) = split(u), split(v)
    sr, _ = round_sat(ua * ua - ub * ub, 15, 18)
    si, _ = round_sat(2 * ua * ub, 15, 18)
    pr, _ = round_sat(sr * va + si * vb, 16, 18)
    pi, _ = round_sat(si * va - sr * vb, 16, 18)
    rr, _ = round_sat(pr * cos_value - pi * sin_value, 19, 16)
    ri, _ = round_sat(pr * sin_value + pi * cos_value, 19, 16)
    return join(rr, ri)


def expected_stream(cycles, plan):
    # Frames and windows, as the plan lays them out: window_len 2, an abandoned
    # frame ends its window and the next window starts at the next marker.
    frames = []
    window = -1
    index_in_window = 2
    for spec in plan:
        if index_in_window >= SETTINGS["window_len"]:
            window += 1
            index_in_window = 0
        abort = spec.get("abort")
        last = abort is not None or index_in_window == SETTINGS["window_len"] - 1
        frames.append({"first_cycle": spec["first_cycle"], "window": window, "frame": index_in_window,
                       "last": last, "abort": abort, "tx_bad": spec.get("tx_bad")})
        index_in_window = SETTINGS["window_len"] if abort is not None else index_in_window + 1
    window_starts = {f["first_cycle"]: f["window"] for f in frames if f["frame"] == 0}

    # Streams per valid sample, with the bank of each sample.
    banks = [dict(DEFAULTS), dict(DEFAULTS)]
    bank = 1
    phase = [0, 0]
    history = [[], []]
    streams = []
    sample_of_cycle = {}
    for c, entry in enumerate(cycles):
        if not entry[0]:
            continue
        first = c in window_starts
        if first:
            bank = window_starts[c] % 2
            banks[bank] = dict(SETTINGS)
        references = []
        for b in range(2):
            if first:
                phase[b] = 0
            index = phase[b] >> 22
            phase[b] = (phase[b] + banks[bank]["nco"][b]) & 0xFFFFFFFF
            product = (banks[bank]["band_product"] >> b) & 1
            history[b].append(synthesize(entry[9], entry[10], product, int(NCO_COS[index]),
                                         int(NCO_SIN[index])))
            source = len(history[b]) - 1 - banks[bank]["delay"][b]
            references.append(history[b][source])
        sample_of_cycle[c] = len(streams)
        streams.append((*entry[5:9], *references))
    streams = np.array(streams, dtype=np.int64)
    iq = np.stack([(((streams >> 16) & 0xFFFF) ^ 0x8000) - 0x8000,
                   ((streams & 0xFFFF) ^ 0x8000) - 0x8000], axis=-1)

    words = []
    for f in frames:
        start = sample_of_cycle[f["first_cycle"]]
        end = f["abort"] if f["abort"] is not None else FRAME
        segments = [k for k in range((FRAME - 1024) // 512 + 1) if 512 * k + 1023 < end]
        power = np.zeros((6, 1024), dtype=object)
        cross = np.zeros((4, 2, 1024), dtype=object)
        ref_count = 0
        saturations = 0
        for k in segments:
            span = slice(start + 512 * k, start + 512 * k + 1024)
            ref_ok = f["tx_bad"] is None or not (512 * k <= f["tx_bad"] < 512 * k + 1024)
            spectra = []
            for e in range(6):
                re, im, count = fft_segment(iq[span, e], SETTINGS["fft_schedule"])
                saturations += int(count)
                spectra.append((re.astype(object), im.astype(object)))
            ref_count += ref_ok
            for e in range(6):
                re, im = spectra[e]
                if e < 4 or ref_ok:
                    power[e] += re * re + im * im
                if e < 4 and ref_ok:
                    rr, ri = spectra[4 + e // 2]
                    cross[e, 0] += re * rr + im * ri
                    cross[e, 1] += im * rr - re * ri
        valid = f["abort"] is None
        ref_valid = valid and f["tx_bad"] is None
        header = (f["window"] << 32) | (f["frame"] << 22) | ((f["frame"] == 0) << 21) \
            | (int(f["last"]) << 20) | ((f["window"] % 2) << 19)
        words.append((HEADER << 64) | header)
        for k in range(1024):
            n = int(f"{k:010b}"[::-1], 2)
            values = []
            for e in range(4):
                values += [power[e][n], cross[e, 0][n], cross[e, 1][n]]
            values += [power[4][n], power[5][n]]
            kinds = ["P", "C", "C"] * 4 + ["Q", "Q"]
            for value, kind in zip(values, kinds):
                known = len(segments) > 0 if kind == "P" else ref_count > 0
                words.append((VALUE << 64) | (int(value) & MASK64) if known else None)
        trailer = int(valid) | (int(ref_valid) << 1) | (len(segments) << 2) | (ref_count << 13) \
            | (min(saturations, 0xFFFF) << 24)
        words.append((TRAILER << 64) | trailer)
    return words, frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=("none", "delay"), default="none")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles, plan = build(rng)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stimulus = work / "stimulus.txt"
    output = work / "drain.txt"
    lines = [f"{SETTINGS['frame_len']} {SETTINGS['window_len']} {SETTINGS['fft_schedule']:x} "
             f"{SETTINGS['band_product']} {SETTINGS['nco'][0]:08x} {SETTINGS['nco'][1]:08x} "
             f"{SETTINGS['delay'][0]} {SETTINGS['delay'][1]}"]
    lines += [" ".join(str(x) for x in c[:5]) + " " + " ".join(f"{x:08x}" for x in c[5:]) for c in cycles]
    stimulus.write_text("\n".join(lines) + "\n")
    if output.exists():
        output.unlink()
    run = subprocess.run([args.sim, f"+stim={stimulus}", f"+out={output}"], cwd=REPO,
                         capture_output=True, text=True, timeout=1200)
    if run.returncode != 0 or "Error" in run.stdout + run.stderr:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("FAIL: DSP chain simulation stopped with an error")
        return 1

    if args.corrupt == "delay":
        SETTINGS["delay"] = (SETTINGS["delay"][0] + 1, SETTINGS["delay"][1])
    want, frames = expected_stream(cycles, plan)
    text = output.read_text().split()
    got = [int(x, 16) for x in text if x != "OVERRUN"]
    errors = []
    if "OVERRUN" in text:
        errors.append(f"{text.count('OVERRUN')} overrun pulses")
    if len(got) != len(want):
        errors.append(f"{len(got)} drain words, expected {len(want)}")
    compared = 0
    for i, (g, w) in enumerate(zip(got, want)):
        if w is None:
            continue
        compared += 1
        if g != w:
            errors.append(f"word {i} (frame {i // 14338}, offset {i % 14338}): {g:017x}, expected {w:017x}")
            if len(errors) > 8:
                break
    if errors:
        for error in errors:
            print(error)
        print("FAIL: DSP chain")
        return 1
    print(f"PASS: DSP chain, {len(frames)} frames drained, {compared} words compared, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
