#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys

SEG_OK, REF_OK, CLOSE, BANK = 1, 2, 4, 8
LIMIT = (1 << 17) - 1
MASK54 = (1 << 54) - 1
DRAIN_DELAY = 3000          # must match the testbench parameter
PIPELINE = 9                # stimulus line to RAM write, cycles (approximate)
MARGIN = 16


def signed54(value):
    value &= MASK54
    return value - (1 << 54) if value >> 53 else value


# STIMULUS
def segment(rng, tag, extreme=False, saturations=None):
    bins = []
    for n in range(1024):
        if extreme:
            xr, xi, rr, ri = (rng.choice((-LIMIT, LIMIT)) for _ in range(4))
        else:
            width = rng.choice((4, 10, 17))
            xr, xi, rr, ri = (rng.randint(-(1 << width) + 1, (1 << width) - 1) for _ in range(4))
        bins.append((xr, xi, rr, ri))
    if saturations is None:
        saturations = rng.randint(0, 2047)
    return {"tag": tag, "bins": bins, "saturations": saturations}


def frames_for_test(rng):
    ok = SEG_OK | REF_OK
    plan = [
        ([ok, ok, ok], False, 4200),
        ([SEG_OK, ok], False, 4200),
        ([0], False, 4200),                          # flush frame, nothing added
        ([ok, SEG_OK, ok, ok], True, 4200),          # full-scale values
        ([ok, ok], False, 0),
        ([0], False, 0),                             # next frame writes while a drain is owed
        ([ok], False, 4200),
        ([SEG_OK, SEG_OK], False, 4200),
    ]
    frames = []
    for index, (tags, extreme, gap) in enumerate(plan):
        bank = BANK if index % 2 else 0
        segments = [segment(rng, tag | bank, extreme) for tag in tags]
        frames.append({"segments": segments, "gap": gap})
    saturating = [segment(rng, 0, saturations=2047) for _ in range(33)]
    frames.append({"segments": saturating, "gap": 4200})
    return frames


def stimulus_lines(frames, rng, corrupt, reference):
    lines = []
    for frame in frames:
        frame["write_lines"] = []
        for s_index, seg in enumerate(frame["segments"]):
            last = s_index == len(frame["segments"]) - 1
            for n, (xr, xi, rr, ri) in enumerate(seg["bins"]):
                while rng.random() < 0.02:
                    lines.append("0 0 0 0 0 0 0 0 0")
                tag = seg["tag"] | (CLOSE if last and n == 1023 else 0)
                rtag = tag
                if corrupt == "tag" and len(lines) >= 5000 and not frame.get("corrupted"):
                    rtag ^= REF_OK
                    frame["corrupted"] = True
                saturations = seg["saturations"] if n == 1023 else 0
                if tag & (REF_OK if reference else SEG_OK | REF_OK):
                    frame["write_lines"].append(len(lines))
                lines.append(f"1 {xr} {xi} {rr} {ri} {n} {tag} {rtag} {saturations}")
            if last:
                frame["close_line"] = len(lines) - 1
        lines.extend(["0 0 0 0 0 0 0 0 0"] * frame["gap"])
    return lines


# REFERENCE MODEL
def expected_frames(frames, reference):
    results = []
    for frame in frames:
        power = [0] * 1024
        cross_re = [0] * 1024
        cross_im = [0] * 1024
        segments = ref_segments = saturations = 0
        for seg in frame["segments"]:
            seg_ok = bool(seg["tag"] & SEG_OK)
            ref_ok = bool(seg["tag"] & REF_OK)
            segments += seg_ok
            ref_segments += ref_ok
            saturations = min(saturations + seg["saturations"], 0xFFFF)
            for n, (xr, xi, rr, ri) in enumerate(seg["bins"]):
                if reference:
                    if ref_ok:
                        power[n] += xr * xr + xi * xi
                    continue
                if seg_ok:
                    power[n] += xr * xr + xi * xi
                if ref_ok:
                    cross_re[n] += xr * rr + xi * ri
                    cross_im[n] += xi * rr - xr * ri
        if reference:
            values = [power, [0] * 1024, [0] * 1024]
            compare = [ref_segments > 0, True, True]
        else:
            values = [power, cross_re, cross_im]
            compare = [segments > 0, ref_segments > 0, ref_segments > 0]
        results.append({"values": values, "compare": compare, "segments": segments,
                        "ref_segments": ref_segments, "saturations": saturations})
    return results


def expected_conflicts(frames):
    # Drain k is owed from its swap until it ends; a write to the same half inside
    # that interval is a conflict. Cases within MARGIN cycles are refused.
    swaps = [f["close_line"] + PIPELINE for f in frames]
    ends = []
    previous_end = -1
    for swap in swaps:
        start = max(swap + DRAIN_DELAY, previous_end + 1)
        previous_end = start + 1029
        ends.append(previous_end)
    conflicts = []
    for k, frame in enumerate(frames):
        hit = False
        for j in range(k + 1, len(frames)):
            if j % 2 != k % 2:
                continue
            for line in frames[j]["write_lines"]:
                write = line + PIPELINE
                if swaps[k] - MARGIN < write < ends[k] + MARGIN:
                    if swaps[k] + MARGIN < write < ends[k] - MARGIN:
                        hit = True
                    else:
                        raise SystemExit(f"stimulus too close to a drain edge at line {line}")
        conflicts.append(hit)
    return conflicts


# COMPARISON
def parse_output(path):
    drains = []
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "START":
            continue
        if fields[0] == "DRAIN":
            current = {"half": int(fields[1]), "segments": int(fields[2]),
                       "ref_segments": int(fields[3]), "saturations": int(fields[4]),
                       "values": [[None] * 1024 for _ in range(3)]}
        elif fields[0] == "END":
            current["conflict"] = bool(int(fields[1]))
            drains.append(current)
            current = None
        else:
            n = int(fields[0])
            for v in range(3):
                current["values"][v][n] = signed54(int(fields[1 + v], 16))
    return drains


def compare(drains, expected, conflicts, corrupt):
    errors = []
    if corrupt == "expected":
        expected[0]["values"][0][17] += 1
    if len(drains) != len(expected):
        errors.append(f"{len(drains)} drains, {len(expected)} frames")
    for k, (got, want) in enumerate(zip(drains, expected)):
        if got["half"] != k % 2:
            errors.append(f"frame {k}: drained half {got['half']}")
        for key in ("segments", "ref_segments", "saturations"):
            if got[key] != want[key]:
                errors.append(f"frame {k}: {key} {got[key]}, expected {want[key]}")
        if got["conflict"] != conflicts[k]:
            errors.append(f"frame {k}: conflict {got['conflict']}, expected {conflicts[k]}")
        if conflicts[k]:
            continue
        for v in range(3):
            if not want["compare"][v]:
                continue
            for n in range(1024):
                if got["values"][v][n] != want["values"][v][n]:
                    errors.append(f"frame {k} value {v} bin position {n}: "
                                  f"{got['values'][v][n]}, expected {want['values'][v][n]}")
                    break
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=("none", "tag", "expected"), default="none")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    frames = frames_for_test(rng)
    lines = stimulus_lines(frames, rng, args.corrupt, args.reference)
    stimulus = work / "stimulus.txt"
    output = work / "drains.txt"
    stimulus.write_text("\n".join(lines) + "\n")
    if output.exists():
        output.unlink()

    run = subprocess.run([args.sim, f"+stim={stimulus}", f"+out={output}"],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or "Error" in run.stdout + run.stderr:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("FAIL: simulation stopped with an error")
        return 1

    expected = expected_frames(frames, args.reference)
    conflicts = expected_conflicts(frames)
    errors = compare(parse_output(output), expected, conflicts, args.corrupt)
    kind = "reference" if args.reference else "receive"
    if errors:
        for error in errors[:20]:
            print(error)
        print(f"FAIL: welch_accumulator {kind} kind, {len(errors)} mismatches")
        return 1
    print(f"PASS: welch_accumulator {kind} kind, {len(frames)} frames, "
          f"{sum(conflicts)} conflict drains, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
