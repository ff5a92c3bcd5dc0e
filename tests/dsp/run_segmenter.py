#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO))

from model.fft import window  # noqa: E402

SEG_OK, REF_OK, CLOSE, BANK = 1, 2, 4, 8
HOLD_OFF = 4200             # idle cycles after an abandoned frame
PUSH_SEGMENTS = 2           # zero segments that move a close through the FFT latency
MASK18 = (1 << 18) - 1
SPACING_MESSAGE = "consecutive cycles"


class Stream:
    def __init__(self):
        self.lines = []

    def idle(self, cycles):
        self.lines.extend(["0 0 0 0 0 0 0 0 0 0 0 0 0 0"] * cycles)

    def cycle(self, valid=0, in_frame=0, first=0, last=0, tx_ok=0, bank=0, abort=0, push=0,
              samples=(0,) * 6):
        words = " ".join(f"{s:08x}" for s in samples)
        self.lines.append(f"{valid} {in_frame} {first} {last} {tx_ok} {bank} {abort} {push} {words}")


# STIMULUS
def component(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice((-32768, -32767, 32767))
    if kind < 0.1:
        return rng.randint(-4, 4)
    return rng.randint(-32768, 32767)


def sample_word(rng):
    return ((component(rng) & 0xFFFF) << 16) | (component(rng) & 0xFFFF)


def gap_cycles(rng, gap):
    # one idle cycle is the closest legal spacing
    if gap == "random":
        return rng.randint(1, 3) if rng.random() < 0.95 else rng.randint(4, 40)
    return gap


# REFERENCE MODEL
def signed16(value):
    return ((value + (1 << 15)) & 0xFFFF) - (1 << 15)


def windowed(words):
    # words: 1024 x 6 input samples of one segment
    samples = np.array(words, dtype=np.int64)
    re = signed16(samples >> 16).T
    im = signed16(samples).T
    y_re, y_im = window(re, im)
    packed = ((y_re & MASK18) << 18) | (y_im & MASK18)
    return [tuple(int(v) for v in row) for row in packed.T]


def frame_segments(samples, tx_ok, length, bank, end):
    # Segments whose last sample lies before `end` are emitted.
    segments = []
    for k in range((length - 1024) // 512 + 1):
        if 512 * k + 1023 >= end:
            break
        span = range(512 * k, 512 * k + 1024)
        tag = SEG_OK | bank
        if all(tx_ok[p] for p in span):
            tag |= REF_OK
        close = 512 * k + 1023 == length - 1
        segments.append({"tag": tag, "close": close, "samples": windowed([samples[p] for p in span])})
    return segments


def zero_segment(bank, close):
    return {"tag": bank, "close": close, "samples": [(0,) * 6] * 1024}


def play_frame(stream, rng, spec, expected):
    length = spec["length"]
    bank = BANK if spec["bank"] else 0
    abort_at = spec.get("abort_at")
    end = length if abort_at is None else abort_at
    samples = [tuple(sample_word(rng) for _ in range(6)) for _ in range(length)]
    tx_ok = [1] * length
    for p in spec.get("tx_bad", ()):
        tx_ok[p] = 0
    for p in range(end):
        stream.idle(gap_cycles(rng, spec["gap"]))
        stream.cycle(1, 1, int(p == 0), int(p == length - 1), tx_ok[p], spec["bank"], 0, 0, samples[p])
    expected.extend(frame_segments(samples, tx_ok, length, bank, end))

    if abort_at is not None:
        stream.idle(1)
        if spec.get("link_down"):
            stream.cycle(0, 0, 0, 0, 0, spec["bank"], 1, 0)
        else:
            stream.cycle(1, 0, 0, 0, 1, spec["bank"], 1, 0, samples[abort_at])
        expected.append(zero_segment(bank, True))
        expected.extend(zero_segment(bank, False) for _ in range(PUSH_SEGMENTS))
        stream.idle(HOLD_OFF)
    elif spec.get("push"):
        stream.idle(1)
        stream.cycle(1, 0, 0, 0, 1, spec["bank"], 0, 1, (1, 2, 3, 4, 5, 6))
        expected.extend(zero_segment(bank, False) for _ in range(PUSH_SEGMENTS))
        stream.idle(HOLD_OFF)


def test_frames():
    return [
        {"length": 4096, "bank": 0, "gap": 1},
        {"length": 4096, "bank": 0, "gap": "random", "tx_bad": (700, 3000)},
        {"length": 4096, "bank": 1, "gap": "random", "abort_at": 2100},
        {"length": 2048, "bank": 0, "gap": 1, "push": True},
        {"length": 4096, "bank": 1, "gap": 1, "abort_at": 1024, "link_down": True},
        {"length": 4096, "bank": 0, "gap": "random", "abort_at": 5},
        {"length": 3072, "bank": 1, "gap": 1, "tx_bad": (0, 3071)},
        {"length": 4096, "bank": 1, "gap": 1, "abort_at": 3584},
        {"length": 1024, "bank": 0, "gap": "random"},
        {"length": 2560, "bank": 1, "gap": 1, "abort_at": 1535, "link_down": True},
        {"length": 4096, "bank": 0, "gap": 1, "push": True},
    ]


# COMPARISON
def parse_output(path):
    rows = []
    overlaps = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "OVERLAP":
            overlaps.append(int(fields[1]))
            continue
        if len(fields) != 8:
            raise ValueError(f"unparsed output line: {line}")
        rows.append((int(fields[0]), int(fields[1]), tuple(int(w, 16) for w in fields[2:8])))
    return rows, overlaps


def compare(rows, overlaps, expected):
    errors = []
    if overlaps:
        errors.append(f"segment overlap at cycles {overlaps[:5]}")
    if len(rows) != 1024 * len(expected):
        errors.append(f"{len(rows)} output cycles, expected {1024 * len(expected)}")
    for s, want in enumerate(expected):
        group = rows[1024 * s:1024 * (s + 1)]
        if len(group) < 1024:
            break
        if group[-1][0] - group[0][0] != 1023:
            errors.append(f"segment {s}: not 1024 consecutive cycles")
        for n, (_, tag, samples) in enumerate(group):
            want_tag = want["tag"] | (CLOSE if want["close"] and n == 1023 else 0)
            if tag != want_tag:
                errors.append(f"segment {s} sample {n}: tag {tag:x}, expected {want_tag:x}")
                break
            if samples != want["samples"][n]:
                stream = next(e for e in range(6) if samples[e] != want["samples"][n][e])
                errors.append(f"segment {s} sample {n} stream {stream}: {samples[stream]:09x}, "
                              f"expected {want['samples'][n][stream]:09x}")
                break
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=("none", "rate", "expected"), default="none")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stream = Stream()
    expected = []
    frames = test_frames()
    for spec in frames:
        play_frame(stream, rng, spec, expected)
    if args.corrupt == "rate":
        # One idle cycle of the first frame removed, so two samples arrive in consecutive cycles.
        lines = stream.lines
        index = next(i for i in range(3000, len(lines))
                     if lines[i - 2][0] == "1" and lines[i - 1][0] == "0" and lines[i][0] == "1")
        lines.pop(index - 1)
    if args.corrupt == "expected":
        want = expected[4]["samples"]
        want[700] = want[700][:3] + (want[700][3] ^ 1,) + want[700][4:]

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stimulus = work / "stimulus.txt"
    output = work / "output.txt"
    stimulus.write_text("\n".join(stream.lines) + "\n")
    if output.exists():
        output.unlink()
    run = subprocess.run([args.sim, f"+stim={stimulus}", f"+out={output}"], cwd=REPO,
                         capture_output=True, text=True, timeout=600)
    log = run.stdout + run.stderr
    if args.corrupt == "rate":
        if SPACING_MESSAGE in log:
            print(next(line for line in log.splitlines() if SPACING_MESSAGE in line))
            print("FAIL: segmenter, the spacing assertion stopped the consecutive-cycle input")
            return 1
        print(log[-2000:])
        print("bad input not caught: the spacing assertion did not fire")
        return 0
    if run.returncode != 0 or "Error" in log or not output.exists():
        print(log[-2000:])
        print("FAIL: segmenter, simulation stopped with an error")
        return 0 if args.corrupt == "expected" else 1

    rows, overlaps = parse_output(output)
    errors = compare(rows, overlaps, expected)
    if args.corrupt == "expected":
        caught = any(e.startswith("segment 4 sample 700 stream 3:") for e in errors)
        for error in errors[:5]:
            print(error)
        print("FAIL: segmenter, the comparison rejected the spoiled expected value" if caught
              else "bad input not caught: the spoiled expected value was not reported")
        return 1 if caught else 0
    if errors:
        for error in errors[:20]:
            print(error)
        print(f"FAIL: segmenter, {len(errors)} mismatches")
        return 1
    data = sum(1 for s in expected if s["tag"] & SEG_OK)
    print(f"PASS: segmenter, {len(frames)} frames, {len(expected)} segments ({data} data, "
          f"{len(expected) - data} zero), seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
