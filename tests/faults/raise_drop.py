#!/usr/bin/env python3
# ============================================================================
# raise_drop.py  A copy of a sign-off record with one rail's drop raised
# ============================================================================

"""Copies a sign-off run's report.json into another folder with the drop
item of one rail raised to a given percentage, for the margin check."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("record", help="the sign-off output folder")
    parser.add_argument("out", help="the folder of the copy")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--pct", type=float, default=1.75)
    args = parser.parse_args()
    data = json.loads((Path(args.record) / "report.json").read_text())
    for item in data.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{args.net}":
            item["text"] = re.sub(r"^[\d.]+ %", f"{args.pct:.4f} %", item["text"])
            break
    else:
        sys.exit(f"no drop item of {args.net} in {args.record}/report.json")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    (Path(args.out) / "report.json").write_text(json.dumps(data))
    print(f"drop/{args.net} set to {args.pct:.2f}% in {args.out}/report.json")


if __name__ == "__main__":
    main()
