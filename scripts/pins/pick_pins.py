#!/usr/bin/python3

import argparse
import csv
import json
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
SPEED = "8"

PIN_COLUMNS = [
    "interface", "port", "index", "direction", "ball", "bank", "row", "col", "pio", "pair",
    "n_ball", "io_type", "termination", "drive", "slew", "pull", "clock_function", "ball_function",
]
CLOCK_COLUMNS = ["clock", "mhz", "kind", "source", "parent", "constraint", "object"]
BANK_COLUMNS = ["bank", "side", "vccio", "use", "balls"]

BANKS = [
    # bank, side, VCCIO, use
    (7, "left, upper", "2.5", "receive link"),
    (6, "left, lower", "3.3", "SRAM data, control, clock and feedback clock"),
    (4, "bottom", "3.3", "SRAM address and byte writes"),
    (8, "bottom", "3.3", "configuration flash only"),
    (2, "right, upper", "2.5", "transmit-reference link"),
    (3, "right, lower", "2.5", "unused"),
    (0, "top", "2.5", "RGMII, PHY management and reset, 25 MHz oscillator"),
    (1, "top", "3.3", "external reset and status LEDs"),
]

SIDE = {bank: side.split(",")[0] for bank, side, _, _ in BANKS}
INTERFACE = {
    "rx": "receive link", "tx": "transmit link", "sram": "sram", "eth": "ethernet",
    "ref_clk": "oscillator", "rst_n": "reset and status", "led": "reset and status",
}


class PinError(Exception):
    pass


# DATABASE

def load_sites(db_root):
    path = Path(db_root) / "ECP5" / DEVICE / "iodb.json"
    with open(path) as f:
        iodb = json.load(f)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    sites = []
    for ball, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PinError(f"ball {ball} has no PIO metadata")
        m = meta[key]
        sites.append({
            "ball": ball, "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
            "bank": m["bank"], "function": m.get("function", ""),
        })
    return sites


def edge_order(sites, bank):
    """Sites of one bank in order along the die edge."""
    in_bank = [s for s in sites if s["bank"] == bank]
    if SIDE[bank] in ("left", "right"):
        return sorted(in_bank, key=lambda s: (s["row"], s["pio"]))
    return sorted(in_bank, key=lambda s: (s["col"], s["pio"]))


def site_with_function(sites, function):
    found = [s for s in sites if s["function"] == function]
    if len(found) != 1:
        raise PinError(f"expected one site with function {function}, found {len(found)}")
    return found[0]


def partner(sites, site):
    letter = {"A": "B", "C": "D"}.get(site["pio"])
    if letter is None:
        raise PinError(f"{site['ball']} is not the true pin of a pair")
    for s in sites:
        if (s["row"], s["col"], s["pio"]) == (site["row"], site["col"], letter):
            return s
    raise PinError(f"{site['ball']} has no bonded complement")


# ASSIGNMENT RULES

def link_pairs(sites, bank, clock_function):
    """Differential pairs of a link bank, starting at the clock pair and running along the edge."""
    ordered = edge_order(sites, bank)
    pairs = [(s, partner(sites, s)) for s in ordered if s["pio"] in ("A", "C")]
    clock = site_with_function(sites, clock_function)
    position = [p[0]["ball"] for p in pairs].index(clock["ball"])
    if position == len(pairs) - 1:
        pairs.reverse()
    elif position != 0:
        raise PinError(f"{clock_function} is not at an end of bank {bank}")
    return pairs


def take(items, count, what):
    if len(items) < count:
        raise PinError(f"{what}: {count} pins needed, {len(items)} available")
    return items[:count]


def assign(sites):
    rows = []
    used = set()

    def place(port, index, direction, site, style, clock_function="", n_site=None):
        for s in (site, n_site):
            if s is None:
                continue
            if s["ball"] in used:
                raise PinError(f"ball {s['ball']} assigned twice")
            used.add(s["ball"])
        rows.append({
            "interface": INTERFACE.get(port, INTERFACE.get(port.split("_")[0])),
            "port": port, "index": "" if index is None else str(index), "direction": direction,
            "ball": site["ball"], "bank": site["bank"], "row": site["row"], "col": site["col"],
            "pio": site["pio"], "pair": "true" if site["pio"] in ("A", "C") else "comp",
            "n_ball": n_site["ball"] if n_site else "", "clock_function": clock_function,
            "ball_function": site["function"], **style,
        })

    lvds_in = {"io_type": "LVDS", "termination": "DIFFRESISTOR=100", "drive": "", "slew": "", "pull": "NONE"}

    def cmos(io_type, drive="", slew="", pull="NONE"):
        return {"io_type": io_type, "termination": "", "drive": drive, "slew": slew, "pull": pull}

    # RECEIVE LINK, BANK 7
    pairs = link_pairs(sites, 7, "PCLKT7_0")
    lanes = [("rx_clk", None), ("rx_f", None)] + [("rx_d", i) for i in range(16)]
    for (port, index), (p, n) in zip(lanes, take(pairs, len(lanes), "receive link")):
        place(port, index, "in", p, lvds_in, p["function"] if port == "rx_clk" else "", n)

    # TRANSMIT LINK, BANK 2
    pairs = link_pairs(sites, 2, "PCLKT2_0")
    lanes = [("tx_clk", None), ("tx_f", None)] + [("tx_d", i) for i in range(8)]
    for (port, index), (p, n) in zip(lanes, take(pairs, len(lanes), "transmit link")):
        place(port, index, "in", p, lvds_in, p["function"] if port == "tx_clk" else "", n)

    # SRAM CLOCKS, CONTROL AND DATA, BANK 6
    sram_out = cmos("LVCMOS33", "8", "FAST")
    feedback = site_with_function(sites, "PCLKT6_0")
    ordered = edge_order(sites, 6)
    tile = [s for s in ordered if (s["row"], s["col"]) == (feedback["row"], feedback["col"])]
    if [s["pio"] for s in tile] != ["A", "B", "C", "D"] or ordered[:4] != tile:
        raise PinError("PCLKT6_0 tile is not the first tile of bank 6")
    place("sram_fb_clk", None, "in", feedback, cmos("LVCMOS33"), feedback["function"])
    place("sram_clk", None, "out", tile[0], sram_out)
    control = ["sram_ce_n", "sram_we_n", "sram_oe_n", "sram_adv_n", "sram_cke_n"]
    rest = take(ordered[4:], len(control) + 36, "SRAM control and data")
    for port, s in zip(control, rest):
        place(port, None, "out", s, sram_out)
    for i, s in enumerate(rest[len(control):]):
        place("sram_dq", i, "inout", s, sram_out)

    # SRAM BYTE WRITES AND ADDRESS, BANK 4
    ordered = edge_order(sites, 4)
    bus = [("sram_bw_n", i) for i in range(4)] + [("sram_a", i) for i in range(20)]
    if len(ordered) != len(bus):
        raise PinError(f"bank 4 has {len(ordered)} user pins, address and byte writes need {len(bus)}")
    for (port, index), s in zip(bus, ordered):
        place(port, index, "out", s, sram_out)

    # OSCILLATOR, BANK 0
    oscillator = site_with_function(sites, "ULC_GPLL1T_IN")
    place("ref_clk", None, "in", oscillator, cmos("LVCMOS25"), oscillator["function"])
    used.add(partner(sites, oscillator)["ball"])

    # RGMII AND PHY MANAGEMENT, BANK 0
    receive_clock = site_with_function(sites, "PCLKT0_0")
    ordered = list(reversed(edge_order(sites, 0)))
    if ordered[1]["ball"] != receive_clock["ball"]:
        raise PinError("PCLKT0_0 is not at the bank 1 end of bank 0")
    place("eth_rxc", None, "in", receive_clock, cmos("LVCMOS25"), receive_clock["function"])
    used.add(partner(sites, receive_clock)["ball"])
    group = [("eth_rx_ctl", None, "in"), *[("eth_rxd", i, "in") for i in range(4)],
             ("eth_txc", None, "out"), ("eth_tx_ctl", None, "out"), *[("eth_txd", i, "out") for i in range(4)],
             ("eth_mdc", None, "out"), ("eth_mdio", None, "inout"), ("eth_rst_n", None, "out")]
    # Trellis sets DRIVE only on 3.3 V pins, so the 2.5 V outputs keep the default drive.
    style = {"in": cmos("LVCMOS25"), "out": cmos("LVCMOS25", slew="FAST")}
    slow = {"eth_mdc": cmos("LVCMOS25", slew="SLOW"), "eth_mdio": cmos("LVCMOS25", slew="SLOW", pull="UP"),
            "eth_rst_n": cmos("LVCMOS25", slew="SLOW", pull="DOWN")}
    free = [s for s in ordered[2:] if s["ball"] not in used]
    for (port, index, direction), s in zip(group, take(free, len(group), "RGMII")):
        place(port, index, direction, s, slow.get(port, style.get(direction)))

    # RESET AND STATUS, BANK 1
    free = take([s for s in edge_order(sites, 1) if not s["function"]], 5, "reset and LEDs")
    place("rst_n", None, "in", free[0], cmos("LVCMOS33", pull="UP"))
    for i in range(4):
        place("led", i, "out", free[1 + i], cmos("LVCMOS33", "8", "SLOW"))

    return rows


def clocks():
    def clock(name, mhz, kind, source, parent, constraint, target):
        return {"clock": name, "mhz": mhz, "kind": kind, "source": source, "parent": parent,
                "constraint": constraint, "object": target}

    return [
        clock("ref_clk", "25", "pin", "ref_clk", "", "PORT", "ref_clk"),
        clock("rx_clk", "245.76", "pin", "rx_clk", "", "PORT", "rx_clk"),
        clock("rx_eclk", "245.76", "cell", "ECLKSYNCB.ECLKO", "rx_clk", "NET", "rx_eclk"),
        clock("rx_sclk", "122.88", "cell", "CLKDIVF.CDIVX", "rx_eclk", "NET", "rx_sclk"),
        clock("tx_clk", "245.76", "pin", "tx_clk", "", "PORT", "tx_clk"),
        clock("tx_eclk", "245.76", "cell", "ECLKSYNCB.ECLKO", "tx_clk", "NET", "tx_eclk"),
        clock("tx_sclk", "122.88", "cell", "CLKDIVF.CDIVX", "tx_eclk", "NET", "tx_sclk"),
        clock("dsp_clk", "125", "cell", "EHXPLLL.CLKOP", "ref_clk", "NET", "dsp_clk"),
        clock("sram_clk", "150", "cell", "EHXPLLL.CLKOS", "ref_clk", "NET", "sram_pll_clk"),
        clock("eth_tx_clk", "125", "cell", "EHXPLLL.CLKOS2", "ref_clk", "NET", "eth_tx_clk"),
        clock("sram_fb_clk", "150", "pin", "sram_fb_clk", "", "PORT", "sram_fb_clk"),
        clock("eth_rx_clk", "125", "pin", "eth_rxc", "", "PORT", "eth_rxc"),
    ]


def banks(sites):
    found = sorted({s["bank"] for s in sites})
    if found != sorted(b[0] for b in BANKS):
        raise PinError(f"package has banks {found}")
    return [{"bank": bank, "side": side, "vccio": vccio, "use": use,
             "balls": sum(1 for s in sites if s["bank"] == bank)} for bank, side, vccio, use in BANKS]


def write_csv(path, columns, rows):
    with open(path, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="/usr/local/share/trellis/database")
    parser.add_argument("--out", default="pins")
    args = parser.parse_args()
    try:
        sites = load_sites(args.db)
        rows = assign(sites)
    except (PinError, OSError, KeyError, ValueError) as error:
        print(f"pick_pins: {error}", file=sys.stderr)
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / "pins.csv", PIN_COLUMNS, rows)
    write_csv(out / "clocks.csv", CLOCK_COLUMNS, clocks())
    write_csv(out / "banks.csv", BANK_COLUMNS, banks(sites))
    with open(out / "device.csv", "w") as f:
        f.write(f"device,package,speed\n{DEVICE},{PACKAGE},{SPEED}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
