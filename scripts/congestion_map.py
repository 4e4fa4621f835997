#!/usr/bin/env python3
# Overflow map of a global route congestion report

import argparse
import collections
import re
import sys
from pathlib import Path

ENTRY = re.compile(
    r"violation type: (\S+) congestion\s*srcs: .*?\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    parser = argparse.ArgumentParser(description="Print the overflow of a congestion report on a coarse grid")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=8.0, help="bin size in um")
    args = parser.parse_args()

    try:
        text = Path(args.report).read_text()
    except OSError as error:
        sys.exit(f"congestion map: cannot read {args.report}: {error.strerror}")
    if "violation type" not in text and text.strip():
        sys.exit(f"congestion map: {args.report} holds no congestion entries")
    entries = ENTRY.findall(text)
    if text.count("violation type") != len(entries):
        sys.exit(f"congestion map: {text.count('violation type') - len(entries)} entries not parsed")

    # Sum the overflow of each gcell into its bin
    bins = collections.Counter()
    kinds = collections.Counter()
    for kind, _capacity, _usage, overflow, x0, y0, _x1, _y1 in entries:
        bins[(int(float(y0) // args.bin), int(float(x0) // args.bin))] += int(overflow)
        kinds[kind] += int(overflow)
    columns = int(args.width // args.bin) + 1
    rows = int(args.height // args.bin) + 1
    print(f"overflow {sum(kinds.values())} ({', '.join(f'{k.lower()} {v}' for k, v in sorted(kinds.items())) or 'none'}), "
          f"bins of {args.bin:g} um, north at the top, '.' none, '#' 10 or more")
    for row in range(rows - 1, -1, -1):
        cells = "".join("." if bins[(row, column)] == 0 else (str(bins[(row, column)]) if bins[(row, column)] < 10 else "#")
                        for column in range(columns))
        print(f"{row * args.bin:6.0f} {cells}")
    print("       " + "".join("|" if column % 5 == 0 else " " for column in range(columns)) + f"  x, one mark every {5 * args.bin:g} um")


if __name__ == "__main__":
    main()
