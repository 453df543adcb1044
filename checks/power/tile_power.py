#!/usr/bin/env python3
# ============================================================================
# tile_power.py  Peak power of each tile with its activity
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

MIN_ANNOTATED_PCT = 95.0
UNKNOWN_SHARE = 0.05
PORT_GROUPS = ("op_a", "op_b", "pp_data")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)")
ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")


class CannotRun(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Window: the bench's steady peak window, in simulator ticks of 1 ps
# ============================================================================

def window(args):
    text = Path(args.log).read_text(errors="replace")
    lines = text.splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in text:
        raise CannotRun(f"{args.log}: the bench run did not pass")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    try:
        start = round(1000 * float(figures["workload_from_ns"]))
        end = round(1000 * float(figures["workload_to_ns"]))
    except (KeyError, ValueError):
        raise CannotRun(f"{args.log}: no workload_from_ns and workload_to_ns figures")
    if end <= start:
        raise CannotRun(f"{args.log}: empty window {start} to {end} ps")
    Path(args.out).write_text(f"{start} {end}\n")
    print(f"window {start} to {end} ps")


# ============================================================================
# Split: one activity table per tile scope
# ============================================================================

def read_saif(path, scopes):
    """Net entries under each wanted scope, and the file's duration in ticks."""
    wanted = {scope: {} for scope in scopes}
    duration, stack, blocks = None, [], []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line.split(None, 1)[1]))
                blocks.append("instance")
            elif line in ("(NET", "(PORT"):
                blocks.append("list")
            elif line == ")":
                if blocks and blocks.pop() == "instance":
                    stack.pop()
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE") and line != "(TIMESCALE 1 ps)":
                raise CannotRun(f"{path}: {line}, expected 1 ps")
            else:
                match = ENTRY.match(line)
                if match and stack:
                    here = wanted.get("/".join(stack))
                    if here is not None:
                        here[unescape(match.group(1))] = tuple(int(match.group(n)) for n in range(2, 6))
    if not duration:
        raise CannotRun(f"{path}: no duration")
    for scope, nets in wanted.items():
        if not nets:
            raise CannotRun(f"{path}: nothing under {scope}")
    return wanted, duration


def split(args):
    scopes = [args.scope.format(index=index) for index in range(args.count)] if "{index}" in args.scope \
        else [args.scope]
    names = [f"{args.name}_{index}" for index in range(args.count)] if "{index}" in args.scope \
        else [args.name]
    found, duration = read_saif(args.saif, scopes)
    cycles = duration / args.period_ps
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for scope, name in zip(scopes, names):
        nets = found[scope]
        with open(out / f"{name}.activity.tsv", "w") as table:
            for net, (low, high, unknown, toggles) in sorted(nets.items()):
                # Nets are unknown until reset acts, which the tile bench's
                # whole run counts.
                if unknown > duration * UNKNOWN_SHARE:
                    raise CannotRun(f"{scope}/{net} is unknown for {unknown} of {duration} ticks")
                duty = high / (low + high) if low + high else 0.0
                table.write(f"{net}\t{toggles / cycles:.6g}\t{duty:.6g}\n")
        rates = {}
        for group in PORT_GROUPS:
            bits = [toggles for net, (_, _, _, toggles) in nets.items() if re.fullmatch(rf"{group}\[\d+\]", net)]
            if not bits:
                raise CannotRun(f"no {group} bits under {scope}")
            rates[group] = {"bits": len(bits), "toggles_per_bit_cycle": sum(bits) / len(bits) / cycles}
        summary = {"scope": scope, "saif": str(args.saif), "duration_ps": duration, "cycles": cycles,
                   "nets": len(nets), "ports": rates}
        (out / f"{name}.pins.json").write_text(json.dumps(summary, indent=1) + "\n")
        print(f"{name:<8} {scope}: {len(nets)} nets, {cycles:.1f} cycles, " + ", ".join(
            f"{group} {rates[group]['toggles_per_bit_cycle']:.3f}" for group in PORT_GROUPS))


# ============================================================================
# Table: power and activity of every tile
# ============================================================================

def load(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} missing")
    return json.loads(Path(path).read_text())


def table(args):
    rows, misses, notes = [], 0, []
    for name, run, seed in zip(args.names, args.runs, args.seeds):
        folder = Path(args.dir)
        pins = load(folder / f"{name}.pins.json")
        power = load(folder / f"{name}.power.json")
        annotation = load(folder / f"{name}.annotation.json")
        try:
            total = power["Total"]
            figures = [1e3 * float(total[key]) for key in ("internal", "switching", "leakage", "total")]
        except (KeyError, TypeError, ValueError):
            raise CannotRun(f"{folder / name}.power.json holds no total")
        annotated = 100.0 * annotation["annotated"] / annotation["pins"] if annotation["pins"] else 0.0
        if annotated < MIN_ANNOTATED_PCT or annotation["missing_nets"]:
            misses += 1
            notes.append(f"MISS  {name}: {annotated:.1f}% of {annotation['pins']} pins annotated, "
                         f"{annotation['missing_nets']} nets of the activity not in the netlist "
                         f"(at least {MIN_ANNOTATED_PCT:.0f}% and none)")
        else:
            notes.append(f"PASS  {name}: {annotated:.1f}% of {annotation['pins']} pins annotated")
        start = args.start_ps[len(rows)] / 1000.0
        end = start + pins["duration_ps"] / 1000.0
        rates = [pins["ports"][group]["toggles_per_bit_cycle"] for group in PORT_GROUPS]
        label = f"g_tile[{name.rsplit('_', 1)[1]}]" if name.startswith("tile_") else "gemm_tile"
        rows.append([label, *[f"{value:.2f}" for value in figures[:2]], f"{figures[2]:.3f}", f"{figures[3]:.2f}",
                     run.replace(":", " bench, "), str(seed), f"{start:.1f} to {end:.1f}", *[f"{rate:.3f}" for rate in rates]])

    header = ["Tile", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Run", "Seed", "Window ns",
              "op_a", "op_b", "pp_data"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    generated = [f".. Generated by checks/power/tile_power.py ({args.command}) at commit {args.commit}",
                 f"   from the tile layout {args.layout}. Do not edit.", ""]
    Path(args.table).write_text("\n".join(generated + lines) + "\n")
    return lines, notes, misses


def main():
    parser = argparse.ArgumentParser(description="Peak power of each tile with its activity.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("window", help="the bench's peak window")
    first.add_argument("--log", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("split", help="an activity table for each tile scope")
    second.add_argument("--saif", required=True)
    second.add_argument("--scope", required=True, help="scope, with {index} for each tile")
    second.add_argument("--count", type=int, default=1)
    second.add_argument("--name", required=True)
    second.add_argument("--period-ps", type=float, required=True)
    second.add_argument("--out", required=True)
    third = commands.add_parser("table", help="power and activity of every tile")
    third.add_argument("--dir", required=True)
    third.add_argument("--names", nargs="+", required=True)
    third.add_argument("--runs", nargs="+", required=True)
    third.add_argument("--seeds", nargs="+", required=True)
    third.add_argument("--start-ps", nargs="+", type=int, required=True)
    third.add_argument("--layout", required=True)
    third.add_argument("--commit", required=True)
    third.add_argument("--command", dest="command_text", required=True)
    third.add_argument("--table", required=True)
    third.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.command == "table":
        args.command = args.command_text
        try:
            lines, notes, misses = table(args)
        except (CannotRun, OSError, ValueError, KeyError) as error:
            lines, notes, misses = [], [f"ERROR {error}"], None
        summary = ("TILE POWER ERROR: the check could not run" if misses is None
                   else f"TILE POWER FAIL: {misses} miss(es)" if misses else "TILE POWER PASS")
        text = "\n".join(lines + [""] + notes + ["", summary]) + "\n"
        Path(args.report).write_text(text)
        print(text, end="")
        sys.exit(2 if misses is None else 1 if misses else 0)

    try:
        window(args) if args.command == "window" else split(args)
    except (CannotRun, OSError, ValueError) as error:
        print(f"ERROR {error}")
        sys.exit(2)


if __name__ == "__main__":
    # A fault of this script is no miss of the design
    try:
        main()
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
