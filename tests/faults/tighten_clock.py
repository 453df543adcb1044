#!/usr/bin/env python3
# ============================================================================
# tighten_clock.py  Copy of the cluster constraints with a shorter clk
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copies a mode SDC and the files beside it, with clk shortened.")
    parser.add_argument("sdc")
    parser.add_argument("folder")
    parser.add_argument("--period", type=float, default=400.0, help="new clk period in ps")
    args = parser.parse_args()

    source = Path(args.sdc)
    target = Path(args.folder)
    target.mkdir(parents=True, exist_ok=True)

    # The mode file sources the common file from its own folder
    for sdc in source.parent.glob("gemm_cluster*.sdc"):
        shutil.copy(sdc, target / sdc.name)

    text = source.read_text()
    pattern = re.compile(r"(create_clock\s+-name\s+clk\s+-period\s+)(\S+)")
    text, count = pattern.subn(lambda match: f"{match.group(1)}{args.period:g}", text)
    if count != 1:
        sys.exit(f"{source}: {count} definitions of clk found, expected 1")
    (target / source.name).write_text(text)
    print(f"{target / source.name}: clk period {args.period:g} ps")


if __name__ == "__main__":
    main()
