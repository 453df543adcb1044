#!/usr/bin/env python3
# ============================================================================
# glitch.py  Glitch toggles of one tile cell's logic with delays
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import breakdown  # noqa: E402
import tile_power  # noqa: E402

GROUPS = {"multipliers": "Multiplier logic", "accumulate adders": "Accumulate adder logic"}
TRACED = ("combinational", "hold_buffer", "repair_buffer")
MAX_MISMATCH_SHARE = 0.01
TOP = "glitch_top"
CELL_SCOPE = r"g_row\[\d+\]\.g_column\[\d+\]\.u_cell"


class CannotRun(Exception):
    pass


class Miss(Exception):
    pass


def read_table(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} missing")
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def escaped(name):
    return "\\" + name + " "


# ============================================================================
# Cone: the logic between one tile cell's registers
# ============================================================================

def cone(args):
    cells, ports, _, _ = breakdown.load(args.dir, args.name)
    registers = breakdown.register_units(cells)
    units, _ = breakdown.logic_units(cells, ports, registers)

    drivers = {}
    for name, cell in cells.items():
        for row in cell["pins"].values():
            if row["direction"] == "output":
                drivers[row["net"]] = name

    def back_cone(prefix):
        # Back from the D pins of the registers, through logic alone
        found, stack = set(), []
        for name in registers:
            if not name.startswith(prefix):
                continue
            if "D" not in cells[name]["pins"]:
                raise CannotRun(f"register {name} has no D pin")
            stack.append(cells[name]["pins"]["D"]["net"])
        while stack:
            source = drivers.get(stack.pop())
            if source is None or source in found or cells[source]["class"] not in TRACED:
                continue
            found.add(source)
            stack.extend(row["net"] for row in cells[source]["pins"].values() if row["direction"] == "input")
        return found

    own = [name for name in registers if name.startswith(args.cell + ".")]
    if not own:
        raise CannotRun(f"no register under {args.cell}")
    members = back_cone(args.cell + ".")

    # Buffers of the operands serve the cells of a row or column together,
    # so each cell of the cone is shared among the array cells that reach it.
    sharing = defaultdict(int)
    array_cells = sorted({match.group(0) for match in (re.match(CELL_SCOPE, name) for name in registers) if match})
    for scope in array_cells:
        for name in back_cone(scope + ".") & members:
            sharing[name] += 1

    inside = {row["net"] for name in members for row in cells[name]["pins"].values() if row["direction"] == "output"}
    sources = sorted({row["net"] for name in members for row in cells[name]["pins"].values()
                      if row["direction"] == "input"} - inside)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "cone.tsv", "w") as table:
        table.write("instance\tmaster\tgroup\tsharing\n")
        for name in sorted(members):
            table.write(f"{name}\t{cells[name]['master']}\t{units[name]}\t{sharing[name]}\n")
    with open(out / "cone.pins.tsv", "w") as table:
        table.write("instance\tpin\tdirection\tnet\n")
        for name in sorted(members):
            for pin, row in sorted(cells[name]["pins"].items()):
                table.write(f"{name}\t{pin}\t{row['direction']}\t{row['net']}\n")
    (out / "cells.txt").write_text("".join(f"{name}\n" for name in sorted(members)))
    (out / "sources.txt").write_text("".join(f"{net}\n" for net in sources))
    (out / "nets.txt").write_text("".join(f"{net}\n" for net in sorted(inside)))
    counts = defaultdict(int)
    for name in members:
        counts[units[name]] += 1
    shared = sum(1 for name in members if sharing[name] > 1)
    print(f"{args.cell}: {len(own)} registers, {len(members)} logic cells, {shared} shared with other cells ("
          + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items()))
          + f"), {len(sources)} source nets")


# ============================================================================
# Netlist: two copies of the cone, without and with delays
# ============================================================================

def netlist(args):
    out = Path(args.out)
    vectors = set()
    with open(args.netlist) as source:
        for line in source:
            match = re.match(r"\s*(?:wire|input|output)\s+\[\d+:\d+\]\s+(\w+)\s*;", line)
            if match:
                vectors.add(match.group(1))

    def reference(net):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
        if match and match.group(1) in vectors:
            return f"{TOP}.bench.dut.{net}"
        return f"{TOP}.bench.dut.{escaped(net)}"

    arcs = defaultdict(dict)
    for row in read_table(out / "cone.arcs.tsv"):
        arcs[(row["instance"], row["to"])][row["from"]] = (float(row["rise_ps"]), float(row["fall_ps"]))
    pins = defaultdict(dict)
    for row in read_table(out / "cone.pins.tsv"):
        pins[row["instance"]][row["pin"]] = row
    masters = {row["instance"]: row["master"] for row in read_table(out / "cone.tsv")}
    sources = read_table(out / "cone.sources.tsv")

    lines = ["`timescale 1ps/1ps", "", f"module {TOP};", "  gemm_tile_tb bench ();",
             "  glitch_cone #(.D(0)) plain ();", "  glitch_cone #(.D(1)) delayed ();", "endmodule", "",
             "module glitch_cone #(parameter int D = 1) ();"]
    nets = {row["net"] for row in sources} | {row["net"] for rows in pins.values() for row in rows.values()}
    lines += [f"  wire {escaped(net)};" for net in sorted(nets)]

    # Sources change at their driver's arrival after the clock edge
    lines.append("")
    for row in sources:
        rise, fall = round(float(row["rise_ps"])), round(float(row["fall_ps"]))
        lines.append(f"  assign #(D*{rise}, D*{fall}) {escaped(row['net'])}= {reference(row['net'])};")

    # Each output of a cell gets a copy of the cell. The fastest input arc
    # sets the output's inertial delay, and each slower input is delayed by
    # the difference first.
    lines.append("")
    count = 0
    for name in sorted(pins):
        inputs = {pin: row["net"] for pin, row in pins[name].items() if row["direction"] == "input"}
        for output, row in sorted(pins[name].items()):
            if row["direction"] != "output":
                continue
            delays = arcs.get((name, output))
            if not delays:
                raise CannotRun(f"{name}/{output} has no arc")
            rise = min(delay[0] for delay in delays.values())
            fall = min(delay[1] for delay in delays.values())
            count += 1
            connections = []
            for pin, net in sorted(inputs.items()):
                skew = 0
                if pin in delays:
                    skew = round((delays[pin][0] - rise + delays[pin][1] - fall) / 2)
                if skew > 0:
                    wire = f"c{count}_{pin}"
                    lines.append(f"  wire {wire};")
                    lines.append(f"  assign #(D*{skew}) {wire} = {escaped(net)};")
                    connections.append(f".{pin}({wire})")
                else:
                    connections.append(f".{pin}({escaped(net)})")
            lines.append(f"  wire c{count}_out;")
            connections.append(f".{output}(c{count}_out)")
            lines.append(f"  {masters[name]} c{count} ({', '.join(connections)});")
            lines.append(f"  assign #(D*{round(rise)}, D*{round(fall)}) {escaped(row['net'])}= c{count}_out;")
    lines += ["endmodule", ""]
    (out / "glitch_top.sv").write_text("\n".join(lines))
    print(f"{len(masters)} cells, {count} outputs, {len(sources)} sources written to {out / 'glitch_top.sv'}")


# ============================================================================
# Compare: toggles with and without delays, and their power
# ============================================================================

def compare(args):
    out = Path(args.out)
    members = {row["instance"]: row for row in read_table(out / "cone.tsv")}
    pins = read_table(out / "cone.pins.tsv")
    loads = {row["net"]: float(row["capacitance_f"]) for row in read_table(out / "cone.loads.tsv")}
    cells, _, _, _ = breakdown.load(args.dir, args.name)

    scopes = [f"{TOP}/plain", f"{TOP}/delayed", f"{TOP}/bench/dut"]
    found, duration = tile_power.read_saif(args.saif, scopes)
    plain, delayed, tile = (found[scope] for scope in scopes)
    seconds = duration * 1e-12
    cycles = duration / args.period_ps

    outputs = defaultdict(list)
    for row in pins:
        if row["direction"] == "output":
            outputs[row["instance"]].append(row["net"])
    nets = sorted({net for names in outputs.values() for net in names})
    missing = [net for net in nets if net not in plain or net not in delayed or net not in tile]
    if missing:
        raise CannotRun(f"{len(missing)} cone nets not in the activity, first {missing[0]}")

    # The copy without delays must toggle as the tile does
    mismatched = [net for net in nets if plain[net][3] != tile[net][3]]
    if len(mismatched) > MAX_MISMATCH_SHARE * len(nets):
        raise Miss(f"{len(mismatched)} of {len(nets)} nets of the copy without delays toggle otherwise than "
                   f"in the tile, first {mismatched[0]}: {plain[mismatched[0]][3]} against {tile[mismatched[0]][3]}")

    # Supply voltage squared, from the session's switching power of the
    # cells with one output net
    energy_sum, load_sum = 0.0, 0.0
    for name in members:
        if len(outputs[name]) == 1 and cells[name]["toggles"] > 0:
            energy_sum += cells[name]["switching"] * args.period_ps * 1e-12
            load_sum += 0.5 * loads[outputs[name][0]] * cells[name]["toggles"]
    if not load_sum:
        raise CannotRun("no toggling cell to take the supply voltage from")
    voltage_squared = energy_sum / load_sum

    groups = defaultdict(lambda: {"cells": 0, "nets": 0, "plain": 0, "delayed": 0, "switching": 0.0,
                                  "glitch": 0.0, "internal_glitch": 0.0})
    for name, row in members.items():
        group = groups[GROUPS.get(row["group"], "Other logic")]
        share = 1.0 / int(row["sharing"])
        group["cells"] += 1
        before = sum(plain[net][3] for net in outputs[name])
        after = sum(delayed[net][3] for net in outputs[name])
        group["nets"] += len(outputs[name])
        group["plain"] += before
        group["delayed"] += after
        group["switching"] += share * cells[name]["switching"]
        for net in outputs[name]:
            extra = delayed[net][3] - plain[net][3]
            group["glitch"] += share * extra * 0.5 * loads[net] * voltage_squared / seconds
        # Internal energy taken as proportional to output toggles
        if before:
            group["internal_glitch"] += share * cells[name]["internal"] * (after - before) / before

    header = ["Group", "Cells", "Toggles/cycle", "With delays", "Ratio", "Switching mW",
              f"Glitch switching mW x{args.cells}", f"Glitch internal mW x{args.cells}"]
    rows = []
    for label in list(GROUPS.values()) + ["Other logic"]:
        if label not in groups:
            continue
        group = groups[label]
        ratio = group["delayed"] / group["plain"] if group["plain"] else 0.0
        rows.append([label, group["cells"], f"{group['plain'] / cycles / group['nets']:.3f}",
                     f"{group['delayed'] / cycles / group['nets']:.3f}", f"{ratio:.3f}",
                     f"{1e3 * args.cells * group['switching']:.3f}", f"{1e3 * args.cells * group['glitch']:.3f}",
                     f"{1e3 * args.cells * group['internal_glitch']:.3f}"])

    lines = [f".. Generated by checks/power/glitch.py ({args.command}) at commit {args.commit}",
             f"   from the tile layout {args.layout}. Do not edit.", "",
             "Glitch estimate", "===============", "",
             f"The logic between the registers of {args.cell_name} was simulated twice beside the tile on the tile "
             "bench's workload run, without delays and with the typical corner's arc delays of the routed tile, "
             "each source changing at its driver's arrival. The following table gives the toggles per net and "
             f"clock cycle of both runs and the power of the extra toggles, scaled to {args.cells} cells. The "
             "switching column is the zero-delay figure of the same cells, scaled alike. A cell that the cones "
             "of several array cells share (operand buffers) counts with its share.", ""]
    lines += breakdown.rst_table(header, rows) + [""]
    Path(args.table).write_text("\n".join(lines))
    notes = [f"{len(nets)} nets compared, {len(mismatched)} toggle otherwise without delays than in the tile",
             f"supply taken as {voltage_squared ** 0.5:.3f} V from the session's switching power"]
    return lines[3:], notes


def main():
    parser = argparse.ArgumentParser(description="Glitch toggles of one tile cell's logic with delays.")
    commands = parser.add_subparsers(dest="step", required=True)
    first = commands.add_parser("cone", help="the cell's logic and its source nets")
    first.add_argument("--dir", required=True)
    first.add_argument("--name", required=True)
    first.add_argument("--cell", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("netlist", help="copies of the cone without and with delays")
    second.add_argument("--netlist", required=True)
    second.add_argument("--out", required=True)
    third = commands.add_parser("compare", help="toggles with and without delays")
    third.add_argument("--dir", required=True)
    third.add_argument("--name", required=True)
    third.add_argument("--out", required=True)
    third.add_argument("--saif", required=True)
    third.add_argument("--cell-name", required=True)
    third.add_argument("--cells", type=int, required=True)
    third.add_argument("--period-ps", type=float, required=True)
    third.add_argument("--layout", required=True)
    third.add_argument("--commit", required=True)
    third.add_argument("--command", required=True)
    third.add_argument("--table", required=True)
    third.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.step != "compare":
        try:
            cone(args) if args.step == "cone" else netlist(args)
        except (CannotRun, breakdown.CannotRun, breakdown.Miss, tile_power.CannotRun, OSError, ValueError, KeyError) as error:
            print(f"ERROR {type(error).__name__}: {error}")
            sys.exit(2)
        return

    try:
        lines, notes = compare(args)
        status, summary = 0, "GLITCH ESTIMATE DONE"
    except Miss as error:
        lines, notes = [], [f"MISS  {error}"]
        status, summary = 1, "GLITCH ESTIMATE FAIL"
    except (CannotRun, breakdown.CannotRun, breakdown.Miss, tile_power.CannotRun, OSError, ValueError, KeyError) as error:
        lines, notes = [], [f"ERROR {type(error).__name__}: {error}"]
        status, summary = 2, "GLITCH ESTIMATE ERROR: the estimate could not run"
    text = "\n".join(lines + notes + ["", summary]) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(status)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
