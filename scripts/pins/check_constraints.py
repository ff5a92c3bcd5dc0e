#!/usr/bin/python3

import argparse
import csv
import json
import re
import sys
from pathlib import Path

NEXTPNR_SIZE = {"LFE5U-12F": "12k", "LFE5U-25F": "25k", "LFE5U-45F": "45k", "LFE5U-85F": "85k",
                "LFE5UM-25F": "um-25k", "LFE5UM-45F": "um-45k", "LFE5UM-85F": "um-85k",
                "LFE5UM5G-25F": "um5g-25k", "LFE5UM5G-45F": "um5g-45k", "LFE5UM5G-85F": "um5g-85k"}
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
NAME = r'"([^"]+)"'
LOCATE = re.compile(rf"LOCATE\s+COMP\s+{NAME}\s+SITE\s+{NAME}")
IOBUF = re.compile(rf"IOBUF\s+PORT\s+{NAME}((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)")
FREQUENCY = re.compile(rf"FREQUENCY\s+(PORT|NET)\s+{NAME}\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ")
ASSIGNMENT = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s*(?::=|\?=|=)\s*(\S*)\s*")


class Report:
    def __init__(self):
        self.errors = []

    def fail(self, where, message):
        self.errors.append(f"{where}: {message}")


def read_table(path):
    with open(path, newline="") as f:
        return list(csv.DictReader(f))


def bit_name(row):
    return row["port"] if row["index"] == "" else f"{row['port']}[{row['index']}]"


def expected_settings(row):
    settings = {"IO_TYPE": row["io_type"]}
    if row["termination"]:
        key, value = row["termination"].split("=")
        settings[key] = value
    if row["drive"]:
        settings["DRIVE"] = row["drive"]
    if row["slew"]:
        settings["SLEWRATE"] = row["slew"]
    if row["pull"]:
        settings["PULLMODE"] = row["pull"]
    return settings


# LPF PARSER

def lpf_statements(path, report):
    """Statements of the LPF with the line each one starts on."""
    statements = []
    pending, start = "", None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        while ";" in line:
            head, line = line.split(";", 1)
            text = (pending + " " + head).strip()
            if text:
                statements.append((start or number, text))
            pending, start = "", None
        if line.strip():
            pending += " " + line
            start = start or number
    if pending.strip():
        report.fail(f"{path}:{start}", "statement without a closing semicolon")
    return statements


def parse_lpf(path, report):
    locate, iobuf, frequency = {}, {}, {}
    for number, text in lpf_statements(path, report):
        where = f"{path}:{number}"
        if m := LOCATE.fullmatch(text):
            if m[1] in locate:
                report.fail(where, f"second LOCATE for {m[1]}")
            locate[m[1]] = (m[2], where)
        elif m := IOBUF.fullmatch(text):
            if m[1] in iobuf:
                report.fail(where, f"second IOBUF for {m[1]}")
            settings = {}
            for item in m[2].split():
                key, value = item.split("=", 1)
                if key in settings:
                    report.fail(where, f"{key} given twice for {m[1]}")
                settings[key] = value
            iobuf[m[1]] = (settings, where)
        elif m := FREQUENCY.fullmatch(text):
            key = (m[1], m[2])
            if key in frequency:
                report.fail(where, f"second FREQUENCY {m[1]} for {m[2]}")
            frequency[key] = (float(m[3]), where)
        else:
            report.fail(where, f"unparsed statement '{text}'")
    return locate, iobuf, frequency


# CHECKS

def check_lpf(pins, clocks, lpf, report):
    locate, iobuf, frequency = parse_lpf(lpf, report)
    ports = {bit_name(row): row for row in pins}

    for name, row in ports.items():
        if name not in locate:
            report.fail(lpf, f"{name} has no LOCATE (table: {row['ball']})")
        elif locate[name][0] != row["ball"]:
            report.fail(locate[name][1], f"{name} is at {locate[name][0]}, table has {row['ball']}")
        if name not in iobuf:
            report.fail(lpf, f"{name} has no IOBUF")
            continue
        settings, where = iobuf[name]
        expected = expected_settings(row)
        for key in sorted(set(settings) | set(expected)):
            if settings.get(key) != expected.get(key):
                report.fail(where, f"{name} {key}={settings.get(key, '(none)')}, table has "
                                   f"{key}={expected.get(key, '(none)')}")

    for name, (ball, where) in locate.items():
        if name not in ports:
            report.fail(where, f"LOCATE for {name}, which is not a port of the table")
    for name, (settings, where) in iobuf.items():
        if name not in ports:
            report.fail(where, f"IOBUF for {name}, which is not a port of the table")
    sites = {}
    for name, (ball, where) in locate.items():
        if ball in sites:
            report.fail(where, f"{name} and {sites[ball]} both at {ball}")
        sites[ball] = name

    wanted = {(c["constraint"], c["object"]): c for c in clocks}
    for key, clock in wanted.items():
        if key not in frequency:
            report.fail(lpf, f"no FREQUENCY {key[0]} for {key[1]} (clock {clock['clock']}, {clock['mhz']} MHz)")
            continue
        mhz, where = frequency[key]
        if abs(mhz - float(clock["mhz"])) > 1e-6 * float(clock["mhz"]):
            report.fail(where, f"FREQUENCY {key[0]} {key[1]} is {mhz:g} MHz, table has {clock['mhz']} MHz")
    for key, (mhz, where) in frequency.items():
        if key not in wanted:
            report.fail(where, f"FREQUENCY {key[0]} {key[1]} is not a clock of the table")
    return len(locate), len(iobuf), len(frequency)


def check_table(pins, clocks, banks, device, db_root, report, where):
    """The table itself: balls and functions from the database, standards against bank VCCIO."""
    iodb_path = Path(db_root) / "ECP5" / device["device"] / "iodb.json"
    with open(iodb_path) as f:
        iodb = json.load(f)
    package = iodb["packages"][device["package"]]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    vccio = {b["bank"]: b["vccio"] for b in banks}

    for row in pins:
        name = bit_name(row)
        if row["ball"] not in package:
            report.fail(where, f"{name}: ball {row['ball']} is not in {device['package']}")
            continue
        loc = package[row["ball"]]
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        found = (str(m["bank"]), str(loc["row"]), str(loc["col"]), loc["pio"])
        listed = (row["bank"], row["row"], row["col"], row["pio"])
        if found != listed:
            report.fail(where, f"{name}: {row['ball']} is bank/row/col/pio {found}, table has {listed}")
        if row["ball_function"] != m.get("function", ""):
            report.fail(where, f"{name}: {row['ball']} has function '{m.get('function', '')}', "
                               f"table has '{row['ball_function']}'")
        if row["clock_function"] and row["clock_function"] != m.get("function", ""):
            report.fail(where, f"{name}: {row['ball']} has function '{m.get('function', '')}', "
                               f"table has '{row['clock_function']}'")
        if STANDARD_VCCIO.get(row["io_type"]) != vccio.get(row["bank"]):
            report.fail(where, f"{name}: {row['io_type']} in bank {row['bank']} at {vccio.get(row['bank'])} V")
        if row["io_type"] == "LVDS":
            partner = {"A": "B", "C": "D"}.get(loc["pio"])
            n_loc = package.get(row["n_ball"])
            if partner is None or n_loc != {"col": loc["col"], "pio": partner, "row": loc["row"]}:
                report.fail(where, f"{name}: {row['n_ball']} is not the complement of {row['ball']}")
            if row["direction"] == "in" and row["termination"] != "DIFFRESISTOR=100":
                report.fail(where, f"{name}: LVDS input without DIFFRESISTOR=100")
        elif row["n_ball"]:
            report.fail(where, f"{name}: single-ended port with an N ball")
    balls = [row["ball"] for row in pins] + [row["n_ball"] for row in pins if row["n_ball"]]
    for ball in sorted({b for b in balls if balls.count(b) > 1}):
        report.fail(where, f"ball {ball} used twice")

    ports = {bit_name(row): row for row in pins}
    for clock in clocks:
        if clock["constraint"] == "PORT":
            row = ports.get(clock["object"])
            if row is None or row["direction"] != "in" or not row["clock_function"]:
                report.fail(where, f"clock {clock['clock']} is not on a clock input pin")


def check_device(device, device_mk, report):
    values = {}
    for number, line in enumerate(Path(device_mk).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        m = ASSIGNMENT.fullmatch(text)
        if m is None:
            report.fail(f"{device_mk}:{number}", f"unparsed line '{text}'")
            continue
        values[m[1]] = m[2]
    expected = {"DEVICE_SIZE": NEXTPNR_SIZE.get(device["device"], "?"),
                "DEVICE_PACKAGE": device["package"], "DEVICE_SPEED": device["speed"]}
    for key, value in expected.items():
        if key not in values:
            report.fail(device_mk, f"{key} is not set")
        elif values[key] != value:
            report.fail(device_mk, f"{key} is {values[key]}, pin table is for {value} "
                                   f"({device['device']} {device['package']} speed {device['speed']})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", default="pins/pins.csv")
    parser.add_argument("--clocks", default="pins/clocks.csv")
    parser.add_argument("--banks", default="pins/banks.csv")
    parser.add_argument("--device", default="pins/device.csv")
    parser.add_argument("--lpf", default="constraints/gomera.lpf")
    parser.add_argument("--device-mk", default="flow/device.mk")
    parser.add_argument("--db", default="/usr/local/share/trellis/database")
    args = parser.parse_args()

    report = Report()
    try:
        pins = read_table(args.pins)
        clocks = read_table(args.clocks)
        device = read_table(args.device)[0]
        check_table(pins, clocks, read_table(args.banks), device, args.db, report, args.pins)
        counts = check_lpf(pins, clocks, args.lpf, report)
        check_device(device, args.device_mk, report)
    except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        report.fail("pins-check", f"cannot run: {type(error).__name__}: {error}")

    for error in report.errors:
        print(f"pins-check: {error}")
    if report.errors:
        print(f"pins-check: FAIL ({len(report.errors)} found)")
        return 1
    print(f"pins-check: PASS, {len(pins)} port bits, {counts[0]} LOCATE, {counts[1]} IOBUF, "
          f"{counts[2]} FREQUENCY lines match the table; flow device {device['device']} "
          f"{device['package']} speed {device['speed']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
