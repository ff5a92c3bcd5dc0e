#!/usr/bin/env python3
"""Draw the cell placement of a routed nextpnr JSON as a small PNG."""
import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def group_of(name, depth):
    parts = [p for p in re.split(r"[./]", name.lstrip("\\")) if p]
    parts = [p for p in parts if not p.startswith("$")]
    return ".".join(parts[:depth]) if parts else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--legend", help="write the colour legend here")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    cells = None
    for module in design["modules"].values():
        if any("NEXTPNR_BEL" in c.get("attributes", {}) for c in module["cells"].values()):
            cells = module["cells"]
    if cells is None:
        sys.exit("placement_png: no placed cells in " + args.routed_json)

    points = []
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            hier = cell.get("attributes", {}).get("hdlname", name)
            points.append((int(match.group(1)), int(match.group(2)), group_of(hier, args.depth)))
    if not points:
        sys.exit("placement_png: no cell has a bel")

    counts = {}
    for _, _, group in points:
        counts[group] = counts.get(group, 0) + 1
    ranked = sorted(counts, key=counts.get, reverse=True)
    colour = {g: PALETTE[i] if i < len(PALETTE) else (90, 90, 90) for i, g in enumerate(ranked)}

    columns = max(p[0] for p in points) + 2
    rows = max(p[1] for p in points) + 2
    width, height = columns * args.scale, rows * args.scale
    pixels = [[(16, 16, 16)] * width for _ in range(height)]
    for x, y, group in points:
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                pixels[y * args.scale + dy][x * args.scale + dx] = colour[group]
    write_png(args.png, width, height, pixels)

    if args.legend:
        with open(args.legend, "w") as handle:
            for group in ranked:
                handle.write("%-40s %7d  rgb%s\n" % (group, counts[group], colour[group]))


if __name__ == "__main__":
    main()
