#!/usr/bin/env python3
"""Draw planted-fault rows: pick lines of the design and constraints and an operator for each."""
import argparse
import csv
import hashlib
import os
import random
import re
import sys

# Operators: name -> (pattern that makes a line eligible, replacement function)
OPERATORS = {
    "invert-if": (re.compile(r"\bif \((.+)\)"), lambda m: "if (!(%s))" % m.group(1)),
    "plus-to-minus": (re.compile(r"(?<=[\w\]\)]) \+ (?=[\w(])"), lambda m: " - "),
    "constant-plus-one": (re.compile(r"(?<![\w'.])(\d+)'d(\d+)"),
                          lambda m: "%s'd%d" % (m.group(1), int(m.group(2)) + 1)),
    "and-to-or": (re.compile(r" && "), lambda m: " || "),
    "lpf-frequency-tenth": (re.compile(r"^(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([\d.]+)( MHZ;)"),
                            lambda m: "%s%g%s" % (m.group(1), float(m.group(2)) / 10, m.group(3))),
    "lpf-io-type": (re.compile(r"IO_TYPE=LVCMOS33"), lambda m: "IO_TYPE=LVCMOS25"),
    "flow-speed": (re.compile(r"^DEVICE_SPEED := (\d)"), lambda m: "DEVICE_SPEED := 6"),
}

RTL_OPERATORS = ["invert-if", "plus-to-minus", "constant-plus-one", "and-to-or"]
CONSTRAINT_OPERATORS = ["lpf-frequency-tenth", "lpf-io-type", "flow-speed"]


def line_hash(text):
    return hashlib.sha256(text.rstrip("\n").encode()).hexdigest()[:12]


def eligible(path, operators):
    rows = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            stripped = text.strip()
            if stripped.startswith("//") or stripped.startswith("#") and "FREQUENCY" not in stripped:
                continue
            for name in operators:
                if OPERATORS[name][0].search(text):
                    rows.append((number, text, name))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="faults/table.csv")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--file", action="append", required=True,
                        help="path:kind, kind rtl or constraints; one row is drawn per file")
    args = parser.parse_args()

    existing = []
    if os.path.exists(args.table):
        with open(args.table) as handle:
            existing = list(csv.DictReader(handle))
    next_id = 1 + max((int(r["id"]) for r in existing), default=0)
    rng = random.Random(args.seed)

    new_rows = []
    for spec in args.file:
        path, kind = spec.rsplit(":", 1)
        operators = RTL_OPERATORS if kind == "rtl" else CONSTRAINT_OPERATORS
        candidates = eligible(path, operators)
        if not candidates:
            sys.exit("draw: no eligible line in " + path)
        number, text, name = rng.choice(candidates)
        new_rows.append({"id": next_id, "file": path, "line": number, "hash": line_hash(text),
                         "operator": name, "seed": args.seed, "status": "drawn"})
        next_id += 1

    fields = ["id", "file", "line", "hash", "operator", "seed", "status"]
    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in existing + new_rows:
            writer.writerow(row)
    for row in new_rows:
        print("drew %(id)s: %(file)s:%(line)s %(operator)s" % row)


if __name__ == "__main__":
    main()
