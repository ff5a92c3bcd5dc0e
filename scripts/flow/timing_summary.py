#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: clocks against their constraints, utilization, errors."""
import argparse
import json
import os
import re
import sys

HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock|path) ")
ROUTED_FMAX = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock +'([^']+)'")
RELATED = re.compile(r"^Info: Clock to clock delay (.+?) *-> *(.+?) *: *(-?[0-9.]+) ns")


# nextpnr prints its hold section only when it finds a violation, so a clean
# result is read from a complete post-route report without one. It times a
# clock on a global network without any clock network delay, and the delay
# between two clocks related through fabric logic enters the hold slack with
# the wrong sign (runs/hold_check.md), so such a pair is never read as clean.
def hold_result(lines):
    finished = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not finished:
        return "unread", "no post-route timing report"
    routed = lines[finished[-1]:]
    clocks = [m.group(2) for m in map(ROUTED_FMAX.match, routed) if m]
    if not clocks:
        return "unread", "no clock frequency after routing"

    counts = [int(m.group(1)) for m in map(HOLD_COUNT.match, routed) if m]
    paths = [line for line in routed if HOLD_PATH.match(line)]
    if len(counts) > 1 or (counts and (counts[0] == 0 or len(paths) != min(10, counts[0]))) \
            or (paths and not counts):
        return "unread", "hold section does not parse (%d counts, %d paths)" % (len(counts), len(paths))
    if counts:
        return "violated", "%d violations reported by nextpnr" % counts[0]

    related = [m.group(1).strip() + " -> " + m.group(2).strip() for m in map(RELATED.match, routed) if m]
    if related:
        return "unread", "clocks related through fabric logic, not timed for hold: " + ", ".join(related)
    off_global = [clock for clock in clocks if not clock.startswith("$glbnet$")]
    if off_global:
        return "unread", "clocks not on a global network: " + ", ".join(off_global)
    return "none", "%d clocks, all on global networks and timed without clock skew" % len(clocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--record", action="store_true", help="exit 0 even when a clock misses")
    args = parser.parse_args()

    report_path = os.path.join(args.run_dir, "report.json")
    log_path = os.path.join(args.run_dir, "pnr.log")
    for path in (report_path, log_path):
        if not os.path.exists(path):
            sys.exit("timing_summary: missing " + path)
    report = json.load(open(report_path))
    log = open(log_path).read()

    if "fmax" not in report or not report["fmax"]:
        sys.exit("timing_summary: no fmax section in " + report_path)
    failed = []
    print("%-40s %10s %10s %8s" % ("clock", "achieved", "target", "result"))
    for clock, entry in sorted(report["fmax"].items()):
        achieved, target = entry["achieved"], entry["constraint"]
        ok = achieved >= target
        if not ok:
            failed.append(clock)
        print("%-40s %10.2f %10.2f %8s" % (clock, achieved, target, "met" if ok else "MISSED"))

    print()
    for bel, entry in sorted(report.get("utilization", {}).items()):
        if entry["used"]:
            print("%-20s %7d of %7d" % (bel, entry["used"], entry["available"]))

    lines = log.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    timing_errors = [e for e in errors if "Max frequency" in e or "Hold/min time" in e or "timing" in e.lower()]
    other_errors = [e for e in errors if e not in timing_errors]
    hold, hold_text = hold_result(lines)
    print()
    print("hold: %s (%s)" % ({"none": "no violation reported", "violated": "MISSED", "unread": "NOT READ"}[hold], hold_text))
    for line in errors:
        print(line)

    if other_errors or hold == "unread":
        sys.exit(1)
    if (failed or hold == "violated") and not args.record:
        sys.exit(1)


if __name__ == "__main__":
    main()
