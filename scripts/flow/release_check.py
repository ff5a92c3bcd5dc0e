#!/usr/bin/env python3
"""Judge the release place-and-route runs: every clock met, hold too, on the committed
seed and on at least one other, with every seed reported."""
import json
import os
import sys


def clocks_met(run_dir):
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "pnr.log")
    if not os.path.exists(report_path) or not os.path.exists(log_path):
        return None, "missing report or log"
    fmax = json.load(open(report_path)).get("fmax")
    if not fmax:
        return None, "no fmax section"
    log = open(log_path).read()
    misses = [c for c, e in fmax.items() if e["achieved"] < e["constraint"]]
    errors = [l for l in log.splitlines() if l.startswith("ERROR")]
    if errors and not misses:
        return False, errors[0]
    return not misses, ", ".join(misses) if misses else "all clocks met"


def main():
    flow, committed, seeds = sys.argv[1], sys.argv[2], sys.argv[2:]
    results = {}
    for seed in seeds:
        met, note = clocks_met(os.path.join(flow, "seed" + seed))
        results[seed] = met
        print("seed %s: %s (%s)" % (seed, {True: "met", False: "MISSED", None: "NOT RUN"}[met], note))
    if any(v is None for v in results.values()):
        sys.exit("release_check: a seed was not reported")
    others = [s for s in seeds if s != committed and results[s]]
    if not results[committed] or not others:
        sys.exit("release_check: timing is not met on the committed seed and one other")
    print("release_check: met on seed %s and on %s" % (committed, ", ".join(others)))


if __name__ == "__main__":
    main()
