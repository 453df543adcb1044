#!/usr/bin/env python3
# ============================================================================
# hot_tiles.py  Drop settings with every tile at three times its peak
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCALED = ("tile_mw", "tile_VDD_pct", "tile_VSS_pct")


def main():
    parser = argparse.ArgumentParser(description="Copies the drop settings with the tiles' power and own drop scaled.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, default=3.0)
    args = parser.parse_args()

    lines = []
    found = set()
    for line in Path(args.source).read_text().splitlines():
        match = re.match(r"^(\S+)(\s+)(\S+)$", line)
        if match and match.group(1) in SCALED:
            value = float(match.group(3)) * args.factor
            line = f"{match.group(1)}{match.group(2)}{value:.5f}"
            found.add(match.group(1))
        lines.append(line)
    if found != set(SCALED):
        sys.exit(f"{args.source}: found {sorted(found)}, expected {list(SCALED)}")
    Path(args.target).write_text("\n".join(lines) + "\n")
    print(f"{args.target}: tiles at {args.factor:g} times their peak")


if __name__ == "__main__":
    main()
