#!/usr/bin/env python3
"""Prints Fmax, utilisation and the critical path of an out-of-context nextpnr run."""
import json
import pathlib
import re
import sys

TARGET_MHZ = 167.0
CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def main():
    run = pathlib.Path(sys.argv[1])
    log = (run / "pnr.log").read_text()
    report = json.loads((run / "report.json").read_text())

    fmax = [float(v) for v in re.findall(r"Max frequency for clock\s+'clk': ([0-9.]+) MHz", log)]
    if not fmax:
        print("ooc_summary: no Fmax line in pnr.log")
        return 1
    used = {}
    for cell in CELLS:
        found = re.findall(rf"^Info:\s+{cell}:\s+(\d+)/\s*(\d+)", log, re.M)
        if not found:
            print(f"ooc_summary: no utilisation line for {cell}")
            return 1
        used[cell] = found[-1]

    print(f"Fmax (after routing): {fmax[-1]:.2f} MHz, target {TARGET_MHZ:.0f} MHz")
    for cell in CELLS:
        print(f"{cell}: {used[cell][0]} of {used[cell][1]}")
    path = report["critical_paths"][0]["path"]
    total = sum(step["delay"] for step in path)
    print(f"critical path, {total:.2f} ns:")
    for step in path:
        print(f"  {step['type']:9s} {step['delay']:5.2f} ns  {step['to']['cell']}")
    return 0 if fmax[-1] >= TARGET_MHZ else 1


if __name__ == "__main__":
    sys.exit(main())
