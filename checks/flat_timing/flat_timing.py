#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Slack of the flat cluster at the slow and fast corners
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
DIRECTIONS = ("into", "out_of")

# Drivers left without parasitics. Unused memory outputs, the ignored fill
# and address bits and tie cells leave about 400, while a SPEF that does not
# fit its netlist leaves tens of thousands.
UNANNOTATED_MAX = 1000

# The register that the port budgets count from lies this close to the mean
# arrival when both were measured on the same parasitics. A larger gap means
# that the constraints were read before the SPEFs.
REFERENCE_GAP_MAX = 2.0

# A pending row reads the key, the figure as a number in ps, then the cause
PENDING = os.environ.get("PENDING", "signoff/pending")
PENDING_KEY = "gemm_cluster.flat."
PENDING_FIGURE = re.compile(r"([-+]?\d+(?:\.(\d+))?)\s+ps\b")

CLOCK_FIGURES = ("clk_mean_arrival_ps", "reference_arrival_ps", "top_registers", "top_arrival_ps",
                 "tiles_registers", "tiles_arrival_ps", "tile_clk_pin_arrival_ps")


class CannotRun(Exception):
    pass


def read_figures(stem):
    path = Path(f"{stem}.figures.txt")
    if not path.is_file():
        raise CannotRun(f"{path} missing: the session did not finish")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise CannotRun(f"{path}: unparsed line '{line}'")
        figures[fields[0]] = fields[1]
    for name in CLOCK_FIGURES + ("reference_pin",):
        if name not in figures:
            raise CannotRun(f"{path}: no figure {name}")
    for check in CHECKS:
        for name in (f"{check}_wns_ps", f"{check}_tns_ps"):
            if name not in figures:
                raise CannotRun(f"{path}: no figure {name}")
        for direction in DIRECTIONS:
            if f"{direction}_tiles_{check}_ps" not in figures:
                raise CannotRun(f"{path}: no figure {direction}_tiles_{check}_ps")
    return figures


def number(figures, name):
    try:
        return float(figures[name])
    except (KeyError, ValueError):
        raise CannotRun(f"figure {name} is '{figures.get(name)}'")


def level_slack(path):
    """Rows of a flow slack table (corner, setup WNS and TNS, hold WNS and TNS)."""
    table = {}
    if not path or not Path(path).is_file():
        return table
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 5:
            try:
                table[fields[0]] = [float(value) for value in fields[1:]]
            except ValueError:
                raise CannotRun(f"{path}: unparsed line '{line}'")
    return table


def pending_items(path=PENDING):
    """Figures of the items of this check that the pending list names as open."""
    items = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(maxsplit=1)
        if not fields or not fields[0].startswith(PENDING_KEY):
            continue
        match = PENDING_FIGURE.match(fields[1]) if len(fields) == 2 else None
        if not match:
            raise CannotRun(f"{path}: no figure in the row '{line}'")
        items[fields[0][len(PENDING_KEY):]] = match[1], len(match[2] or "")
    return items


def clock_lines(corner, figures):
    """Where the registers of each level are clocked, and the port reference."""
    mean = number(figures, "clk_mean_arrival_ps")
    reference = number(figures, "reference_arrival_ps")
    if abs(reference - mean) > REFERENCE_GAP_MAX:
        raise CannotRun(f"the port budgets at the {corner} corner count from {figures['reference_pin']} "
                        f"at {reference:.1f} ps, {reference - mean:+.1f} ps off the mean arrival")
    pin = number(figures, "tile_clk_pin_arrival_ps")
    tiles = number(figures, "tiles_arrival_ps")
    return [
        f"INFO  {corner + '/clk_arrival':<30} mean {mean:.1f} ps over the registers of both levels, "
        "which the port budgets count from",
        f"INFO  {corner + '/clk_reference':<30} {figures['reference_pin']} at {reference:.1f} ps",
        f"INFO  {corner + '/clk_levels':<30} top {number(figures, 'top_registers'):.0f} registers at "
        f"{number(figures, 'top_arrival_ps'):.1f} ps, tiles {number(figures, 'tiles_registers'):.0f} at "
        f"{tiles:.1f} ps (clock pins {pin:.1f} ps, tile tree {tiles - pin:.1f} ps)",
    ]


def judge(stems, top_table, tile_table, mode):
    lines = []
    misses = 0
    listed = pending_items()

    # A miss that the pending list holds is printed but not counted. The
    # slack is rounded as the row gives its figure, so that a row of -3.4 ps
    # admits any slack that prints as -3.4 ps.
    def item(name, slack, text):
        nonlocal misses
        name = f"{mode}/{name}"
        if slack >= 0.0:
            lines.append(f"PASS  {name:<30} {text}")
            return
        if name in listed:
            figure, decimals = listed[name]
            if float(f"{slack:.{decimals}f}") >= float(figure):
                lines.append(f"MISS  {name:<30} {text}, within the {figure} ps listed in {PENDING}")
                return
            text += f", worse than the {figure} ps listed in {PENDING}"
        lines.append(f"MISS  {name:<30} {text}")
        misses += 1

    for corner in CORNERS:
        figures = read_figures(stems[corner])
        if figures.get("corner") != corner:
            raise CannotRun(f"{stems[corner]} holds corner {figures.get('corner')}, not {corner}")
        if number(figures, "tiles") != 8:
            raise CannotRun(f"{figures.get('tiles')} tile instances at the {corner} corner, 8 expected")
        unannotated = number(figures, "unannotated_drivers")
        if unannotated > UNANNOTATED_MAX:
            raise CannotRun(f"{unannotated:.0f} drivers without parasitics at the {corner} corner")
        lines.append(f"INFO  {corner + '/parasitics':<30} {unannotated:.0f} drivers unannotated, "
                     f"{number(figures, 'partial_drivers'):.0f} partly")
        lines += clock_lines(corner, figures)

        # Whole design
        for index, check in enumerate(CHECKS):
            wns = number(figures, f"{check}_wns_ps")
            tns = number(figures, f"{check}_tns_ps")
            text = f"WNS {wns:8.1f} ps, TNS {tns:10.1f} ps"
            top = top_table.get(corner)
            if top:
                text += f"  (top on tile views {top[2 * index]:.1f} ps"
                tile = tile_table.get(corner)
                if tile:
                    text += f", tile alone {tile[2 * index]:.1f} ps"
                text += ")"
            item(f"{check}/{corner}", wns, text)

        # Boundary of the tiles
        for direction in DIRECTIONS:
            for check in CHECKS:
                value = figures[f"{direction}_tiles_{check}_ps"]
                name = f"{check}/{corner}/{direction.replace('_', '-')}-tiles"
                if value == "none":
                    lines.append(f"INFO  {mode + '/' + name:<30} no constrained path")
                    continue
                slack = number(figures, f"{direction}_tiles_{check}_ps")
                item(name, slack, f"worst path {slack:8.1f} ps")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing of the cluster at both corners.")
    parser.add_argument("--slow", required=True, help="output stem of the slow session")
    parser.add_argument("--fast", required=True, help="output stem of the fast session")
    parser.add_argument("--top-slack", help="slow and fast slack of the top timed on the tile's views")
    parser.add_argument("--tile-slack", help="slow and fast slack of the tile alone")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True, help="mode of the constraints, which names the items")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    header = [f"flat timing of gemm_cluster with eight routed gemm_tile netlists, {args.mode} mode",
              f"constraints {args.sdc}", ""]
    try:
        lines, misses = judge({"slow": args.slow, "fast": args.fast},
                              level_slack(args.top_slack), level_slack(args.tile_slack), args.mode)
        for corner in CORNERS:
            paths = Path(f"{getattr(args, corner)}.paths.txt")
            if not paths.is_file():
                raise CannotRun(f"{paths} missing")
            lines += ["", f"Worst paths across the tile boundary, {corner} corner:", ""]
            lines += [line for line in paths.read_text().splitlines() if line.strip()]
    except (CannotRun, OSError, ValueError, KeyError) as error:
        lines, misses = [f"ERROR {error}"], None

    if misses is None:
        summary = f"FLAT TIMING ERROR {args.mode}: the check could not run"
    elif misses:
        summary = f"FLAT TIMING FAIL {args.mode}: {misses} miss(es)"
    else:
        summary = f"FLAT TIMING PASS {args.mode}"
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
