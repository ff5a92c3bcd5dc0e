#!/usr/bin/env python3
"""Copies the ROM tables with one bit of one word inverted, for the mutant test."""
import argparse
import pathlib
import shutil


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", required=True)
    parser.add_argument("--line", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for table in pathlib.Path(args.tables).glob("*.hex"):
        shutil.copy(table, out / table.name)
    path = out / args.file
    lines = path.read_text().split("\n")
    width = len(lines[args.line])
    word = int(lines[args.line], 16) ^ (1 << args.bit)
    print(f"{args.file} line {args.line}: {lines[args.line]} -> {word:0{width}x}")
    lines[args.line] = f"{word:0{width}x}"
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
