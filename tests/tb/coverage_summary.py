#!/usr/bin/env python3
import argparse
import collections
import sys


def read_info(path):
    lines = collections.defaultdict(dict)
    source = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith("SF:"):
                source = text[3:]
            elif text.startswith("DA:"):
                if source is None:
                    raise SystemExit(f"{path}:{number}: DA line outside a source record")
                line, count = text[3:].split(",")[:2]
                previous = lines[source].get(int(line), 0)
                lines[source][int(line)] = max(previous, int(count))
            elif text == "end_of_record":
                source = None
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--exclude", action="append", default=[])
    args = parser.parse_args()

    lines = read_info(args.info)
    selected = {name: counts for name, counts in lines.items()
                if any(part in name for part in args.include) and not any(part in name for part in args.exclude)}
    if not selected:
        print("FAIL coverage: no RTL source in the coverage data")
        return 1

    total = covered = 0
    for name in sorted(selected):
        counts = selected[name]
        hit = sum(1 for count in counts.values() if count > 0)
        total += len(counts)
        covered += hit
        print(f"{100.0 * hit / len(counts):6.1f}%  {hit:5d}/{len(counts):<5d} {name}")
    percent = 100.0 * covered / total
    verdict = "PASS" if percent >= args.target else "FAIL"
    print(f"{verdict} coverage: {covered} of {total} RTL lines covered, {percent:.1f}% "
          f"(release target {args.target:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
