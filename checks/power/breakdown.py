#!/usr/bin/env python3
# ============================================================================
# breakdown.py  Tile power by cell class and by unit
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# ============================================================================
# Units of the registers
# ============================================================================

# Every register must match exactly one pattern. The second name is the unit
# of the logic that feeds the register. The lane input registers are counted
# with the drain muxes that feed them.
REGISTER_UNITS = [
    (r"\.u_(high|low|sum)\.",                                         "multipliers",         "multipliers"),
    (r"\.bank_(high|low|sum)\[",                                      "bank registers",      "accumulate adders"),
    (r"^u_south\.",                                                   "operand registers",   "operand registers"),
    (r"^g_lane\[\d+\]\.u_lane\.input_(high|low|sum)\[",               "drain muxes",         "drain muxes"),
    (r"^g_lane\[\d+\]\.u_lane\.(middle|carried_high|carried_low|result|delayed_result|output_row)\[",
                                                                      "recombination lanes", "recombination lanes"),
    (r"^u_control\.|^g_lane\[\d+\]\.u_lane\.(load_enable|difference_enable|result_enable|delay_enable|output_enable|drain)\b"
     r"|\.product_first\b",                                           "control",             "control"),
    (r"^spare_\d+_",                                                  "spare cells",         "spare cells"),
]

UNIT_ORDER = ["multipliers", "accumulate adders", "bank registers", "operand registers", "drain muxes",
              "recombination lanes", "control", "spare cells", "clock tree", "port buffers"]

CLASS_ROWS = [
    ("clock_tree",    "Clock tree buffers and inverters"),
    ("clock_gate",    "Clock gates"),
    ("flop_clock",    "Flops, clock pin internal"),
    ("flop_data",     "Flops, data internal"),
    ("flop_output",   "Flops, output switching"),
    ("combinational", "Combinational logic"),
    ("port_buffer",   "Port buffers"),
    ("hold_buffer",   "Hold buffers"),
    ("repair_buffer", "Timing-repair buffers"),
]

MIN_ANNOTATED_PCT = 95.0
SUM_TOLERANCE = 1e-3
TOP_GROUPS = 20
SCAN_PINS = ("SI", "SE")


class CannotRun(Exception):
    pass


class Miss(Exception):
    pass


def read_table(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} missing")
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def register_group(name):
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])


# ============================================================================
# Inputs
# ============================================================================

def load(folder, name):
    folder = Path(folder)
    annotation_path = folder / f"{name}.annotation.json"
    power_path = folder / f"{name}.power.json"
    for path in (annotation_path, power_path):
        if not path.is_file():
            raise CannotRun(f"{path} missing")
    annotation = json.loads(annotation_path.read_text())
    power = json.loads(power_path.read_text())

    annotated = 100.0 * annotation["annotated"] / annotation["pins"] if annotation["pins"] else 0.0
    if annotated < MIN_ANNOTATED_PCT or annotation["missing_nets"]:
        raise Miss(f"{annotated:.1f}% of {annotation['pins']} pins annotated, {annotation['missing_nets']} nets "
                   f"of the activity not in the netlist (at least {MIN_ANNOTATED_PCT:.0f}% and none)")

    cells = {}
    for row in read_table(folder / f"{name}.instances.tsv"):
        cells[row["instance"]] = {
            "master": row["master"], "class": row["class"],
            "internal": float(row["internal_w"]), "switching": float(row["switching_w"]),
            "leakage": float(row["leakage_w"]), "outputs": int(row["outputs"]),
            "toggles": float(row["output_toggles"]), "pins": {},
        }
    for row in read_table(folder / f"{name}.flops.tsv"):
        cells[row["instance"]]["clock_internal"] = float(row["clock_internal_w"])
    ports = {}
    for row in read_table(folder / f"{name}.pins.tsv"):
        if row["pin"] == "port":
            ports[row["instance"]] = row
        else:
            cells[row["instance"]]["pins"][row["pin"]] = row

    total = sum(cell[key] for cell in cells.values() for key in ("internal", "switching", "leakage"))
    session = float(power["Total"]["total"])
    if abs(total - session) > SUM_TOLERANCE * session:
        raise Miss(f"the instances add up to {1e3 * total:.3f} mW, the session's total is {1e3 * session:.3f} mW")
    for instance, cell in cells.items():
        if cell["class"] == "flop" and "clock_internal" not in cell:
            raise CannotRun(f"flop {instance} has no clock pin figure")
    return cells, ports, power, annotated


# ============================================================================
# Units
# ============================================================================

def register_units(cells):
    """Register and feeding-logic unit of every flop, by REGISTER_UNITS."""
    units, unmatched, doubled = {}, [], []
    for name, cell in cells.items():
        if cell["class"] != "flop":
            continue
        found = [(own, feeding) for pattern, own, feeding in REGISTER_UNITS if re.search(pattern, name)]
        if not found:
            unmatched.append(name)
        elif len(found) > 1:
            doubled.append(name)
        else:
            units[name] = found[0]
    if unmatched or doubled:
        lines = [f"{len(unmatched)} register(s) match no unit, {len(doubled)} match several"]
        lines += [f"  no unit: {name}" for name in unmatched[:10]]
        lines += [f"  several: {name}" for name in doubled[:10]]
        raise Miss("\n".join(lines))
    return units


def logic_units(cells, ports, registers):
    """Unit of every cell that is not a flop, clock cell or port buffer.

    A cell takes the unit of the logic feeding the registers that its output
    reaches first through other such cells, by data pins; with registers of
    several units, the unit with the most of them (the first in REGISTER_UNITS
    on a tie). A cell that reaches no data pin takes control where it reaches
    a clock gate's enable or test enable, else the unit by scan pins, else,
    where it reaches only ports, the unit of the registers that drive it."""
    loads, drivers = defaultdict(list), {}
    for name, cell in cells.items():
        for pin, row in cell["pins"].items():
            if row["direction"] == "output":
                drivers[row["net"]] = name
            else:
                loads[row["net"]].append((name, pin))
    for port, row in ports.items():
        if row["direction"] == "output":
            loads[row["net"]].append((port, "port"))

    flop_names = sorted(registers)
    index = {name: position for position, name in enumerate(flop_names)}
    traced = {name for name, cell in cells.items()
              if cell["class"] in ("combinational", "hold_buffer", "repair_buffer")}

    reach = {}

    def forward(start):
        # Depth-first, without recursion, over the combinational fan-out
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in reach:
                continue
            outs = [row["net"] for row in cells[name]["pins"].values() if row["direction"] == "output"]
            sinks = [sink for net in outs for sink in loads.get(net, [])]
            if not done:
                stack.append((name, True))
                stack.extend((sink, False) for sink, _ in sinks if sink in traced and sink not in reach)
                continue
            data, scan, enable, port = 0, 0, False, False
            for sink, pin in sinks:
                if sink in traced:
                    below = reach.get(sink, (0, 0, False, False))
                    data |= below[0]
                    scan |= below[1]
                    enable |= below[2]
                    port |= below[3]
                elif sink in index:
                    if pin in SCAN_PINS:
                        scan |= 1 << index[sink]
                    else:
                        data |= 1 << index[sink]
                elif pin == "port" or cells.get(sink, {}).get("class") == "port_buffer":
                    port = True
                elif cells.get(sink, {}).get("class") == "clock_gate" and pin != "CLK":
                    enable = True
            reach[name] = (data, scan, enable, port)

    for name in traced:
        forward(name)

    masks = defaultdict(int)
    for name, (own, feeding) in registers.items():
        masks[feeding] |= 1 << index[name]
    order = list(dict.fromkeys(feeding for _, _, feeding in REGISTER_UNITS))

    def most(bits):
        counts = [(bin(bits & masks[unit]).count("1"), -order.index(unit), unit) for unit in order]
        return max(counts)[2]

    def backward(start):
        # Registers that drive a port-only cone, through the traced cells
        seen, stack, found = set(), [start], 0
        while stack:
            name = stack.pop()
            for row in cells[name]["pins"].values():
                if row["direction"] != "input":
                    continue
                source = drivers.get(row["net"])
                if source in index:
                    found |= 1 << index[source]
                elif source in traced and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return found

    own_masks = defaultdict(int)
    for name, (own, feeding) in registers.items():
        own_masks[own] |= 1 << index[name]

    units, rules = {}, defaultdict(int)
    for name in traced:
        data, scan, enable, port = reach[name]
        if data:
            units[name] = most(data)
            rules["data"] += 1
        elif enable:
            units[name] = "control"
            rules["enable"] += 1
        elif scan:
            units[name] = most(scan)
            rules["scan"] += 1
        elif port and (found := backward(name)):
            counts = [(bin(found & own_masks[unit]).count("1"), unit) for unit in own_masks]
            units[name] = max(counts)[1]
            rules["port"] += 1
        else:
            units[name] = "unreached"
            rules["unreached"] += 1
    return units, rules


# ============================================================================
# Tables
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


class Group:
    def __init__(self):
        self.cells = 0
        self.internal = self.switching = self.leakage = 0.0
        self.outputs = 0
        self.toggles = 0.0

    def add(self, internal=0.0, switching=0.0, leakage=0.0, outputs=0, toggles=0.0, cells=1):
        self.cells += cells
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.outputs += outputs
        self.toggles += toggles

    @property
    def total(self):
        return self.internal + self.switching + self.leakage

    def row(self, label, grand):
        rate = f"{self.toggles / self.outputs:.3f}" if self.outputs else "-"
        return [label, self.cells, f"{1e3 * self.internal:.3f}", f"{1e3 * self.switching:.3f}",
                f"{1e3 * self.leakage:.4f}", f"{1e3 * self.total:.3f}", f"{100 * self.total / grand:.1f}", rate]


HEADER = ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %", "Toggles/cycle"]


def pin_rate(cell, direction, clock):
    rows = [row for row in cell["pins"].values() if row["direction"] == direction
            and (row["pin"] == "CLK") == clock]
    return sum(float(row["toggles"]) for row in rows), len(rows)


def breakdown(args):
    cells, ports, power, annotated = load(args.dir, args.name)
    registers = register_units(cells)
    units, rules = logic_units(cells, ports, registers)
    grand = sum(cell["internal"] + cell["switching"] + cell["leakage"] for cell in cells.values())

    # By class, the flops split by pin
    classes = defaultdict(Group)
    for name, cell in cells.items():
        if cell["class"] != "flop":
            classes[cell["class"]].add(cell["internal"], cell["switching"], cell["leakage"],
                                       cell["outputs"], cell["toggles"])
            continue
        clock_toggles, clock_pins = pin_rate(cell, "input", True)
        data_toggles = float(cell["pins"]["D"]["toggles"]) if "D" in cell["pins"] else 0.0
        # Leakage is counted with the clock pin row
        classes["flop_clock"].add(internal=cell["clock_internal"], leakage=cell["leakage"],
                                  outputs=clock_pins, toggles=clock_toggles)
        classes["flop_data"].add(internal=cell["internal"] - cell["clock_internal"], outputs=1, toggles=data_toggles)
        classes["flop_output"].add(switching=cell["switching"], outputs=cell["outputs"], toggles=cell["toggles"])
    known = {key for key, _ in CLASS_ROWS} | {"flop"}
    strange = sorted(set(cell["class"] for cell in cells.values()) - known)
    if strange:
        raise CannotRun(f"classes without a row: {', '.join(strange)}")
    class_rows = [classes[key].row(label, grand) for key, label in CLASS_ROWS]

    # By unit
    by_unit = defaultdict(Group)
    for name, cell in cells.items():
        if cell["class"] in ("clock_tree", "clock_gate"):
            unit = "clock tree"
        elif cell["class"] == "port_buffer":
            unit = "port buffers"
        elif cell["class"] == "flop":
            unit = registers[name][0]
        else:
            unit = units[name]
        by_unit[unit].add(cell["internal"], cell["switching"], cell["leakage"], cell["outputs"], cell["toggles"])
    order = UNIT_ORDER + sorted(set(by_unit) - set(UNIT_ORDER))
    unit_rows = [by_unit[unit].row(unit[0].upper() + unit[1:], grand) for unit in order if unit in by_unit]

    total = Group()
    for group in by_unit.values():
        total.add(group.internal, group.switching, group.leakage, group.outputs, group.toggles, group.cells)
    total_row = total.row("Total", grand)

    # Registers loaded with their own value
    groups = defaultdict(lambda: {"registers": 0, "edges": 0.0, "clock": 0.0, "q": 0.0, "clock_w": 0.0, "data_w": 0.0})
    for name, cell in cells.items():
        if cell["class"] != "flop":
            continue
        entry = groups[register_group(name)]
        clock_toggles, _ = pin_rate(cell, "input", True)
        entry["registers"] += 1
        entry["clock"] += clock_toggles
        entry["edges"] += clock_toggles / 2
        entry["q"] += cell["toggles"]
        entry["clock_w"] += cell["clock_internal"]
        entry["data_w"] += cell["internal"] - cell["clock_internal"]
    waste_rows = []
    for group, entry in groups.items():
        unchanged = 1.0 - entry["q"] / entry["edges"] if entry["edges"] else 0.0
        entry["unchanged"] = max(unchanged, 0.0)
        entry["waste_w"] = entry["clock_w"] * entry["unchanged"]
    ranked = sorted(groups.items(), key=lambda item: -item[1]["waste_w"])[:TOP_GROUPS]
    for group, entry in ranked:
        count = entry["registers"]
        waste_rows.append([group, count, f"{entry['clock'] / count:.3f}", f"{entry['q'] / count:.3f}",
                           f"{100 * entry['unchanged']:.1f}", f"{1e3 * entry['clock_w']:.3f}",
                           f"{1e3 * entry['waste_w']:.3f}"])

    session = {key: 1e3 * float(power[key]["total"]) for key in ("Clock", "Sequential", "Combinational", "Total")}
    difference = 100.0 * (1e3 * grand - args.signoff_mw) / args.signoff_mw

    # Document
    lines = [f".. Generated by checks/power/breakdown.py ({args.command}) at commit {args.commit}",
             f"   from the tile layout {args.layout}. Do not edit.", ""]
    lines += ["Power by cell class", "===================", "",
              "The power of the routed tile at the typical corner, on the tile bench's workload run "
              f"({args.run}), is given by cell class in the following table. The clock pin row holds the "
              "flops' internal power with their other pins held still, and their leakage. Toggles are per "
              "clock cycle and per output net (clock pins, D pins and outputs for the flop rows).", ""]
    lines += rst_table(HEADER, class_rows + [total_row]) + [""]
    lines += ["Power by unit", "=============", "",
              "Logic is counted with the unit whose registers its output reaches first (the unit with the most "
              "of them where it reaches several). The following table gives the power of each unit.", ""]
    lines += rst_table(HEADER, unit_rows + [total_row]) + [""]
    lines += ["Against sign-off", "================", "",
              "The following table sets the total against the sign-off figure of the same layout and run.", ""]
    lines += rst_table(["Figure", "mW"], [
        ["This breakdown", f"{1e3 * grand:.3f}"],
        ["Sign-off", f"{args.signoff_mw:.3f}"],
        ["Difference", f"{1e3 * grand - args.signoff_mw:+.3f} ({difference:+.2f}%)"],
        ["Session's clock group", f"{session['Clock']:.3f}"],
        ["Session's sequential group", f"{session['Sequential']:.3f}"],
        ["Session's combinational group", f"{session['Combinational']:.3f}"],
    ]) + [""]
    lines += ["Registers loaded with an unchanged value", "========================================", "",
              "A register whose clock pin sees an edge while its output keeps its value spends its clock pin "
              "energy for nothing. The following table gives the register groups with the most clock pin power "
              "spent on such edges (clock pin power times the share of unchanged loads).", ""]
    lines += rst_table(["Register group", "Registers", "Clock pin toggles/cycle", "Q toggles/cycle",
                        "Unchanged loads %", "Clock pin mW", "Unchanged mW"], waste_rows) + [""]
    Path(args.table).write_text("\n".join(lines))

    notes = [f"annotated {annotated:.1f}% of pins",
             "logic cells assigned by " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())),
             f"total {1e3 * grand:.3f} mW against sign-off {args.signoff_mw:.3f} mW: {difference:+.2f}%"]
    return lines, notes


def main():
    parser = argparse.ArgumentParser(description="Tile power by cell class and by unit.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--signoff-mw", type=float, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, notes = breakdown(args)
        status, summary = 0, "TILE POWER BREAKDOWN PASS"
    except Miss as error:
        lines, notes = [], [f"MISS  {error}"]
        status, summary = 1, "TILE POWER BREAKDOWN FAIL"
    except (CannotRun, OSError, ValueError, KeyError) as error:
        lines, notes = [], [f"ERROR {type(error).__name__}: {error}"]
        status, summary = 2, "TILE POWER BREAKDOWN ERROR: the check could not run"
    text = "\n".join(lines[3:] + notes + ["", summary]) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(status)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
