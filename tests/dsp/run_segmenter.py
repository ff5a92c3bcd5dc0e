#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys

SEG_OK, REF_OK, CLOSE, BANK = 1, 2, 4, 8
HOLD_OFF = 4200             # idle cycles after an abandoned frame
PUSH_SEGMENTS = 2           # zero segments that move a close through the FFT latency of 1,088


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []

    def idle(self, cycles):
        self.lines.extend(["0 0 0 0 0 0 0 0 0 0 0 0 0 0"] * cycles)

    def cycle(self, valid=0, in_frame=0, first=0, last=0, tx_ok=0, bank=0, abort=0, push=0,
              samples=(0,) * 6):
        words = " ".join(f"{s:08x}" for s in samples)
        self.lines.append(f"{valid} {in_frame} {first} {last} {tx_ok} {bank} {abort} {push} {words}")


# REFERENCE MODEL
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
        segments.append({"tag": tag, "close": close, "samples": [samples[p] for p in span]})
    return segments


def zero_segment(bank, close):
    return {"tag": bank, "close": close, "samples": [(0,) * 6] * 1024}


def play_frame(stream, rng, spec, expected):
    length = spec["length"]
    bank = BANK if spec["bank"] else 0
    abort_at = spec.get("abort_at")
    end = length if abort_at is None else abort_at
    samples = [tuple(rng.getrandbits(32) for _ in range(6)) for _ in range(length)]
    tx_ok = [1] * length
    for p in spec.get("tx_bad", ()):
        tx_ok[p] = 0
    for p in range(end):
        stream.idle(rng.randint(1, 3) if spec["gap"] is None else spec["gap"])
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
        {"length": 4096, "bank": 0, "gap": None, "tx_bad": (700, 3000)},
        {"length": 4096, "bank": 1, "gap": None, "abort_at": 2100},
        {"length": 2048, "bank": 0, "gap": 1, "push": True},
        {"length": 4096, "bank": 1, "gap": 1, "abort_at": 1024, "link_down": True},
        {"length": 4096, "bank": 0, "gap": None, "abort_at": 5},
        {"length": 3072, "bank": 1, "gap": 1, "tx_bad": (0, 3071)},
        {"length": 4096, "bank": 1, "gap": 1, "abort_at": 3584},
        {"length": 1024, "bank": 0, "gap": None},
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
                errors.append(f"segment {s} sample {n}: data differ")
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
    stream = Stream(rng)
    expected = []
    frames = test_frames()
    if args.corrupt == "rate":
        frames[0]["gap"] = 0        # one sample every cycle
    for spec in frames:
        play_frame(stream, rng, spec, expected)
    if args.corrupt == "expected":
        expected[3]["tag"] ^= REF_OK

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stimulus = work / "stimulus.txt"
    output = work / "output.txt"
    stimulus.write_text("\n".join(stream.lines) + "\n")
    if output.exists():
        output.unlink()
    run = subprocess.run([args.sim, f"+stim={stimulus}", f"+out={output}"],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or "Error" in run.stdout + run.stderr:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("FAIL: simulation stopped with an error")
        return 1

    rows, overlaps = parse_output(output)
    errors = compare(rows, overlaps, expected)
    if errors:
        for error in errors[:20]:
            print(error)
        print(f"FAIL: segmenter, {len(errors)} mismatches")
        return 1
    print(f"PASS: segmenter, {len(frames)} frames, {len(expected)} segments, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
