#!/usr/bin/env python3
# ============================================================================
# remove_spares.py  A cluster layout without the spares nearest a unit
# ============================================================================

"""Writes a copy of a DEF without the spare groups around a unit: every
group with a cell within the reach of one of the unit's registers, corner
to corner. The components and their pins in the nets are removed. The
wires stay, so the copy serves a check that reads connectivity alone."""

import argparse
import math
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE_CELL = re.compile(r"^(spare_\d+)_\w+$")
SPARE_PIN = re.compile(r"\(\s+(spare_\d+)_\w+\s+\w+\s+\)")
REGISTER = re.compile(r"^(SDFH|DFF)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--unit", default="u_registers.",
                        help="start of the flattened names of the unit's registers")
    parser.add_argument("--reach", type=float, default=60.0, help="um")
    args = parser.parse_args()

    # Spare cells and the unit's registers, by their placed corners
    spares, registers = [], []
    units = None
    inside = False
    with open(args.source) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS "):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                point = (int(match.group(3)), int(match.group(4)))
                if spare := SPARE_CELL.match(name):
                    spares.append((spare.group(1), point))
                elif name.startswith(args.unit) and REGISTER.match(match.group(2)):
                    registers.append(point)
    if units is None or not spares or not registers:
        sys.exit(f"units {units}, {len(spares)} spare cells and {len(registers)} registers of {args.unit} found in {args.source}")

    reach = args.reach * units
    removed = set()
    for group, (spare_x, spare_y) in spares:
        if group not in removed and any(math.hypot(spare_x - x, spare_y - y) <= reach for x, y in registers):
            removed.add(group)
    cells = sum(1 for group, _ in spares if group in removed)

    # Copy without the removed groups' cells and pins
    section = None
    pins = 0
    with open(args.source) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "components"
                count = int(line.split()[1])
                line = f"COMPONENTS {count - cells} ;\n"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("- spare_"):
                spare = SPARE_CELL.match(line.split()[1])
                if spare and spare.group(1) in removed:
                    continue
            elif section == "nets" and "( spare_" in line:
                kept = SPARE_PIN.sub(lambda pin: "" if pin.group(1) in removed else pin.group(0), line)
                pins += len(SPARE_PIN.findall(line)) - len(SPARE_PIN.findall(kept))
                if not kept.strip():
                    continue
                line = kept
            out.write(line)
    print(f"{len(removed)} spare groups ({cells} cells, {pins} pins in nets) within {args.reach:g} um of "
          f"{len(registers)} registers of {args.unit} removed: {' '.join(sorted(removed))}")


if __name__ == "__main__":
    main()
