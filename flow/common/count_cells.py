#!/usr/bin/env python3
# ============================================================================
# count_cells.py  Cell counts and threshold shares of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def count(path):
    by_flavor = Counter()
    flops = 0
    others = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            flavor = STANDARD.search(cell)
            if not flavor:
                others[cell] += 1
                continue
            if PHYSICAL.match(cell):
                continue
            by_flavor[FLAVOR[flavor.group(1)]] += 1
            if cell.startswith(("DFF", "SDF")):
                flops += 1
    return by_flavor, flops, others


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a netlist by threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=None,
                        help="fail when the SLVT share in percent is higher")
    args = parser.parse_args()

    by_flavor, flops, others = count(args.netlist)
    total = sum(by_flavor.values())
    if total == 0:
        sys.exit(f"{args.netlist}: no standard cells found")

    print(f"{'netlist':<10} {args.netlist}")
    print(f"{'cells':<10} {total}")
    print(f"{'flops':<10} {flops}")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name:<10} {by_flavor[name]:>7}  {100.0 * by_flavor[name] / total:5.1f}%")
    for cell, number in sorted(others.items()):
        print(f"{'block':<10} {number:>7}  {cell}")

    share = 100.0 * by_flavor["SLVT"] / total
    if args.max_slvt is not None and share > args.max_slvt:
        sys.exit(f"SLVT share {share:.1f}% is over {args.max_slvt:.0f}%")


if __name__ == "__main__":
    main()
