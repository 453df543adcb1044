#!/usr/bin/env python3
# ============================================================================
# compare_sources.py  The committed bump feed points against the layout's
# ============================================================================

"""The cluster's sign-off configuration includes a table of bump feed points
(flow/cluster/power_sources.toml) that the flow writes from the layout on
request. This compares that table with one written from the current final
layout, point by point, and fails on any difference: a stale table feeds the
sign-off's drop analysis at places where the grid no longer is, or leaves
out points where it now is."""

import argparse
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")


class CannotRun(Exception):
    pass


def points(path):
    try:
        table = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"{path}: {error}")
    sources = table.get("power", {}).get("sources")
    if not isinstance(sources, dict) or set(sources) != set(NETS):
        raise CannotRun(f"{path}: no [power] sources of {' and '.join(NETS)}")
    found = {}
    for net in NETS:
        entries = sources[net]
        if not entries:
            raise CannotRun(f"{path}: no feed point of {net}")
        found[net] = set()
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise CannotRun(f"{path}: unreadable feed point {entry} of {net}")
            found[net].add((entry[0], round(float(entry[1]), 3), round(float(entry[2]), 3)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("committed", help="the table that the sign-off configuration includes")
    parser.add_argument("written", help="the table written from the current final layout")
    args = parser.parse_args()
    try:
        committed, written = points(args.committed), points(args.written)
    except CannotRun as error:
        print(f"ERROR {error}\nSOURCES ERROR: the tables could not be read")
        sys.exit(2)
    misses = 0
    for net in NETS:
        missing = sorted(written[net] - committed[net], key=lambda p: (p[2], p[1]))
        extra = sorted(committed[net] - written[net], key=lambda p: (p[2], p[1]))
        ok = not missing and not extra
        misses += not ok
        print(f"{'PASS' if ok else 'MISS'}  {net}: {len(committed[net])} points committed, "
              f"{len(written[net])} on the layout, {len(missing)} missing from the table, "
              f"{len(extra)} in the table but not on the layout")
        for kind, listed in (("missing", missing), ("extra", extra)):
            for layer, x, y in listed[:5]:
                print(f"      {kind} {layer} ({x:.3f}, {y:.3f})")
            if len(listed) > 5:
                print(f"      ... {len(listed) - 5} more {kind}")
    print("SOURCES PASS" if not misses else f"SOURCES FAIL: {misses} net(s) differ; "
          "write the table again with make gemm_cluster-sources")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
