#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: clocks against their constraints, utilization, errors."""
import argparse
import json
import os
import re
import sys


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

    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    timing_errors = [e for e in errors if "Max frequency" in e or "timing" in e.lower()]
    other_errors = [e for e in errors if e not in timing_errors]
    # Path lines name nets and cells, which can contain the word
    hold = [line for line in log.splitlines()
            if re.search(r"\bhold\b", line, re.I) and not re.search(r"\b(Net|Source|Sink)\b", line)]
    print()
    print("hold lines in log: %d" % len(hold))
    for line in hold[:10]:
        print("  " + line)
    for line in errors:
        print(line)

    if other_errors:
        sys.exit(1)
    if failed and not args.record:
        sys.exit(1)


if __name__ == "__main__":
    main()
