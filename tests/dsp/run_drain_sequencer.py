#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

HEADER, VALUE, TRAILER = 1, 2, 3
MASK54 = (1 << 54) - 1
MASK64 = (1 << 64) - 1
BLANK_CYCLES = 64                      # longest header-to-trailer time of an rx-invalid frame
SETTLE_CYCLES = 30000                  # one drain at the bench's ready rate takes about 24,000 cycles
PAUSE_FRAME = 256                      # the bench's pauses after a window's last trailer
PAUSE_BLANK = 32
PAUSE_SLACK = 16                       # the trailer may wait this long for the FIFO's ready
DRAIN_WORDS = 2 + 1024 * 14            # header, values and trailer of a frame with values
FILL_SPACING = 3000                    # closes while the FIFO stalls and the queue fills
BLANK_SPACING = 3072                   # closest rx-invalid closes, a flush and two push segments apart
HOLD_STALLS = 8                        # FIFO stalls that hold the drain of a window's last frame
HOLD_STALL = 19800
HOLD_GAP = 1800
HOLD_BLANKS = 70                       # rx-invalid closes from that frame's close on


def bitrev10(x):
    return int(f"{x:010b}"[::-1], 2)


def pattern(engine, value, half, address):
    word = ((((engine & 15) << 13) | ((value & 3) << 11) | (half << 10) | address) << 20) | address * 977
    word &= MASK54
    return (-word) & MASK54 if value == 1 else word


def sign_extend(word):
    return (word - (1 << 54)) & MASK64 if word >> 53 else word


# SCENARIO
class Plan:
    def __init__(self):
        self.events = []
        self.frames = []
        self.sections = []

    def section(self, name, cycle):
        self.sections.append({"name": name, "start": cycle})

    def add(self, cycle, kind, *args):
        args = list(args) + [0] * (10 - len(args))
        self.events.append((cycle, kind, args))

    def frame(self, swap_cycle, half, window, frame, first, last, rx_valid, ref_valid, segments,
              ref_segments, fft_base, synth=(0, 0)):
        self.add(swap_cycle - 50, "RECORD", window, frame, first, last, window % 2, rx_valid, ref_valid)
        self.add(swap_cycle - 40, "SYNTH", *synth)
        self.add(swap_cycle, "SWAP", half, segments, ref_segments, fft_base)
        self.frames.append({"half": half, "window": window, "frame": frame, "first": first, "last": last,
                            "bank": window % 2, "rx_valid": rx_valid, "ref_valid": ref_valid,
                            "segments": segments, "ref_segments": ref_segments,
                            "fft": min(6 * fft_base + 15000, 0xFFFF), "synth": min(sum(synth), 0xFFFF),
                            "spoiled": False, "lost": False, "dropped": False, "close": swap_cycle,
                            "section": len(self.sections) - 1})


def build(depth):
    plan = Plan()
    plan.section("single frames and conflicts", 0)
    plan.frame(3000, 0, 0, 0, 1, 0, 1, 1, 77, 70, 3, (5, 7))
    plan.frame(43000, 1, 0, 1, 0, 1, 1, 0, 1199, 0, 1000, (0, 1))
    plan.frame(83000, 0, 1, 0, 1, 1, 1, 1, 5, 5, 0)
    plan.add(83010, "CONFLICT", 2, 0)                           # spoils the frame just closed
    plan.frames[-1]["spoiled"] = True
    plan.frame(130000, 1, 0xFFFFFFF0, 0, 1, 0, 1, 1, 10, 10, 20000, (40000, 30000))
    plan.frame(132000, 0, 0xFFFFFFF0, 1, 0, 0, 1, 1, 11, 11, 1)
    plan.frame(134000, 1, 0xFFFFFFF0, 2, 0, 1, 1, 1, 12, 12, 2)
    plan.add(134010, "CONFLICT", 5, 1)                          # spoils both owed frames of half 1
    plan.frames[-3]["spoiled"] = True
    plan.frames[-1]["spoiled"] = True
    plan.frame(210000, 0, 0xFFFFFFF1, 0, 1, 0, 1, 1, 20, 20, 4)
    plan.frame(212000, 1, 0xFFFFFFF1, 1, 0, 0, 1, 1, 21, 21, 5)
    plan.frame(214000, 0, 0xFFFFFFF1, 2, 0, 1, 1, 1, 22, 22, 6)
    plan.add(214000, "CONFLICT", 3, 0)                          # with the close: spoils only the older frame
    plan.frames[-3]["spoiled"] = True
    plan.add(300000, "CONFLICT", 0, 0)                          # nothing owed: no effect

    # FULL QUEUE
    # The head waits in its drain while the queue fills, and the close after that is dropped.
    plan.section("full queue", 305000)
    fill = 311000
    stall_end = fill + FILL_SPACING * (depth + 1) + 4000
    plan.add(fill - 1000, "STALL", stall_end - fill + 1000)
    for n in range(depth + 2):
        plan.frame(fill + FILL_SPACING * n, n % 2, 100 + n, 0, 1, 1, 1, 1, n, n, n)
    plan.frames[-1]["dropped"] = True

    # Half 1 owes depth / 2 frames when this conflict comes, so an owed count that wraps misses it.
    plan.add(stall_end - 1000, "CONFLICT", 3, 1)
    for f in plan.frames[-depth - 1:-1]:
        f["spoiled"] = f["half"] == 1
    plan.frame(stall_end + 50000, 0, 200, 0, 1, 1, 1, 1, 3, 3, 3)
    plan.frames[-1]["lost"] = True

    # RX-INVALID FRAMES
    # They keep the half that the next frame writes, so that half is never owed.
    base = stall_end + (depth + 2) * SETTLE_CYCLES
    plan.section("rx-invalid frames", base)
    plan.add(base, "STALL", 30000)
    plan.frame(base + 1000, 1, 300, 0, 1, 1, 1, 1, 30, 30, 7)
    plan.frame(base + 3000, 0, 301, 0, 1, 1, 0, 0, 3, 2, 8)
    plan.add(base + 3010, "CONFLICT", 1, 0)
    plan.frame(base + 5000, 0, 302, 0, 1, 1, 0, 1, 1, 1, 9)
    plan.add(base + 5010, "CONFLICT", 2, 0)

    # A burst of rx-invalid closes ahead of a valid frame. Blank entries take no value cycles, so
    # the valid frame has drained before a later frame writes its half.
    burst = base + 200000
    plan.frame(burst, 0, 400, 0, 1, 1, 1, 1, 40, 40, 10)
    for n in range(4):
        plan.frame(burst + 30000 + 2000 * n, 1, 401 + n, 0, 1, 1, 0, 0, 5 + n, 4 + n, 11 + n)
    plan.frame(burst + 38000, 1, 405, 0, 1, 1, 1, 1, 45, 45, 15)
    plan.add(burst + 38000 + SETTLE_CYCLES, "CONFLICT", 4, 1)

    # LONG HOLD
    # The last frame of a window drains through long FIFO stalls and then pauses, while rx-invalid
    # frames close at their closest spacing. No entry leaves the queue until that pause is over.
    base = burst + 38000 + 2 * SETTLE_CYCLES
    plan.section("long hold", base)
    hold = base + 1000
    plan.frame(hold, 0, 500, 1, 0, 1, 1, 1, 1199, 1100, 50, (3, 4))
    for k in range(HOLD_STALLS):
        plan.add(hold + 50 + k * (HOLD_STALL + HOLD_GAP), "STALL", HOLD_STALL)
    for n in range(1, HOLD_BLANKS + 1):
        plan.frame(hold + BLANK_SPACING * n, 1, 500 + n, 0, 1, 1, 0, 0, n, n // 2, n)
    later = hold + BLANK_SPACING * (HOLD_BLANKS + 2)
    plan.frame(later, 1, 501 + HOLD_BLANKS, 0, 1, 1, 1, 1, 1199, 1199, 60, (1, 2))

    # The drain cannot end before the last stall does, because the cycles between the stalls are
    # fewer than its words.
    assert 50 + (HOLD_STALLS - 1) * HOLD_GAP < DRAIN_WORDS
    held_until = hold + 50 + HOLD_STALLS * (HOLD_STALL + HOLD_GAP) - HOLD_GAP + PAUSE_FRAME
    plan.hold = {"closes": [f["close"] for f in plan.frames if f["section"] == len(plan.sections) - 1],
                 "held_until": held_until, "later": later}
    plan.section("end", later + 2 * SETTLE_CYCLES)
    plan.events.sort(key=lambda e: e[0])
    return plan


# REFERENCE MODEL
def expected_stream(frames):
    words = []
    overruns = 0
    for f in frames:
        if f["dropped"]:
            overruns += 1
            continue
        header = (f["window"] << 32) | (f["frame"] << 22) | (f["first"] << 21) | (f["last"] << 20) \
            | (f["bank"] << 19)
        words.append((HEADER << 64) | header)

        # values of rx-valid frames only, a lane that no segment reached as zero
        power_added = f["segments"] > 0
        cross_added = f["ref_segments"] > 0
        for k in range(1024 if f["rx_valid"] else 0):
            address = bitrev10(k)
            for engine in range(4):
                for value in range(3):
                    added = power_added if value == 0 else cross_added
                    sum_ = sign_extend(pattern(engine, value, f["half"], address)) if added else 0
                    words.append((VALUE << 64) | sum_)
            for engine in (4, 5):
                sum_ = sign_extend(pattern(engine, 0, f["half"], address)) if cross_added else 0
                words.append((VALUE << 64) | sum_)
        bad = f["spoiled"] or f["lost"]
        overruns += bad
        trailer = (int(f["rx_valid"] and not bad)) | (int(f["ref_valid"] and not bad) << 1) \
            | (f["segments"] << 2) | (f["ref_segments"] << 13) | (f["fft"] << 24) \
            | (f["synth"] << 40) | (int(bad) << 56)
        words.append((TRAILER << 64) | trailer)
    return words, overruns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corrupt", choices=("none", "expected", "pause"), default="none")
    args = parser.parse_args()

    # the plan fills the queue that the bench was built with
    probe = subprocess.run([args.sim, "+depth"], capture_output=True, text=True, timeout=60)
    depth = next((int(line.split()[2]) for line in probe.stdout.splitlines()
                  if line.startswith("queue depth ")), None)
    if probe.returncode != 0 or depth is None:
        print(probe.stdout[-2000:], probe.stderr[-2000:])
        print("FAIL: the bench did not report its queue depth")
        return 1

    plan = build(depth)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stimulus = work / "events.txt"
    output = work / "drain.txt"
    stimulus.write_text("".join(f"{c} {k} " + " ".join(str(a) for a in args_) + "\n"
                                for c, k, args_ in plan.events))
    if output.exists():
        output.unlink()
    run = subprocess.run([args.sim, f"+stim={stimulus}", f"+out={output}"],
                         capture_output=True, text=True, timeout=900)
    if run.returncode != 0 or "Error" in run.stdout + run.stderr:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("FAIL: simulation stopped with an error")
        return 1

    lines = [line.split() for line in output.read_text().splitlines()]
    if any(len(line) != 2 for line in lines):
        print("FAIL: unparsed line in the drain output")
        return 1
    words = [line for line in lines if line[0] != "OVERRUN"]
    got = [int(word, 16) for word, _ in words]
    cycles = [int(cycle) for _, cycle in words]
    overrun_cycles = [int(cycle) for kind, cycle in lines if kind == "OVERRUN"]
    errors = []

    # each section's stream, from its first cycle to the next section's
    for index, section in enumerate(plan.sections[:-1]):
        low, high = section["start"], plan.sections[index + 1]["start"]
        want, want_overruns = expected_stream([f for f in plan.frames if f["section"] == index])
        if args.corrupt == "expected" and index == 0:
            want[1] ^= 1 << 30
        have = [g for g, c in zip(got, cycles) if low <= c < high]
        have_overruns = sum(1 for c in overrun_cycles if low <= c < high)
        name = section["name"]
        if have_overruns != want_overruns:
            errors.append(f"{name}: {have_overruns} overrun pulses, expected {want_overruns}")
        if len(have) != len(want):
            errors.append(f"{name}: {len(have)} drain words, expected {len(want)}")
        mismatches = [(i, g, w) for i, (g, w) in enumerate(zip(have, want)) if g != w]
        for i, g, w in mismatches[:3]:
            errors.append(f"{name}: word {i}: {g:017x}, expected {w:017x}")
    late = sum(1 for c in cycles + overrun_cycles if c >= plan.sections[-1]["start"])
    if late:
        errors.append(f"{late} drain words or overrun pulses after the last section")

    # drain time of each rx-invalid frame, from its header to its trailer
    blanks = {(f["window"], f["frame"]) for f in plan.frames if not f["rx_valid"] and not f["dropped"]}
    blank_cycles = []
    header_cycle = None
    for word, cycle in zip(got, cycles):
        if word >> 64 == HEADER:
            header_cycle = cycle if ((word >> 32) & 0xFFFFFFFF, (word >> 22) & 0x3FF) in blanks else None
        elif word >> 64 == TRAILER and header_cycle is not None:
            blank_cycles.append(cycle - header_cycle)
            header_cycle = None
    if len(blank_cycles) != len(blanks):
        errors.append(f"{len(blank_cycles)} of {len(blanks)} rx-invalid frames drained")
    elif max(blank_cycles) > BLANK_CYCLES:
        errors.append(f"rx-invalid frames drain in up to {max(blank_cycles)} cycles, limit {BLANK_CYCLES}")
    # pause from the trailer that ends a window to the next header, at the FIFO
    pause_scale = 4 if args.corrupt == "pause" else 1
    gaps = []
    ending = None
    last = blank = False
    trailer_cycle = None
    for word, cycle in zip(got, cycles):
        kind = word >> 64
        if kind == HEADER:
            if trailer_cycle is not None and ending is not None:
                gaps.append(cycle - trailer_cycle)
                if cycle - trailer_cycle < pause_scale * ending - PAUSE_SLACK:
                    errors.append(f"header at cycle {cycle} only {cycle - trailer_cycle} cycles after a window's "
                                  f"last trailer, pause {ending}")
            last = bool((word >> 20) & 1)
            blank = True
            trailer_cycle = ending = None
        elif kind == VALUE:
            blank = False
        elif kind == TRAILER:
            trailer_cycle = cycle
            ending = PAUSE_BLANK if blank else (PAUSE_FRAME if last else None)
    if not gaps:
        errors.append("no header follows the last trailer of a window")

    # Queue occupancy in the long hold, as closes taken (three cycles after the swap) less headers
    # sent. No entry leaves before the held frame's last stall and its pause are over.
    hold = plan.hold
    headers = [c for g, c in zip(got, cycles) if g >> 64 == HEADER and hold["closes"][0] <= c]
    pushes = [c + 3 for c in hold["closes"]]
    held = sum(1 for c in pushes[1:] if c < hold["held_until"])
    peak = max(i + 1 - sum(1 for h in headers if h <= c) for i, c in enumerate(pushes))
    if peak < held:
        errors.append(f"long hold: at most {peak} entries queued, the plan holds {held}")
    later = [h for h in headers if h >= hold["later"]]
    if not later or later[0] - hold["later"] > BLANK_CYCLES:
        errors.append("long hold: the valid frame after the rx-invalid closes did not start its drain at its close")

    drains = sum(1 for f in plan.frames if not f["dropped"])
    dropped = sum(1 for f in plan.frames if f["dropped"])
    if errors:
        for error in errors:
            print(error)
        print(f"FAIL: drain_sequencer, queue depth {depth}")
        return 1
    print(f"PASS: drain_sequencer, queue depth {depth}, {drains} drains ({len(blanks)} rx-invalid, header to "
          f"trailer in at most {max(blank_cycles)} cycles), {dropped} dropped, {len(got)} words, "
          f"{len(overrun_cycles)} overrun pulses, {len(gaps)} headers after a window's last trailer, "
          f"{min(gaps)} cycles at least")
    print(f"PASS: drain_sequencer long hold, {len(pushes)} closes, peak of {peak} entries queued "
          f"({held} held by the plan), no overrun")
    return 0


if __name__ == "__main__":
    sys.exit(main())
