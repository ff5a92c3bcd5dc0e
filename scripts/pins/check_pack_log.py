#!/usr/bin/python3

import argparse
import csv
import json
import re
import sys
from pathlib import Path

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', re.MULTILINE)
CONSTRAINED = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz", re.MULTILINE)
FMAX = re.compile(r"^Info: Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)",
                  re.MULTILINE)


def check_clock_routes(netlist, pins, errors):
    """Each clock input must leave its pad on the dedicated wire of its clock function."""
    with open(netlist) as f:
        design = json.load(f)
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    with open(pins, newline="") as f:
        clock_pins = [row for row in csv.DictReader(f) if row["clock_function"]]
    checked = []
    for row in clock_pins:
        function = row["clock_function"]
        if function.startswith("PCLKT"):
            wire = "G_JPCLKT" + function[len("PCLKT"):].replace("_", "")
        elif "GPLL" in function:
            wire = "JREFCLK"
        else:
            errors.append(f"{row['port']}: no dedicated route known for {function}")
            continue
        net = top["netnames"].get(f"{row['port']}$TRELLIS_IO_IN", {})
        wires = net.get("attributes", {}).get("ROUTING", "").split(";")[0::3]
        if not any(wire in w for w in wires):
            errors.append(f"{row['port']} on {function} is not routed through {wire}")
        elif len(wires) > 8:
            errors.append(f"{row['port']} reaches its load through {len(wires)} wires, more than the dedicated route")
        else:
            checked.append(f"{row['port']} ({wire})")
    return checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--routed", action="store_true", help="the log is of a full place and route")
    parser.add_argument("--netlist", help="routed JSON netlist, to check the clock input routes")
    parser.add_argument("--pins", default="pins/pins.csv")
    args = parser.parse_args()

    errors = []
    try:
        log = Path(args.log).read_text()
        lpf = Path(args.lpf).read_text()
    except OSError as error:
        print(f"pins-pack: cannot run: {error}")
        return 1

    for line in log.splitlines():
        if line.startswith(("Warning:", "ERROR:")):
            errors.append(f"nextpnr: {line}")
    if "Program finished normally." not in log:
        errors.append("nextpnr did not finish normally")

    constrained = {name: float(mhz) for name, mhz in CONSTRAINED.findall(log)}
    wanted = FREQUENCY.findall(lpf)
    if not wanted:
        errors.append(f"no FREQUENCY line in {args.lpf}")
    for name, mhz in wanted:
        if name not in constrained:
            errors.append(f"FREQUENCY line for {name} did not constrain a net")
        elif abs(constrained[name] - float(mhz)) > 0.01:
            errors.append(f"{name} constrained to {constrained[name]} MHz, LPF has {mhz} MHz")

    final = {}
    for clock, fmax, verdict, target in FMAX.findall(log):
        final[clock] = (float(fmax), verdict, float(target))
    if args.routed:
        if not final:
            errors.append("no Fmax report in a routed log")
        for clock, (fmax, verdict, target) in sorted(final.items()):
            if verdict != "PASS":
                errors.append(f"clock {clock} {fmax:.2f} MHz fails {target:.2f} MHz")

    routes = []
    if args.netlist:
        try:
            routes = check_clock_routes(args.netlist, args.pins, errors)
        except (OSError, KeyError, ValueError) as error:
            errors.append(f"cannot check clock routes: {type(error).__name__}: {error}")

    for error in errors:
        print(f"pins-pack: {error}")
    if errors:
        print(f"pins-pack: FAIL ({len(errors)} found in {args.log})")
        return 1
    summary = ", ".join(f"{clock} {fmax:.1f}/{target:.2f} MHz" for clock, (fmax, _, target) in sorted(final.items()))
    print(f"pins-pack: PASS, {len(wanted)} clock constraints applied, no warnings" +
          (f"; Fmax {summary}" if args.routed else "") +
          (f"; dedicated clock routes {', '.join(routes)}" if routes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
