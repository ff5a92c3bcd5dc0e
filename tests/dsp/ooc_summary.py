#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def summarize(stem):
    log = pathlib.Path(f"{stem}.pnr.log")
    if not log.exists():
        raise ValueError(f"{log} is missing")
    text = log.read_text()
    frequencies = re.findall(r"Max frequency for clock +'clk': ([0-9.]+) MHz", text)
    if not frequencies:
        raise ValueError(f"{log} has no Max frequency line")
    used = {}
    for name in RESOURCES:
        found = re.findall(rf"{name}: +(\d+)/", text)
        if not found:
            raise ValueError(f"{log} has no {name} line")
        used[name] = int(found[-1])
    return float(frequencies[-1]), used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--freq", type=float, required=True)
    parser.add_argument("stems", nargs="+")
    args = parser.parse_args()

    failed = False
    print(f"{'unit':20} {'Fmax MHz':>9} " + " ".join(f"{r:>12}" for r in RESOURCES) + "  result")
    for stem in args.stems:
        name = pathlib.Path(stem).name
        try:
            fmax, used = summarize(stem)
        except ValueError as error:
            print(f"{name:20} FAIL: {error}")
            failed = True
            continue
        verdict = "PASS" if fmax >= args.freq else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:20} {fmax:9.2f} " + " ".join(f"{used[r]:12d}" for r in RESOURCES)
              + f"  {verdict} at {args.freq:g} MHz")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
