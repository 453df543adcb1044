#!/usr/bin/env python3
# ============================================================================
# drop_feed_row.py  A bump feed table with one net's top row of points gone
# ============================================================================

"""Writes a copy of a feed point table without the points of one net on its
highest row, as a table written from an earlier, lower grid would be."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r'^\s*\["M9", ([-\d.]+), ([-\d.]+)\],?\s*$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("out")
    parser.add_argument("--net", default="VDD")
    args = parser.parse_args()
    lines = Path(args.table).read_text().splitlines()
    net, rows = None, {}
    for index, line in enumerate(lines):
        if line.startswith("sources."):
            net = line.split(".")[1].split()[0]
        elif (match := POINT.match(line)) and net == args.net:
            rows.setdefault(float(match.group(2)), []).append(index)
    if not rows:
        sys.exit(f"no feed point of {args.net} in {args.table}")
    top = max(rows)
    dropped = set(rows[top])
    kept = [line for index, line in enumerate(lines) if index not in dropped]
    # The last point of a list carries no comma
    for index, line in enumerate(kept):
        if line.strip() == "]" and kept[index - 1].rstrip().endswith(","):
            kept[index - 1] = kept[index - 1].rstrip()[:-1]
    Path(args.out).write_text("\n".join(kept) + "\n")
    print(f"{len(dropped)} points of {args.net} at y = {top:.3f} um left out")


if __name__ == "__main__":
    main()
