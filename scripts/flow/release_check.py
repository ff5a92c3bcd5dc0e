#!/usr/bin/env python3
"""Judge the release place-and-route runs: every clock met, hold too, on the committed
seed and on at least one of three others, with all four reported."""
import os
import re
import sys

HEADER = re.compile(r"^clock +achieved +target +result$")
CLOCK_ROW = re.compile(r"^(\S+) +(-?[0-9]+\.[0-9]+) +(-?[0-9]+\.[0-9]+) +(met|MISSED)$")
UTILIZATION_ROW = re.compile(r"^\S+ +[0-9]+ of +[0-9]+$")
HOLD_LINE = re.compile(r"^hold: (no violation reported|MISSED|NOT READ) \((.*)\)$")
HOLD_CLEAN = "no violation reported"


class Unreported(Exception):
    pass


# The layout of scripts/flow/timing_summary.py: the clock table, a blank line,
# the utilization rows, a blank line, the hold line and the log's ERROR lines.
# Anything else, a crash trace included, leaves the seed unreported.
def parse_summary(text):
    lines = text.splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise Unreported("no clock table, first line: %s" % (lines[0] if lines else "none"))
    position = 1

    clocks = []
    while position < len(lines) and lines[position]:
        match = CLOCK_ROW.match(lines[position])
        if not match:
            raise Unreported("line %d does not parse: %s" % (position + 1, lines[position]))
        name, achieved, target, result = match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)
        # the columns are rounded to 0.01 MHz
        if (result == "met" and achieved < target - 0.01) or (result == "MISSED" and achieved > target + 0.01):
            raise Unreported("clock %s reads %s at %.2f against %.2f" % (name, result, achieved, target))
        clocks.append((name, result == "met"))
        position += 1
    if not clocks:
        raise Unreported("no clock in the table")

    position += 1
    while position < len(lines) and lines[position]:
        if not UTILIZATION_ROW.match(lines[position]):
            raise Unreported("line %d does not parse: %s" % (position + 1, lines[position]))
        position += 1

    position += 1
    hold = HOLD_LINE.match(lines[position]) if position < len(lines) else None
    if not hold:
        raise Unreported("no hold line")
    errors = lines[position + 1:]
    for offset, line in enumerate(errors):
        if not line.startswith("ERROR"):
            raise Unreported("line %d does not parse: %s" % (position + offset + 2, line))
    return clocks, hold.group(1), hold.group(2), errors


def judge_seed(run_dir):
    summary_path = os.path.join(run_dir, "summary.txt")
    status_path = os.path.join(run_dir, "summary.status")
    for path in (summary_path, status_path):
        if not os.path.isfile(path):
            raise Unreported("missing " + path)
    status_text = open(status_path).read().strip()
    if not re.fullmatch(r"[0-9]+", status_text):
        raise Unreported("exit status does not parse: %r" % status_text)
    clocks, hold, hold_note, errors = parse_summary(open(summary_path).read())

    missed = [name for name, met in clocks if not met]
    faults = []
    if missed:
        faults.append("missed " + ", ".join(missed))
    if hold != HOLD_CLEAN:
        faults.append("hold %s (%s)" % (hold, hold_note))
    if errors:
        faults.append("%d ERROR lines" % len(errors))
    if status_text != "0":
        faults.append("summary exit " + status_text)
    if faults:
        return False, "; ".join(faults)
    return True, "%d clocks met, hold %s" % (len(clocks), HOLD_CLEAN)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: release_check.py FLOW SEED OTHER_SEEDS...")
    flow, committed, others = sys.argv[1], sys.argv[2], sys.argv[3:]
    seeds = [committed] + others
    if len(others) != 3 or len(set(seeds)) != 4:
        sys.exit("release_check: the committed seed and three others, all different, are needed (got %s)"
                 % " ".join(seeds))

    met = {}
    unreported = []
    for seed in seeds:
        role = "committed" if seed == committed else "other"
        try:
            met[seed], note = judge_seed(os.path.join(flow, "seed" + seed))
            print("seed %s (%s): %s, %s" % (seed, role, "met" if met[seed] else "NOT MET", note))
        except Unreported as reason:
            unreported.append(seed)
            print("seed %s (%s): NOT REPORTED, %s" % (seed, role, reason))

    if unreported:
        sys.exit("release_check: seed %s not reported" % ", ".join(unreported))
    met_others = [seed for seed in others if met[seed]]
    if not met[committed] or not met_others:
        sys.exit("release_check: the committed seed and at least one other must meet every clock and hold")
    print("release_check: met on seed %s and on %s" % (committed, ", ".join(met_others)))


if __name__ == "__main__":
    main()
