#!/usr/bin/env python3
# ============================================================================
# apply_connections.py  Spare cell connections applied to a netlist
# ============================================================================

import argparse
import sys

from netlist import Netlist


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3:
            sys.exit(f"{path}:{number}: expected instance, pin and net: {line}")
        rows.append(tuple(words))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--skip", action="append", default=[],
                        help="INSTANCE/PIN left on its start net (fault runs)")
    args = parser.parse_args()

    netlist = Netlist.read(args.netlist, args.top)
    rows = read_table(args.table)
    skipped = set(args.skip)
    known = set(netlist.wires) | set(netlist.ports)
    for pins in netlist.pins.values():
        known.update(pins.values())
    changed = 0
    for instance, pin, net in rows:
        if instance not in netlist.cells:
            sys.exit(f"apply_connections: no instance {instance}")
        if f"{instance}/{pin}" in skipped:
            skipped.discard(f"{instance}/{pin}")
            continue
        if not net.startswith("eco_") and net not in known:
            sys.exit(f"apply_connections: no net {net} in {args.netlist}")
        netlist.wires.add(net)
        netlist.pins[instance][pin] = net
        changed += 1
    if skipped:
        sys.exit(f"apply_connections: skipped pins not in the table: {sorted(skipped)}")
    netlist.write(args.output)
    print(f"apply_connections: {changed} pins connected")


if __name__ == "__main__":
    main()
