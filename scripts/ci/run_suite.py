#!/usr/bin/env python3
"""Run the make targets of the test suite side by side, keep a log of each and print the tally."""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def run(target, log_dir, make_args):
    log_path = os.path.join(log_dir, target + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["make", "--no-print-directory", target] + make_args,
                                stdout=log, stderr=subprocess.STDOUT)
    return target, result.returncode, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--log-dir", default="build/test")
    parser.add_argument("--after", action="append", default=[],
                        help="targets run one by one once the parallel group has finished")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.log_dir, exist_ok=True)
    make_args = ["PYTHON=" + os.environ.get("PYTHON", "/usr/bin/python3")]

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, t, args.log_dir, make_args) for t in args.targets]
        for future in concurrent.futures.as_completed(futures):
            outcome = future.result()
            results.append(outcome)
            target, code, seconds, log_path = outcome
            print("%-6s %-22s %6.0f s" % ("PASS" if code == 0 else "FAIL", target, seconds), flush=True)
    for target in args.after:
        outcome = run(target, args.log_dir, make_args)
        results.append(outcome)
        print("%-6s %-22s %6.0f s" % ("PASS" if outcome[1] == 0 else "FAIL", target, outcome[2]), flush=True)

    failed = [r for r in results if r[1] != 0]
    for target, _, _, log_path in failed:
        print("\n==== %s (last lines of %s)" % (target, log_path))
        with open(log_path) as log:
            print("".join(log.readlines()[-25:]))
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
