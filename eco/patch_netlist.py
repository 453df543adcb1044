#!/usr/bin/env python3
# ============================================================================
# patch_netlist.py  Functional patch from the resynthesized netlist
# ============================================================================

import argparse
import fnmatch
import re
import sys

from netlist import Netlist, read_lef_directions

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake|gemm_tile)")
DATA_PINS = {"D", "ENA"}
TAP_BUFFER = "BUFx2_ASAP7_75t_R"
SCAN_TWINS = {
    "DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R",
    "DFFHQNx2_ASAP7_75t_R": "SDFHx2_ASAP7_75t_R",
    "DFFHQNx3_ASAP7_75t_R": "SDFHx3_ASAP7_75t_R",
}


def register_key(instance):
    """A register's name without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Patch:
    def __init__(self, base, new, directions, changed, prefix, layout):
        self.base = base
        self.new = new
        self.directions = directions
        self.prefix = prefix
        self.layout = layout
        self.base_drivers, self.base_loads = base.connectivity(directions)
        self.new_drivers, self.new_loads = new.connectivity(directions)

        self.base_registers = {register_key(i): i for i in base.cells if SEQUENTIAL.match(base.cells[i])}
        self.new_registers = {register_key(i): i for i in new.cells if SEQUENTIAL.match(new.cells[i])}
        self.added = sorted(k for k in self.new_registers if k not in self.base_registers)
        self.changed = []
        for pattern in changed:
            matches = [k for k in self.new_registers if fnmatch.fnmatchcase(k, pattern)]
            if not matches:
                raise SystemExit(f"--changed {pattern} matches no register")
            for key in matches:
                if key not in self.base_registers:
                    raise SystemExit(f"changed register {key} is not in the base netlist")
            self.changed.extend(matches)
        self.changed = sorted(set(self.changed))
        self.targets = set(self.added) | set(self.changed)

        self.net_map = {}
        self.cells_added = {}     # instance -> master
        self.nets_added = set()
        self.connections = []     # (instance, pin, net)
        self.deferred = []        # (instance, pin, kind) for the layout
        self.boundary = {}        # base net -> why it was taken

    # ------------------------------------------------------------------------
    # Mapping of the new netlist's nets
    # ------------------------------------------------------------------------

    def base_port_net(self, port):
        """An input port's own net: the patch taps the port ahead of the
        layout's port buffers, so that it adds no load to their nets."""
        if port not in self.base.ports:
            raise SystemExit(f"port {port} is not in the base netlist")
        return self.tap(port, f"port_{port}")

    def tap(self, net, name):
        """In the layout, an input port that feeds the patch's gates drives
        them through one buffer of the patch's own, so that the port net
        gains one small input and no long wire."""
        if not self.layout:
            return net
        buffer = f"{self.prefix}buffer_{name}"
        if buffer not in self.cells_added:
            self.cells_added[buffer] = TAP_BUFFER
            self.connections.append((buffer, "A", net))
            self.connections.append((buffer, "Y", self.add_net(name)))
        return self.prefix + name

    def map_net(self, net):
        if net in self.net_map:
            return self.net_map[net]
        mapped = self._map_net(net)
        self.net_map[net] = mapped
        return mapped

    def _map_net(self, net):
        if net.startswith("1'b"):
            return net
        driver = self.new_drivers.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "PORT":
            if self.layout and net in ("clk", "scan_en"):
                return ("deferred", net)
            mapped = self.base_port_net(net)
            self.boundary[mapped] = f"port {net}"
            return mapped
        if SEQUENTIAL.match(self.new.cells[instance]):
            key = register_key(instance)
            if key in self.added:
                return self.add_net(net)
            base_instance = self.base_registers.get(key)
            if base_instance is None:
                raise SystemExit(f"register {key} is in neither netlist's base")
            mapped = self.base.pins[base_instance].get(pin)
            if mapped is None:
                raise SystemExit(f"{base_instance} has no net on {pin}")
            self.boundary[mapped] = f"{pin} of {key}"
            return mapped
        # A gate of the cone: copy it under the patch's prefix
        copy = self.prefix + instance
        mapped = self.add_net(net)
        if copy not in self.cells_added:
            self.cells_added[copy] = self.new.cells[instance]
            for gate_pin, gate_net in sorted(self.new.pins[instance].items()):
                if gate_pin == pin:
                    self.connections.append((copy, gate_pin, mapped))
                elif self.is_output(self.new.cells[instance], gate_pin):
                    self.connections.append((copy, gate_pin, self.add_net(gate_net)))
                else:
                    self.connect(copy, gate_pin, self.map_net(gate_net))
        return mapped

    def add_net(self, net):
        name = self.prefix + net
        self.nets_added.add(name)
        return name

    def is_output(self, master, pin):
        return self.directions[master].get(pin) in ("OUTPUT", "INOUT")

    def connect(self, instance, pin, mapped):
        if isinstance(mapped, tuple):
            self.deferred.append((instance, pin, mapped[1]))
        else:
            self.connections.append((instance, pin, mapped))

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def build(self):
        self.reconnected = []     # (base instance, pin, old net)
        for key in self.added:
            instance = self.new_registers[key]
            master = self.new.cells[instance]
            if self.layout and master in SCAN_TWINS:
                master = SCAN_TWINS[master]
                self.deferred.append((instance, "SE", "scan_en"))
                self.deferred.append((instance, "SI", "scan_chain"))
            elif self.layout and master.startswith("DFF"):
                raise SystemExit(f"{master} of {instance} has no scan twin")
            self.cells_added[instance] = master
            for pin, net in sorted(self.new.pins[instance].items()):
                if self.is_output(self.new.cells[instance], pin):
                    self.connections.append((instance, pin, self.map_net(net)))
                else:
                    self.connect(instance, pin, self.map_net(net))
        for key in self.changed:
            new_instance = self.new_registers[key]
            base_instance = self.base_registers[key]
            for pin, net in sorted(self.new.pins[new_instance].items()):
                if pin not in DATA_PINS:
                    continue
                mapped = self.map_net(net)
                old = self.base.pins[base_instance].get(pin)
                if mapped != old:
                    self.reconnected.append((base_instance, pin, old))
                    self.connect(base_instance, pin, mapped)

    # ------------------------------------------------------------------------
    # Edits on the base
    # ------------------------------------------------------------------------

    def apply(self, drop=None):
        """Edits the base netlist in place and returns the swept cells."""
        base = self.base
        for instance, master in self.cells_added.items():
            if instance in base.cells:
                raise SystemExit(f"{instance} is already in the base netlist")
            base.cells[instance] = master
            base.pins[instance] = {}
            base.order.append(instance)
        base.wires.update(self.nets_added)
        for instance, pin, _ in self.reconnected:
            del base.pins[instance][pin]
        for instance, pin, net in self.connections:
            if drop and f"{instance}/{pin}" == drop:
                continue
            base.pins[instance][pin] = net
        if not self.layout:
            for instance, pin, kind in self.deferred:
                base.pins[instance][pin] = kind
        self.swept = self.sweep([old for _, _, old in self.reconnected])
        if drop and not any(f"{i}/{p}" == drop for i, p, _ in self.connections):
            raise SystemExit(f"--drop {drop} is no connection of the patch")
        return self.swept

    def sweep(self, nets):
        drivers, loads = self.base.connectivity(self.directions)
        swept = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            if loads.get(net):
                continue
            driver = drivers.get(net)
            if driver is None or driver[0] == "PORT":
                continue
            instance = driver[0]
            if instance not in self.base.cells or SEQUENTIAL.match(self.base.cells[instance]):
                continue
            outputs = [n for p, n in self.base.pins[instance].items()
                       if self.is_output(self.base.cells[instance], p)]
            if any(loads.get(n) for n in outputs):
                continue
            inputs = [n for p, n in self.base.pins[instance].items()
                      if not self.is_output(self.base.cells[instance], p)]
            del self.base.cells[instance]
            del self.base.pins[instance]
            self.base.order.remove(instance)
            swept.append(instance)
            for input_net in inputs:
                loads[input_net] = [(i, p) for i, p in loads.get(input_net, []) if i != instance]
                stack.append(input_net)
        return swept

    # ------------------------------------------------------------------------
    # Layout edit script
    # ------------------------------------------------------------------------

    def write_tcl(self, path, drop=None):
        # The layout database keeps the brackets of a name that are not a
        # bus index escaped, as the base's own names have them; the patch's
        # new cells and nets are named the same way.
        created = set(self.cells_added) | set(self.nets_added)

        def braced(text):
            if "{" in text or "}" in text:
                raise SystemExit(f"name {text} cannot be braced")
            if text in created:
                text = text.replace("[", "\\[").replace("]", "\\]")
            return "{" + text + "}"

        lines = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", ""]
        lines.append("# Swept cells")
        for instance in self.swept:
            lines.append(f"eco_remove_cell {braced(instance)}")
        lines.append("")
        lines.append("# Nets")
        for net in sorted(self.nets_added):
            lines.append(f"eco_add_net {braced(net)}")
        lines.append("")
        lines.append("# Cells")
        for instance, master in sorted(self.cells_added.items()):
            lines.append(f"eco_add_cell {braced(instance)} {master}")
        lines.append("")
        lines.append("# Connections")
        for instance, pin, _ in self.reconnected:
            lines.append(f"eco_disconnect {braced(instance)} {pin}")
        for instance, pin, net in self.connections:
            if drop and f"{instance}/{pin}" == drop:
                continue
            lines.append(f"eco_connect {braced(instance)} {pin} {braced(net)}")
        lines.append("")
        lines.append("# Pins joined in the layout: clock leaves, scan enable and chains")
        for instance, pin, kind in self.deferred:
            lines.append(f"lappend eco_deferred [list {braced(instance)} {pin} {kind}]")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def report(self, path):
        with open(path, "w") as out:
            out.write(f"registers added      {len(self.added)}\n")
            out.write(f"registers changed    {len(self.changed)}\n")
            gates = [i for i in self.cells_added if i not in self.new_registers.values()]
            out.write(f"cells added          {len(self.cells_added)} ({len(gates)} gates)\n")
            out.write(f"nets added           {len(self.nets_added)}\n")
            out.write(f"pins reconnected     {len(self.reconnected)}\n")
            out.write(f"cells swept          {len(self.swept)}\n")
            out.write(f"pins joined later    {len(self.deferred)}\n\n")
            for key in self.added:
                out.write(f"added    {self.new_registers[key]}\n")
            for key in self.changed:
                out.write(f"changed  {self.base_registers[key]}\n")
            for net, why in sorted(self.boundary.items()):
                out.write(f"taken    {net:40s} {why}\n")
            for instance in self.swept:
                out.write(f"swept    {instance}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist that the patch edits")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", default="gemm_cluster")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose next state changed")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--layout", action="store_true",
                        help="the base is the layout's netlist: scan flops, clock leaves and port buffers")
    parser.add_argument("--netlist", help="patched netlist to write")
    parser.add_argument("--tcl", help="layout edit script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--drop", help="INSTANCE/PIN: leave this connection out (fault run)")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    base = Netlist.read(args.base, args.top)
    new = Netlist.read(args.new, args.top)
    patch = Patch(base, new, directions, args.changed, args.prefix, args.layout)
    patch.build()
    patch.apply(args.drop)
    patch.report(args.report)
    if args.netlist:
        base.write(args.netlist)
    if args.tcl:
        patch.write_tcl(args.tcl, args.drop)
    print(open(args.report).read().split("\n\n")[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
