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

# Pins of a spare flop that belong to the scan chain and clock tree. A
# buffer carries a flop output on to the next scan input.
SCAN_PINS = {"CLK", "SE", "SI"}
BUFFER    = re.compile(r"^(BUF|HB)")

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


class Nets:
    __slots__ = ("pins", "net_of")

    def __init__(self):
        self.pins = {}
        self.net_of = {}


def read_def(path, nets=False):
    """Database units per um and the components of a DEF, and with nets
    the pins of every net. Unplaced components have no x and y."""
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
        if not nets:
            return units, components
        names = {component.name for component in components}
        return units, components, read_nets(source, path, number, names)


def read_nets(source, path, number, names):
    """Pins of the NETS section, read on from the end of COMPONENTS. A pin
    of a component that the DEF does not hold stops the reading."""
    nets = Nets()
    declared = None
    count = 0
    net = None
    in_pins = False
    for number, line in enumerate(source, number + 1):
        words = line.split()
        if declared is None:
            if words[:1] == ["NETS"]:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise CannotRun(f"{path}:{number}: unreadable line '{line.strip()}'")
                declared = int(words[1])
            continue
        if words[:2] == ["END", "NETS"]:
            if net is not None:
                raise CannotRun(f"{path}: net {net} without its ';'")
            break
        if not words:
            continue
        if net is None:
            if words[0] != "-" or len(words) < 2:
                raise CannotRun(f"{path}:{number}: unreadable net '{line.strip()}'")
            net = unescape(words[1]) if "\\" in words[1] else words[1]
            nets.pins[net] = []
            count += 1
            in_pins = True
            words = words[2:]
        if words and words[-1] != ";" and words[-1].endswith(";"):
            words = words[:-1] + [words[-1][:-1], ";"]
        if in_pins:
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    if index + 3 >= len(words):
                        raise CannotRun(f"{path}:{number}: pin of {net} split over lines")
                    instance, pin = words[index + 1], words[index + 2]
                    if "\\" in instance:
                        instance = unescape(instance)
                    if instance != "PIN" and instance not in names:
                        raise CannotRun(f"{path}:{number}: net {net} holds a pin of {instance}, "
                                        "which is no component")
                    nets.pins[net].append((instance, pin))
                    nets.net_of[(instance, pin)] = net
                    index += 3
                    while index < len(words) and words[index] != ")":
                        index += 1
                    if index == len(words):
                        raise CannotRun(f"{path}:{number}: pin of {net} split over lines")
                    index += 1
                elif word == "+" or word == ";":
                    in_pins = False
                    break
                else:
                    raise CannotRun(f"{path}:{number}: unreadable pin list of {net}")
        if words and words[-1] == ";":
            net = None
    else:
        raise CannotRun(f"{path}: no NETS section with its END")
    if count != declared:
        raise CannotRun(f"{path}: {count} nets read, {declared} declared")
    return nets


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
    """Width and height in um of each macro of the LEFs, and the direction
    of each of its signal pins"""
    sizes, pins = {}, {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CannotRun(f"{path} missing")
        macro = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro is None:
                continue
            elif words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise CannotRun(f"{path}: unreadable size of {macro}: '{line.strip()}'")
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif words[:1] == ["PIN"] and len(words) == 2 and pin is None:
                pin = words[1]
                pins[macro][pin] = None
            elif words[:1] == ["DIRECTION"] and pin is not None and len(words) >= 2:
                pins[macro][pin] = words[1].rstrip(";")
            elif words[:1] == ["USE"] and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                del pins[macro][pin]
                pin = None
            elif words[:1] == ["END"] and pin is not None and words[1:] == [pin]:
                pin = None
            elif words[:1] == ["END"] and words[1:] == [macro]:
                macro = None
    return sizes, pins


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


def signal_pins(instance, master, pins):
    directions = pins.get(master)
    if not directions:
        raise CannotRun(f"no pins of {master} ({instance}) in the LEFs")
    for pin, direction in directions.items():
        if direction not in ("INPUT", "OUTPUT", "INOUT"):
            raise CannotRun(f"no direction of pin {pin} of {master} in the LEFs")
    return directions


def scan_only(net, driver, nets, masters, pins, seen):
    """True when a net reaches scan inputs alone, through buffers that are
    no spare cells"""
    if net in seen:
        return True
    seen.add(net)
    for instance, pin in nets.pins[net]:
        if (instance, pin) == driver:
            continue
        if pin == "SI" and instance != "PIN":
            continue
        master = masters.get(instance)
        if master is None or not BUFFER.match(master) or SPARE_CELL.match(instance):
            return False
        for output, direction in signal_pins(instance, master, pins).items():
            if direction == "INPUT":
                continue
            onward = nets.net_of.get((instance, output))
            if onward is not None and not scan_only(onward, (instance, output), nets, masters, pins, seen):
                return False
    return True


def used_cells(name, cells, nets, masters, pins):
    """Kinds of a group's cells that the layout connects to logic. Inputs
    off the group's tie net, a connected output, or a flop output that
    reaches more than scan inputs make a cell used. The tie is used when
    its net leaves the group."""
    low = f"{name}_low"
    members = {cell.name for cell in cells.values()}
    used = []
    for kind, cell in cells.items():
        flop = kind.startswith("flop")
        connected = False
        for pin, direction in signal_pins(cell.name, cell.master, pins).items():
            net = nets.net_of.get((cell.name, pin))
            if direction == "INPUT":
                connected = not (flop and pin in SCAN_PINS) and net != low
            elif net is None:
                continue
            elif kind == "tie":
                connected = net != low or any(instance not in members for instance, _ in nets.pins[net])
            elif flop:
                connected = not scan_only(net, (cell.name, pin), nets, masters, pins, set())
            else:
                connected = any(other != (cell.name, pin) for other in nets.pins[net])
            if connected:
                break
        if connected:
            used.append(kind)
    return [kind for kind in KINDS if kind in used]


def group_states(groups, nets, components, pins):
    masters = {component.name: component.master for component in components}
    return {name: used_cells(name, cells, nets, masters, pins) for name, cells in groups.items()}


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
    cluster = args.level == "gemm_cluster"
    if cluster:
        units, components, nets = read_def(args.def_file, nets=True)
    else:
        units, components = read_def(args.def_file)
    sizes, pins = read_lefs(args.lef)
    groups, _ = spare_groups(components)
    if cluster:
        bottom, top = tile_row(components, units, sizes)
        states = group_states(groups, nets, components, pins)

    rows = []
    cells_total = flops_total = 0
    for name, cells in groups.items():
        placed = [cell for cell in cells.values() if cell.x is not None]
        if not placed:
            raise CannotRun(f"{name} has no placed cell")
        x = min(cell.x for cell in placed) / units
        y = min(cell.y for cell in placed) / units
        if not cluster:
            band = "tile"
        elif y < bottom:
            band = "south"
        elif y >= top:
            band = "north"
        else:
            band = "tile row"
        kinds = ", ".join(kind for kind in KINDS if kind in cells)
        row = (name, band, f"{x:.3f}", f"{y:.3f}", str(len(cells)), kinds)
        if cluster:
            row = row[:5] + ("used" if states[name] else "free",) + row[5:]
        rows.append(row)
        cells_total += len(cells)
        flops_total += sum(1 for kind in cells if kind.startswith("flop"))

    counted = sum(1 for c in components if c.x is not None and not NOT_COUNTED.match(c.master))
    if counted == 0:
        raise CannotRun("no placed component besides fill, tap and decap cells")
    share = 100.0 * cells_total / counted

    heading = ("Group", "Band", "x um", "y um", "Cells", "Kinds")
    if cluster:
        heading = heading[:5] + ("State",) + heading[5:]
    level = "cluster" if cluster else "tile"
    text = [
        f".. Generated by checks/spares/spares.py (make spare-table) from the layout {args.def_file}.",
        "   Do not edit by hand.",
        "",
        f"The spare groups of the {level} are placed as follows, each at the lower left corner of its row of cells.",
    ]
    if cluster:
        text[-1] += (" A group is used when one of its cells has an input off the group's tie net, a connected"
                     " output, or a flop output that reaches more than scan inputs, and free otherwise.")
    text += ["", *rst_table(heading, rows), ""]
    text.append(f"The {level} holds {len(rows)} spare groups with {cells_total} cells, {flops_total} of them scan flops. "
                f"They are {share:.2f}% of its {counted} placed components, not counting fill, tap and decap cells.")
    summary = ""
    if cluster:
        used = {name: kinds for name, kinds in states.items() if kinds}
        used_total = sum(len(kinds) for kinds in used.values())
        text[-1] += (f" On this layout {len(used)} groups are used, with {used_total} cells connected,"
                     f" and {len(rows) - len(used)} are free.")
        if used:
            text += ["", "The used groups connect the following cells.", "",
                     *rst_table(("Group", "Used", "Used cells"),
                                [(name, str(len(kinds)), ", ".join(kinds)) for name, kinds in used.items()])]
        summary = f", {len(used)} used with {used_total} cells, {len(rows) - len(used)} free"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"SPARE TABLE {args.level}: {len(rows)} groups, {cells_total} cells, {flops_total} flops, "
          f"{share:.2f}% of {counted} components{summary}, written to {args.out}")
    return 0


def rst_table(heading, rows):
    widths = [max(len(row[i]) for row in rows + [heading]) for i in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(heading), rule, *[line(row) for row in rows], rule]


# ============================================================================
# Check
# ============================================================================

def check(args):
    units, components, nets = read_def(args.def_file, nets=True)
    sizes, pins = read_lefs(args.lef)
    groups, strays = spare_groups(components)
    states = group_states(groups, nets, components, pins)
    lines = []
    misses = 0

    def item(name, ok, text):
        nonlocal misses
        lines.append(f"{'PASS' if ok else 'MISS'}  {name:<16} {text}")
        if not ok:
            misses += 1

    # Complete and free groups
    # A used group keeps its PASS or MISS line but gives no reach, because
    # its cells are no longer free for the next change.
    points = []
    free = 0
    for name, cells in groups.items():
        faults = group_faults(cells)
        item(f"group/{name}", not faults, ", ".join(faults) if faults else f"{len(cells)} cells placed")
        if states[name]:
            lines.append(f"INFO  {'group/' + name:<16} used: {', '.join(states[name])}")
            continue
        if faults:
            continue
        free += 1
        for cell in cells.values():
            points.append((name, *centre(cell, units, sizes)))
    for name in strays:
        lines.append(f"INFO  {'stray':<16} {name} is named as a spare cell of no known kind")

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

    # Nearest free spare cell of each register. A register that an earlier
    # ECO left without a free group may be listed (--listed): it is then
    # reported as LISTED, and a listed register that is within reach, or
    # not found, is a miss, so that the list stays exact.
    listed = set()
    if args.listed:
        listed = {line.split("#", 1)[0].strip() for line in open(args.listed)} - {""}
    stranded = 0
    seen = set()
    for unit, found in registers.items():
        worst = (-1.0, "", "")
        beyond = []
        for register in found:
            x, y = centre(register, units, sizes)
            distance, group = min(((math.hypot(x - px, y - py), name) for name, px, py in points),
                                  default=(math.inf, "no free group"))
            if distance > args.radius:
                beyond.append((register.name, distance, group))
            if distance > worst[0]:
                worst = (distance, register.name, group)
        unlisted = [entry for entry in beyond if entry[0] not in listed]
        item(unit, not unlisted,
             f"{len(found)} registers, {len(beyond)} beyond {args.radius:g} um "
             f"({len(beyond) - len(unlisted)} listed), worst {worst[0]:.2f} um from {worst[2]} at {worst[1]}")
        stranded += len(beyond)
        for name, distance, group in beyond:
            kind = "LISTED" if name in listed else "MISS  "
            lines.append(f"{kind}{unit:<16} {name} {distance:.2f} um from {group}")
            seen.add(name)
    for name in sorted(listed - seen):
        item("listed", False, f"{name} is listed but has a free group within {args.radius:g} um, or is no register")

    used = sum(1 for kinds in states.values() if kinds)
    header = [f"spare groups of {args.level}", f"layout  {args.def_file}",
              f"radius  {args.radius:g} um from a register's centre to a cell's centre of a free complete group",
              f"groups  {len(groups)}, {used} used, {free} free and complete", ""]
    if misses:
        summary = f"SPARES FAIL {args.level}: {misses} miss(es)"
        if stranded:
            summary += f", {stranded} registers without a free group within {args.radius:g} um"
    else:
        summary = f"SPARES PASS {args.level}: {len(groups)} groups, {free} free"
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
            sub.add_argument("--listed", help="registers known to lie beyond the radius of a free group")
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
