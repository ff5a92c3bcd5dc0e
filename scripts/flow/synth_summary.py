#!/usr/bin/env python3
"""Print the device cell counts from a synth_ecp5 log; fail when none are found."""
import re
import sys

CELLS = ["LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD",
         "MULT18X18D", "ALU54B", "TRELLIS_IO", "IDDRX2F", "IDDRX1F", "ODDRX1F", "EHXPLLL",
         "ECLKSYNCB", "CLKDIVF"]


def main():
    text = open(sys.argv[1]).read()
    start = text.rfind("=== design hierarchy ===")
    if start < 0:
        start = text.rfind("Printing statistics.")
    if start < 0:
        sys.exit("synth_summary: no statistics section in " + sys.argv[1])
    section = text[start:]
    counts = {}
    for cell in CELLS:
        found = re.findall(r"^\s+(\d+)\s+(?:[\d.]+\s+)?" + cell + r"\s*$", section, re.M)
        found += re.findall(r"^\s+" + cell + r"\s+(\d+)\s*$", section, re.M)
        if found:
            counts[cell] = int(found[-1])
    if "LUT4" not in counts:
        sys.exit("synth_summary: no LUT4 count in the statistics section")
    for cell, count in counts.items():
        print("%-16s %8d" % (cell, count))
    print("%-16s %8d" % ("LUT total", counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)))


if __name__ == "__main__":
    main()
