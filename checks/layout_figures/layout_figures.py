#!/usr/bin/env python3
# ============================================================================
# layout_figures.py  Utilization, tile channels and SLVT share of a level
# ============================================================================

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================

# Utilization is a target, not a limit. A routed level may sit up to 2 points
# above it, the room that the outlines keep for repair after routing. The
# lowest utilization is that of the same cells and blocks in the largest
# outline that the specification's die area goal allows, whose core keeps
# this layout's ratio of core to die. A level below it has an outline over
# the goal.
TARGETS = {
    "gemm_tile":    {"utilization": 68.0, "slvt_max": 28.0},
    "gemm_cluster": {"utilization": 63.0, "slvt_max": 28.0, "channel_max": 12.0, "tiles": 8},
}
OVER_TARGET = 2.0
ROOT = Path(__file__).resolve().parents[2]

SLVT_LINE = re.compile(r"^SLVT\s+(\d+)\s+([\d.]+)%")
CELLS_LINE = re.compile(r"^cells\s+(\d+)")


class CannotRun(Exception):
    pass


def read_figures(path):
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"figures not readable: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 2:
            raise CannotRun(f"{path}: unparsed line '{line}'")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            raise CannotRun(f"{path}: unparsed value in '{line}'")
    for name in ("die_um2", "core_um2", "cells_um2", "taps_um2", "blocks_um2", "rows_um2", "unplaced", "tiles"):
        if name not in figures:
            raise CannotRun(f"{path}: no figure {name}")
    return figures


def die_area_goal(path):
    """The largest die area that the level's [[goal]] rows allow, in um2."""
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"limits not readable: {error}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or not isinstance(goals[0].get("max"), (int, float)):
        raise CannotRun(f"{path}: {len(goals)} die_area_um2 goals with a max, 1 expected")
    return float(goals[0]["max"])


def slvt_share(python, netlist):
    """Runs the project's cell counter and reads its SLVT line."""
    if not Path(netlist).is_file():
        raise CannotRun(f"netlist {netlist} missing")
    counter = ROOT / "flow" / "common" / "count_cells.py"
    result = subprocess.run([python, str(counter), netlist], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"count_cells.py exited with {result.returncode}: {result.stderr.strip()}")
    cells = slvt = None
    for line in result.stdout.splitlines():
        if match := CELLS_LINE.match(line):
            cells = int(match.group(1))
        if match := SLVT_LINE.match(line):
            slvt = (int(match.group(1)), float(match.group(2)))
    if cells is None or slvt is None:
        raise CannotRun("count_cells.py printed no cells or SLVT line")
    return cells, slvt[0], 100.0 * slvt[0] / cells


def judge(level, figures, netlist, python, goal):
    target = TARGETS[level]
    lines = []
    misses = 0

    def item(name, ok, text):
        nonlocal misses
        lines.append(f"{'PASS' if ok else 'MISS'}  {name:<22} {text}")
        if not ok:
            misses += 1

    # Utilization
    die = figures["die_um2"]
    core = figures["core_um2"]
    if die <= 0.0 or core <= 0.0:
        raise CannotRun(f"die {die:.0f} um2 and core {core:.0f} um2")
    used = figures["cells_um2"] + figures["taps_um2"] + figures["blocks_um2"]
    utilization = 100.0 * used / core
    largest_core = goal * core / die
    lowest = 100.0 * used / largest_core
    highest = target["utilization"] + OVER_TARGET
    item("placed", figures["unplaced"] == 0, f"{figures['unplaced']:.0f} instances unplaced")
    # At an outline exactly on the goal the two sides are equal but for rounding
    item("utilization", lowest - 1e-6 <= utilization <= highest,
         f"{utilization:.2f}% in {lowest:.2f} to {highest:.2f}% (target {target['utilization']:.0f}%): "
         f"cells {figures['cells_um2']:.0f}, taps {figures['taps_um2']:.0f}, "
         f"blocks {figures['blocks_um2']:.0f} over core {core:.0f} um2")
    lines.append(f"INFO  {'outline':<22} die {die:.0f} um2 ({100.0 * (die / goal - 1.0):+.2f}% against the "
                 f"goal of {goal:.0f} um2), lowest utilization from a core of {largest_core:.0f} um2")
    if figures["rows_um2"] > 0:
        density = 100.0 * (figures["cells_um2"] + figures["taps_um2"]) / figures["rows_um2"]
        lines.append(f"INFO  {'row_density':<22} {density:.2f}% cells and taps over "
                     f"{figures['rows_um2']:.0f} um2 of rows (core less blocks, halos and channels)")

    # Tile channels
    if "channel_max" in target:
        item("tiles", figures["tiles"] == target["tiles"], f"{figures['tiles']:.0f} tiles found")
        channels = sorted(name for name in figures if re.fullmatch(r"channel_\d+_\d+_um", name))
        if len(channels) != target["tiles"] - 1:
            raise CannotRun(f"{len(channels)} channels measured, {target['tiles'] - 1} expected")
        for name in channels:
            pair = name[len("channel_"):-len("_um")]
            width = figures[name]
            cells = figures.get(f"channel_{pair}_cells")
            if cells is None:
                raise CannotRun(f"no cell count for channel {pair}")
            item(f"channel/{pair.replace('_', '-')}", 0.0 < width <= target["channel_max"],
                 f"{width:.3f} um (at most {target['channel_max']:.0f}), {cells:.0f} cells in it")

    # Threshold flavors
    cells, slvt, share = slvt_share(python, netlist)
    item("slvt", share <= target["slvt_max"],
         f"{share:.2f}% ({slvt} of {cells} cells, at most {target['slvt_max']:.0f}%) in {netlist}")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description="Judges the layout figures of one level.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--figures", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    limits = ROOT / "signoff" / f"{args.level}.limits.toml"

    header = [f"layout figures of {args.level}", f"layout  {args.def_file}", f"netlist {args.netlist}", ""]
    try:
        lines, misses = judge(args.level, read_figures(args.figures), args.netlist, sys.executable,
                              die_area_goal(limits))
    except (CannotRun, OSError, ValueError, KeyError) as error:
        lines, misses = [f"ERROR {error}"], None

    if misses is None:
        summary = f"LAYOUT FIGURES ERROR {args.level}: the check could not run"
    elif misses:
        summary = f"LAYOUT FIGURES FAIL {args.level}: {misses} miss(es)"
    else:
        summary = f"LAYOUT FIGURES PASS {args.level}"
    text = "\n".join(header + lines + ["", summary]) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(2 if misses is None else 1 if misses else 0)


if __name__ == "__main__":
    # A fault of this script is no miss of the design
    try:
        main()
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
