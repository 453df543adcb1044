# ============================================================================
# netlist.py  Flat gate-level netlist: reading, editing and writing
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")

# Pins that a cell drives, for the kit's cells and the macros, from their
# LEF abstracts
OUTPUT_DIRECTIONS = ("OUTPUT", "INOUT")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}      # bit name -> input or output
        self.port_order = []
        self.widths = {}     # bus name -> (msb, lsb)
        self.wires = set()
        self.cells = {}      # instance -> master
        self.pins = {}       # instance -> {pin bit: net}
        self.order = []

    # ------------------------------------------------------------------------
    # Reading
    # ------------------------------------------------------------------------

    @classmethod
    def read(cls, path, top):
        netlist = cls()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise ValueError(f"{path}: no module {top}")
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        netlist.top = top
        header_end = body.index(";")
        netlist.port_order = [unescape(t) for t in TOKEN.findall(body[:header_end])
                              if t not in "(),"]
        for statement in body[header_end + 1:].split(";"):
            tokens = TOKEN.findall(statement)
            if tokens:
                netlist._statement(tokens, path)
        return netlist

    def _statement(self, tokens, path):
        kind = tokens[0]
        if kind in ("input", "output", "wire", "inout"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [unescape(t) for t in rest if t != ","]:
                bits = self._bits_of(name, width)
                if width:
                    self.widths[name] = width
                if kind == "wire":
                    self.wires.update(bits)
                else:
                    for bit in bits:
                        self.ports[bit] = kind
            return
        if kind == "assign":
            raise ValueError(f"{path}: assign statements are not handled: {' '.join(tokens)}")
        master = kind
        instance = unescape(tokens[1])
        connections = {}
        position = 2
        if tokens[position] != "(":
            raise ValueError(f"{path}: cannot read instance {instance}")
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                expression = []
                position += 2
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            position += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    position += 1
                bits = self._expression_bits(expression)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            position += 1
        self.cells[instance] = master
        self.pins[instance] = {pin: net for pin, net in connections.items() if net is not None}
        self.order.append(instance)

    def _bits_of(self, name, width):
        if not width:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _expression_bits(self, expression):
        if not expression:
            return [None]
        if expression[0] == "{":
            bits = []
            for part in self._split_concatenation(expression[1:-1]):
                bits.extend(self._expression_bits(part))
            return bits
        token = expression[0]
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        name = unescape(token)
        if len(expression) >= 4 and expression[1] == "[":
            if expression[3] == ":":
                return self._bits_of(name, (int(expression[2]), int(expression[4])))
            return [f"{name}[{expression[2]}]"]
        if name in self.widths:
            return self._bits_of(name, self.widths[name])
        return [name]

    @staticmethod
    def _split_concatenation(tokens):
        parts = [[]]
        depth = 0
        for token in tokens:
            if token == "," and depth == 0:
                parts.append([])
                continue
            if token in "{[":
                depth += 1
            elif token in "}]":
                depth -= 1
            parts[-1].append(token)
        return [part for part in parts if part]

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def connectivity(self, directions):
        """Driver and loads of every net."""
        drivers = {}
        loads = {}
        for bit, kind in self.ports.items():
            if kind == "input":
                drivers[bit] = ("PORT", bit)
            else:
                loads.setdefault(bit, []).append(("PORT", bit))
        for instance, pins in self.pins.items():
            master = directions.get(self.cells[instance])
            if master is None:
                raise ValueError(f"no abstract for {self.cells[instance]} ({instance})")
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                direction = master.get(pin, master.get(base_pin))
                if direction is None:
                    raise ValueError(f"{self.cells[instance]} has no pin {pin}")
                if direction in OUTPUT_DIRECTIONS:
                    if net in drivers and drivers[net] != (instance, pin):
                        raise ValueError(f"net {net} has two drivers")
                    drivers[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
        return drivers, loads

    # ------------------------------------------------------------------------
    # Writing
    # ------------------------------------------------------------------------

    def write(self, path):
        lines = [f"module {self.top} ("]
        lines.append(",\n".join(f"    {escape(name)}" for name in self.port_order) + ");")
        for name in self.port_order:
            kind = self._port_kind(name)
            width = self.widths.get(name)
            declared = f" [{width[0]}:{width[1]}]" if width else ""
            lines.append(f"  {kind}{declared} {escape(name)};")
        declared = set()
        for net in sorted(self.wires | {n for pins in self.pins.values() for n in pins.values()}):
            if net in self.ports or net.startswith("1'b"):
                continue
            base = net.split("[")[0] if net.endswith("]") and "[" in net and net.split("[")[0] in self.widths else None
            if base:
                if base not in declared and base not in self.ports and base not in self.port_order:
                    msb, lsb = self.widths[base]
                    lines.append(f"  wire [{msb}:{lsb}] {escape(base)};")
                    declared.add(base)
                continue
            lines.append(f"  wire {escape(net)};")
        for instance in self.order:
            connections = ",\n".join(f"    .{pin}({reference})"
                                     for pin, reference in self._connections(instance))
            lines.append(f"  {self.cells[instance]} {escape(instance)} (\n{connections}\n  );")
        lines.append("endmodule")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def _connections(self, instance):
        scalars = []
        buses = {}
        for pin, net in self.pins[instance].items():
            if pin.endswith("]") and "[" in pin:
                base, index = pin[:-1].split("[", 1)
                buses.setdefault(base, {})[int(index)] = net
            else:
                scalars.append((pin, net_reference(net, self)))
        for base, bits in buses.items():
            width = max(bits) + 1
            if sorted(bits) != list(range(width)):
                raise ValueError(f"{instance}: bus pin {base} is not connected on every bit")
            parts = [net_reference(bits[index], self) for index in range(width - 1, -1, -1)]
            scalars.append((base, "{ " + ", ".join(parts) + " }"))
        return sorted(scalars)

    def _port_kind(self, name):
        if name in self.ports:
            return self.ports[name]
        msb, lsb = self.widths[name]
        return self.ports[f"{name}[{msb}]"]


def net_reference(net, netlist):
    if net.startswith("1'b"):
        return net
    if net.endswith("]") and "[" in net:
        base, index = net[:-1].split("[", 1)
        if base in netlist.widths:
            return f"{escape(base).rstrip()}[{index}]"
    return escape(net)
