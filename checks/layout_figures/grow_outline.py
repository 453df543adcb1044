#!/usr/bin/env python3
# ============================================================================
# grow_outline.py  Level DEF with its outline grown past the die area goal
# ============================================================================

import argparse
import math
import re
import sys
import tomllib

DIEAREA = re.compile(r"^DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*;")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(N|FS)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;")


def die_area_goal(path):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1:
        sys.exit(f"{path}: {len(goals)} die_area_um2 goals, expected 1")
    return float(goals[0]["max"])


def main():
    parser = argparse.ArgumentParser(description="Grows the die and rows of a DEF to a share over the goal.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--limits", required=True, help="limits file with the die area goal")
    parser.add_argument("--over", type=float, default=3.0, help="percent over the goal")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    units = die = None
    rows = []
    for index, line in enumerate(lines):
        if units is None and (match := re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)):
            units = int(match.group(1))
        elif die is None and (match := DIEAREA.match(line)):
            die = (index, int(match.group(1)), int(match.group(2)))
        elif match := ROW.match(line):
            rows.append((index, match))
    if units is None or die is None or not rows:
        sys.exit(f"{args.source}: units, die area or rows not found")

    # Die grown evenly in both directions, on whole sites and rows
    die_index, width, height = die
    site = int(rows[0][1].group(7))
    row_height = int(rows[1][1].group(4)) - int(rows[0][1].group(4))
    goal = die_area_goal(args.limits) * units * units
    scale = math.sqrt(goal * (1.0 + args.over / 100.0) / (width * height))
    new_width = math.ceil(width * scale / site) * site
    new_height = math.ceil(height * scale / row_height) * row_height
    lines[die_index] = f"DIEAREA ( 0 0 ) ( {new_width} {new_height} ) ;\n"

    # Rows that reach the east edge of the core reach the new one, and rows
    # fill the new height above the top row
    core_east = max(int(match.group(3)) + int(match.group(6)) * site for index, match in rows)
    core_west = min(int(match.group(3)) for index, match in rows)
    extra_sites = (new_width - width) // site
    for index, match in rows:
        if int(match.group(3)) + int(match.group(6)) * site == core_east:
            lines[index] = (f"ROW {match.group(1)} {match.group(2)} {match.group(3)} {match.group(4)} "
                            f"{match.group(5)} DO {int(match.group(6)) + extra_sites} BY 1 STEP {site} 0 ;\n")
    top_index, top = max(rows, key=lambda row: int(row[1].group(4)))
    orientation = top.group(5)
    added = []
    for number in range(1, (new_height - height) // row_height + 1):
        orientation = "FS" if orientation == "N" else "N"
        y = int(top.group(4)) + number * row_height
        sites = (core_east + extra_sites * site - core_west) // site
        added.append(f"ROW ROW_GROWN_{number} {top.group(2)} {core_west} {y} {orientation} "
                     f"DO {sites} BY 1 STEP {site} 0 ;\n")
    last_row = max(index for index, match in rows)
    lines[last_row + 1:last_row + 1] = added

    with open(args.target, "w") as target:
        target.writelines(lines)
    area = new_width * new_height / units / units
    print(f"die {width / units:.3f} x {height / units:.3f} um grown to {new_width / units:.3f} x "
          f"{new_height / units:.3f} um ({area:.0f} um2, {100.0 * (area * units * units / goal - 1.0):+.2f}% "
          f"against the goal), {len(added)} rows added")


if __name__ == "__main__":
    main()
