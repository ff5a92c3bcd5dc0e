#!/usr/bin/env python3
"""Check the routed delay of every clock-domain crossing reported by nextpnr against its bound.

A crossing carries Gray-coded pointers, two-flop synchronized levels or toggles. Its routed
delay must stay below the period of the faster of the two clocks, so that a pointer bit is
never more than one destination cycle late against the others."""
import argparse
import re
import sys

PERIOD_NS = {
    "dsp_clk": 8.0, "eth_tx_clk": 8.0, "eth_rxc": 8.0, "rx_sclk": 1000 / 122.88,
    "tx_sclk": 1000 / 122.88, "ref_clk": 40.0, "sram_pll_clk": 1000 / 150, "sram_fb_clk": 1000 / 150,
}
LINE = re.compile(r"Max delay (posedge|negedge|<async>)\s*(\S*)\s*-> (posedge|negedge|<async>)\s*(\S*)\s*: ([\d.]+) ns")


def clock_name(raw):
    for name in PERIOD_NS:
        if name in raw:
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr_log")
    args = parser.parse_args()

    text = open(args.pnr_log).read()
    final = text.rfind("Info: Max delay")
    start = max(0, text.rfind("\n\n", 0, final))
    lines = [m for m in LINE.finditer(text[start:])]
    if not lines:
        sys.exit("cdc_check: no 'Max delay' lines in " + args.pnr_log)

    failed = 0
    print("%-14s %-14s %9s %9s %s" % ("from", "to", "delay ns", "bound ns", "result"))
    for match in lines:
        source, dest, delay = match.group(2), match.group(4), float(match.group(5))
        if match.group(1) == "<async>" or match.group(3) == "<async>":
            continue
        src, dst = clock_name(source), clock_name(dest)
        if src is None or dst is None:
            print("cdc_check: unknown clock in: " + match.group(0))
            failed += 1
            continue
        bound = min(PERIOD_NS[src], PERIOD_NS[dst])
        ok = delay < bound
        failed += not ok
        print("%-14s %-14s %9.2f %9.2f %s" % (src, dst, delay, bound, "ok" if ok else "EXCEEDED"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
