#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  Do the ECO's cells lie in the windows the DRC deck drew?
# ============================================================================
#
# Reads the windows that a sign-off run's DRC step cut (one GDS each in its
# drc folder; a window's extent is that of the cell boundaries it holds,
# since the die outline and long straps in it span the die), and the cells of the ECO's final DEF that the start's final
# DEF lacks (new cells, fill of the ECO's own and spare cells left out).
# Prints each window that holds an ECO cell, the count of such cells in
# each, and a summary line. Run it with a Python that has the klayout
# module ($PYTHON_EXE):
#
#   $PYTHON_EXE eco/drc_windows.py build/signoff/ECO_NAME/drc \
#       build/gemm_cluster/final.def build/ECO_NAME/final.def
#
# It fails when the folder holds no window, a window has no shapes, or the
# DEFs hold no component section.

import re
import sys
from pathlib import Path

import klayout.db as kdb

BOUNDARY = 100   # the kit's cell boundary layer in the GDS

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def components(path):
    """Instance name -> (master, x, y) in DEF units; and the DEF's units."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"{path}: no units or no COMPONENTS section")
    cells = {}
    for statement in section.group(1).split(";"):
        match = COMPONENT.match(statement)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not cells:
        sys.exit(f"{path}: no components read")
    return cells, int(units.group(1))


def windows(folder):
    boxes = []
    for gds in sorted(Path(folder).glob("window*.gds"),
                      key=lambda p: int(re.sub(r"\D", "", p.stem) or 0)):
        layout = kdb.Layout()
        layout.read(str(gds))
        top = layout.top_cells()
        if len(top) != 1:
            sys.exit(f"{gds}: {len(top)} top cells")
        # The die boundary and the long straps span the die; the cells'
        # boundary layer spans only the cells that the window took.
        index = layout.find_layer(BOUNDARY, 0)
        if index is None:
            sys.exit(f"{gds}: no layer {BOUNDARY}/0")
        box = kdb.Region(top[0].begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            sys.exit(f"{gds}: no cell boundary shapes")
        boxes.append((gds.stem, box))
    if not boxes:
        sys.exit(f"{folder}: no window GDS")
    return boxes


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drc_windows.py DRC_FOLDER START_DEF ECO_DEF")
    folder, start_def, eco_def = sys.argv[1:]
    start, _ = components(start_def)
    eco, units = components(eco_def)
    added = {name: cell for name, cell in eco.items()
             if name not in start and "FILLER" not in cell[0].upper()
             and "FILLER" not in name}
    boxes = windows(folder)
    inside = {}
    for name, (master, x, y) in added.items():
        point = kdb.DPoint(x / units, y / units)
        for window, box in boxes:
            if box.contains(point):
                inside.setdefault(window, []).append(name)
    for window, box in boxes:
        if window in inside:
            print(f"{window} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
                  f"{len(inside[window])} ECO cells")
    # Windows overlap by the cells on their edges: count each cell once.
    count = len({name for names in inside.values() for name in names})
    print(f"windows drawn: {len(boxes)}; ECO cells (fill left out): {len(added)}; "
          f"in a drawn window: {count}; windows holding one: {len(inside)}")


if __name__ == "__main__":
    main()
