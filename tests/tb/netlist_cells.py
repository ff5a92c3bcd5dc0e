#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MULTIPLIER_KEYS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK",
                   "REG_INPUTA_CE", "REG_INPUTB_CE", "REG_PIPELINE_CE", "REG_OUTPUT_CE",
                   "REG_INPUTA_RST", "REG_INPUTB_RST", "REG_PIPELINE_RST", "REG_OUTPUT_RST",
                   "MULT_BYPASS", "RESETMODE", "GSR")

# Instance lines of write_verilog -noattr: "  TYPE #(" or "  TYPE name (", parameters one a line.
START = re.compile(r"^  (\\?\S+)\s+(#\(|\S+\s+\()$")
NAME = re.compile(r"^  \) (\S+)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def read_cells(path, wanted):
    cells = []
    cell = None
    in_parameters = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if cell is None:
                match = START.match(line)
                if match and match.group(1) in wanted:
                    cell = {"type": match.group(1), "name": None, "parameters": {}}
                    in_parameters = match.group(2) == "#("
                    if not in_parameters:
                        cell["name"] = match.group(2).split()[0]
                continue
            if in_parameters:
                match = NAME.match(line)
                if match:
                    cell["name"] = match.group(1)
                    in_parameters = False
                    continue
                match = CONNECTION.match(line)
                if not match:
                    raise SystemExit(f"{path}:{number}: unparsed parameter line of {cell['type']}")
                cell["parameters"][match.group(1)] = match.group(2).strip('"')
            elif line == "  );":
                cells.append(cell)
                cell = None
    if cell is not None:
        raise SystemExit(f"{path}: netlist ends inside a {cell['type']} instance")
    return cells


def multiplier_configuration(cell):
    defaults = {"MULT_BYPASS": "DISABLED", "RESETMODE": "SYNC", "GSR": "ENABLED"}
    return tuple(cell["parameters"].get(key, defaults.get(key, "NONE" if key.endswith("CLK") else "CE0"
                                                             if key.endswith("CE") else "RST0"))
                 for key in MULTIPLIER_KEYS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--multiplier-check", required=True,
                        help="netlist of the multiplier model check, which must hold every configuration")
    args = parser.parse_args()

    design = read_cells(args.netlist, {"MULT18X18D", "CCU2C"})
    checked = read_cells(args.multiplier_check, {"MULT18X18D"})
    failed = False

    # MULTIPLIER CONFIGURATIONS
    used = collections.Counter(multiplier_configuration(c) for c in design if c["type"] == "MULT18X18D")
    covered = {multiplier_configuration(c) for c in checked}
    if not used:
        print("FAIL: the netlist holds no MULT18X18D")
        failed = True
    for configuration, count in sorted(used.items()):
        registers = ", ".join(f"{key}={value}" for key, value in zip(MULTIPLIER_KEYS, configuration)
                              if key.endswith("CLK") and value != "NONE")
        state = "checked" if configuration in covered else "NOT CHECKED"
        print(f"MULT18X18D x{count}: {registers or 'no registers'}: {state}")
        if configuration not in covered:
            failed = True

    # CARRY CHAINS
    # fft_carry_chain names its cells u_chain.g_cell[i].u_cell and gives them its own INIT values.
    chains = [c for c in design if c["type"] == "CCU2C" and ".u_cell" in c["name"]]
    functions = collections.Counter(c["parameters"].get("INIT1", "") for c in chains)
    print(f"CCU2C: {sum(c['type'] == 'CCU2C' for c in design)} cells, {len(chains)} of them from fft_carry_chain "
          f"with {len(functions)} INIT1 values")
    if not chains:
        print("FAIL: no CCU2C of fft_carry_chain in the netlist")
        failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
