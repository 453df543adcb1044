#!/usr/bin/env python3
# ============================================================================
# widen_channel.py  Cluster DEF with the last tile moved east
# ============================================================================

import argparse
import re
import sys

# A placed component line such as
#   - g_tile\[7\].u_tile gemm_tile + FIXED ( 529584 53460 ) N ;
PLACED = re.compile(r"^(\s*-\s+(\S+)\s+gemm_tile\b.*?\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")


def main():
    parser = argparse.ArgumentParser(description="Moves the easternmost tile of a cluster DEF.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--microns", type=float, default=6.0)
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    units = None
    tiles = []
    for index, line in enumerate(lines):
        if units is None and (match := re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)):
            units = int(match.group(1))
        if match := PLACED.match(line):
            tiles.append((int(match.group(3)), index, match))
    if units is None or len(tiles) != 8:
        sys.exit(f"{args.source}: found units {units} and {len(tiles)} tiles, expected 8")

    x, index, match = max(tiles)
    moved = x + round(args.microns * units)
    lines[index] = f"{match.group(1)}{moved}{match.group(4)}\n"
    with open(args.target, "w") as target:
        target.writelines(lines)
    print(f"{match.group(2)} moved from x {x / units:.3f} to {moved / units:.3f} um")


if __name__ == "__main__":
    main()
