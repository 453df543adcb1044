#!/usr/bin/env python3
# ============================================================================
# spares.py  Spare group table and reach of the groups
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# ============================================================================
# Spare groups and checked registers
# ============================================================================

# Cells of one group, by the suffix of their names, with the master prefix
# that each must keep. Sizes may change in repair, functions may not.
KINDS = {
    "tie":   "TIELO",
    "inv":   "INV",
    "buf":   "BUF",
    "nand2": "NAND2",
    "nor2":  "NOR2",
    "aoi21": "AOI21",
    "oai21": "OAI21",
    "aoi22": "AOI22",
    "oai22": "OAI22",
    "flop0": "SDFH",
    "flop1": "SDFH",
}
SPARE_CELL  = re.compile(r"^(spare_\d+)_(\w+)$")
REGISTER    = re.compile(r"^(SDFH|DFF)")
NOT_COUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Registers of the cluster that must lie near a spare group, matched from
# the start of their flattened names. Each unit takes its reset
# synchronizer and the registered reset copy beside it. The register file
# takes the APB bridge, which holds the pclk half of its crossing. The fill
# port's handshake registers are held by the buffer control, whose other
# registers are left out.
UNITS = {
    "register file": [
        r"u_registers\.",
        r"u_apb_bridge\.",
        r"u_registers_reset_sync\.",
        r"registers_rst_n_q\$",
    ],
    "sequencer": [
        r"u_sequencer\.",
        r"sequencer_rst_n_q\$",
    ],
    "fill port": [
        r"g_lane\[\d+\]\.u_fill\.",
        r"u_buffer_control\.(fill_ready_q|offer_q|port_valid_q|port_last_q|ready_reset_q)\$",
        r"fill_ready_seen_q\$",
        r"fill_stall_q\$",
        r"u_fill_reset_sync\.",
    ],
    "result port": [
        r"u_fifo\.",
        r"u_reader\.",
        r"result_stall_q\$",
        r"result_stall_relay_q\$",
        r"u_result_reset_sync\.",
        r"fifo_rst_n_q\$",
        r"reader_rst_n_q\$",
    ],
}

PLACED  = {"PLACED", "FIXED", "COVER"}
TURNED  = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CannotRun(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Database units per um and the components of a DEF. Unplaced
    components have no x and y."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} missing")
    units = None
    declared = None
    components = []
    statement, start = [], 0
    with path.open() as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CannotRun(f"{path}:{number}: unreadable line '{line.strip()}'")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise CannotRun(f"{path}:{start}: component statement without its ';'")
                break
            if not words:
                continue
            if not statement:
                start = number
            statement.extend(words)
            if statement[-1] == ";" or statement[-1].endswith(";"):
                components.append(parse_component(statement, path, start))
                statement = []
        else:
            raise CannotRun(f"{path}: no COMPONENTS section with its END")
    if units is None:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS line ahead of COMPONENTS")
    if len(components) != declared:
        raise CannotRun(f"{path}: {len(components)} components read, {declared} declared")
    return units, components


def parse_component(words, path, number):
    if words[-1] != ";":
        words = words[:-1] + [words[-1][:-1], ";"]
    if len(words) < 4 or words[0] != "-":
        raise CannotRun(f"{path}:{number}: unreadable component '{' '.join(words)}'")
    name, master = unescape(words[1]), words[2]
    x = y = orient = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise CannotRun(f"{path}:{number}: unreadable component '{' '.join(words)}'")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in PLACED:
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                raise CannotRun(f"{path}:{number}: unreadable placement of {name}")
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                raise CannotRun(f"{path}:{number}: unreadable placement of {name}") from None
            orient = place[4]
            index += 7
            continue
        index += 2
        while index < len(words) - 1 and words[index] != "+":
            index += 1
    return Component(name, master, x, y, orient)


def read_lefs(paths):
    """Width and height in um of each macro of the LEFs"""
    sizes = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CannotRun(f"{path} missing")
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                if len(words) < 4 or words[2] != "BY":
                    raise CannotRun(f"{path}: unreadable size of {macro}: '{line.strip()}'")
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif words[:1] == ["END"] and words[1:] == [macro]:
                macro = None
    return sizes


def centre(component, units, sizes):
    if component.master not in sizes:
        raise CannotRun(f"no size of {component.master} ({component.name}) in the LEFs")
    width, height = sizes[component.master]
    if component.orient in TURNED:
        width, height = height, width
    return component.x / units + width / 2.0, component.y / units + height / 2.0


# ============================================================================
# Groups
# ============================================================================

def spare_groups(components):
    """Cells of each spare group by kind, and names that look like spare
    cells but hold no known kind"""
    groups, strays = {}, []
    for component in components:
        match = SPARE_CELL.match(component.name)
        if not match:
            continue
        if match.group(2) in KINDS:
            groups.setdefault(match.group(1), {})[match.group(2)] = component
        else:
            strays.append(component.name)
    if not groups:
        raise CannotRun("no spare group found")
    return dict(sorted(groups.items())), strays


def group_faults(cells):
    faults = []
    for kind, prefix in KINDS.items():
        cell = cells.get(kind)
        if cell is None:
            faults.append(f"{kind} missing")
        elif cell.x is None:
            faults.append(f"{kind} unplaced")
        elif not cell.master.startswith(prefix):
            faults.append(f"{kind} is {cell.master}")
    return faults


# ============================================================================
# Table
# ============================================================================

def tile_row(components, units, sizes):
    tiles = [c for c in components if c.master == "gemm_tile" and c.x is not None]
    if not tiles:
        raise CannotRun("no placed gemm_tile instance")
    if "gemm_tile" not in sizes:
        raise CannotRun("no size of gemm_tile in the LEFs")
    bottom = min(tile.y / units for tile in tiles)
    top = max(tile.y / units + sizes["gemm_tile"][1] for tile in tiles)
    return bottom, top


def table(args):
    units, components = read_def(args.def_file)
    sizes = read_lefs(args.lef)
    groups, _ = spare_groups(components)
    if args.level == "gemm_cluster":
        bottom, top = tile_row(components, units, sizes)

    rows = []
    cells_total = flops_total = 0
    for name, cells in groups.items():
        placed = [cell for cell in cells.values() if cell.x is not None]
        if not placed:
            raise CannotRun(f"{name} has no placed cell")
        x = min(cell.x for cell in placed) / units
        y = min(cell.y for cell in placed) / units
        if args.level == "gemm_tile":
            band = "tile"
        elif y < bottom:
            band = "south"
        elif y >= top:
            band = "north"
        else:
            band = "tile row"
        kinds = ", ".join(kind for kind in KINDS if kind in cells)
        rows.append((name, band, f"{x:.3f}", f"{y:.3f}", str(len(cells)), kinds))
        cells_total += len(cells)
        flops_total += sum(1 for kind in cells if kind.startswith("flop"))

    counted = sum(1 for c in components if c.x is not None and not NOT_COUNTED.match(c.master))
    if counted == 0:
        raise CannotRun("no placed component besides fill, tap and decap cells")
    share = 100.0 * cells_total / counted

    heading = ("Group", "Band", "x um", "y um", "Cells", "Kinds")
    widths = [max(len(row[i]) for row in rows + [heading]) for i in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    level = "cluster" if args.level == "gemm_cluster" else "tile"
    text = [
        f".. Generated by checks/spares/spares.py (make spare-table) from the layout {args.def_file}.",
        "   Do not edit by hand.",
        "",
        f"The spare groups of the {level} are placed as follows, each at the lower left corner of its row of cells.",
        "",
        rule, line(heading), rule,
        *[line(row) for row in rows],
        rule,
        "",
        f"The {level} holds {len(rows)} spare groups with {cells_total} cells, {flops_total} of them scan flops. "
        f"They are {share:.2f}% of its {counted} placed components, not counting fill, tap and decap cells.",
    ]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"SPARE TABLE {args.level}: {len(rows)} groups, {cells_total} cells, {flops_total} flops, "
          f"{share:.2f}% of {counted} components, written to {args.out}")
    return 0


# ============================================================================
# Check
# ============================================================================

def check(args):
    units, components = read_def(args.def_file)
    sizes = read_lefs(args.lef)
    groups, strays = spare_groups(components)
    lines = []
    misses = 0

    def item(name, ok, text):
        nonlocal misses
        lines.append(f"{'PASS' if ok else 'MISS'}  {name:<16} {text}")
        if not ok:
            misses += 1

    # Complete groups
    points = []
    for name, cells in groups.items():
        faults = group_faults(cells)
        item(f"group/{name}", not faults, ", ".join(faults) if faults else f"{len(cells)} cells placed")
        for cell in cells.values():
            if cell.x is not None:
                points.append((name, *centre(cell, units, sizes)))
    for name in strays:
        lines.append(f"INFO  {'stray':<16} {name} is named as a spare cell of no known kind")
    if not points:
        raise CannotRun("no placed spare cell")

    # Registers of each unit
    # Every pattern must match, so that a renamed instance stops the check
    # rather than leaving its registers out.
    patterns = [(unit, pattern, re.compile(pattern)) for unit in UNITS for pattern in UNITS[unit]]
    registers = {unit: [] for unit in UNITS}
    matched = {pattern: 0 for _, pattern, _ in patterns}
    for component in components:
        if not REGISTER.match(component.master) or SPARE_CELL.match(component.name):
            continue
        for unit, pattern, expression in patterns:
            if expression.match(component.name):
                registers[unit].append(component)
                matched[pattern] += 1
                break
    for unit, pattern, _ in patterns:
        if not matched[pattern]:
            raise CannotRun(f"no register of the {unit} matches {pattern}")
    for unit, found in registers.items():
        unplaced = [register.name for register in found if register.x is None]
        if unplaced:
            raise CannotRun(f"{len(unplaced)} registers of the {unit} unplaced, {unplaced[0]} first")

    # Nearest spare cell of each register
    for unit, found in registers.items():
        worst = (-1.0, "", "")
        beyond = 0
        for register in found:
            x, y = centre(register, units, sizes)
            distance, group = min((math.hypot(x - px, y - py), name) for name, px, py in points)
            if distance > args.radius:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, register.name, group)
        item(unit, beyond == 0,
             f"{len(found)} registers, {beyond} beyond {args.radius:g} um, worst {worst[0]:.2f} um "
             f"from {worst[2]} at {worst[1]}")

    header = [f"spare groups of {args.level}", f"layout  {args.def_file}",
              f"radius  {args.radius:g} um from a register's centre to a spare cell's centre", ""]
    if misses:
        summary = f"SPARES FAIL {args.level}: {misses} miss(es)"
    else:
        summary = f"SPARES PASS {args.level}: {len(groups)} groups"
    return header + lines + ["", summary], misses


def main():
    parser = argparse.ArgumentParser(description="Spare group table and reach of the groups.")
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("table", "check"):
        sub = commands.add_parser(command)
        sub.add_argument("def_file", metavar="DEF")
        sub.add_argument("--level", required=True,
                         choices=["gemm_tile", "gemm_cluster"] if command == "table" else ["gemm_cluster"])
        sub.add_argument("--lef", nargs="+", action="extend", default=[])
        sub.add_argument("--out", required=True)
        if command == "check":
            sub.add_argument("--radius", type=float, required=True)
    args = parser.parse_args()

    if args.command == "table":
        try:
            return table(args)
        except (CannotRun, OSError, ValueError) as error:
            print(f"SPARE TABLE ERROR {args.level}: {error}")
            return 2

    try:
        lines, misses = check(args)
    except (CannotRun, OSError, ValueError) as error:
        lines = [f"spare groups of {args.level}", f"layout  {args.def_file}", "",
                 f"ERROR {error}", "", f"SPARES ERROR {args.level}: the check could not run"]
        misses = None
    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    return 2 if misses is None else 1 if misses else 0


if __name__ == "__main__":
    # A fault of this script is no miss of the design
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
