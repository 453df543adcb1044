#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains of a netlist and shift results
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


# ============================================================================
# Cell views
# ============================================================================

def read_models(folder):
    """Output pins of every kit cell, and which single-input cells buffer or
    invert, from the kit's Verilog models. The LVT and SLVT cells have the
    function of their RVT twins."""
    outputs = {}
    kinds = {}
    for path in sorted(Path(folder).glob("*.v")):
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match[1], match[3]
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration[1].split(","))
            if re.search(r"^\s*buf\s*\(\s*Y\s*,\s*A\s*\)\s*;", body, re.M):
                kinds[name] = "buffer"
            elif re.search(r"^\s*not\s*\(\s*Y\s*,\s*A\s*\)\s*;", body, re.M):
                kinds[name] = "inverter"
            for flavour in ("R", "L", "SL"):
                twin = re.sub(r"_ASAP7_75t_R$", "_ASAP7_75t_" + flavour, name)
                outputs[twin] = pins
                if name in kinds:
                    kinds[twin] = kinds[name]
    return outputs, kinds


def read_lef_outputs(paths, outputs):
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


# ============================================================================
# Netlist
# ============================================================================

def plain(name):
    """An escaped identifier that needs no escape is the plain name."""
    if name.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name[1:]):
        return name[1:]
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.instances = {}
        self.aliases = {}


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ChainError(f"netlist: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(plain(self.take()))
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                for left, right in zip(target, source):
                    module.aliases[left] = right
            else:
                self.instance(module, plain(word))

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = plain(self.take())
            if width:
                module.ranges[name] = width
            bits = self.bits(module, name)
            if kind == "input":
                module.inputs.update(bits)
            elif kind == "output":
                module.outputs.update(bits)
            if self.take() == ";":
                return

    def bits(self, module, name):
        if name not in module.ranges:
            return [name]
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            value = token.split("'")[1][1:].replace("_", "")
            return ["constant"] * max(1, len(value))
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(module, name)

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = plain(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def drivers_of(module, outputs):
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        if cell not in outputs:
            raise ChainError(f"no view of cell {cell} (instance {name})")
        for pin, net in pins.items():
            if pin in outputs[cell] or pin.split("[")[0] in outputs[cell]:
                drivers[net] = (name, pin)
    return drivers


# ============================================================================
# Chains
# ============================================================================

def trace_chain(module, drivers, kinds, blocks, index):
    """Follows chain index backward from scan_out[index] to scan_in[index],
    through buffers, inverters, scan flops and the chains of hardened blocks."""
    chain = {"flops": 0, "inversions": 0, "route": [], "names": [], "problem": None}
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"loops at net {net}")
        seen.add(net)
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if net in module.inputs:
            if net != f"scan_in[{index}]":
                raise ChainError(f"starts at port {net}")
            break
        if net not in drivers:
            raise ChainError(f"net {net} has no driver")
        name, pin = drivers[net]
        cell, pins = module.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            chain["flops"] += 1
            chain["inversions"] += 1
            chain["names"].append(name)
            net = pins["SI"]
        elif kinds.get(cell) in ("buffer", "inverter"):
            chain["inversions"] += kinds[cell] == "inverter"
            net = pins["A"]
        elif cell in blocks and re.fullmatch(r"scan_out\[\d+\]", pin):
            inner = int(pin[9:-1])
            block_chain = blocks[cell]["chains"][inner]
            if block_chain["problem"]:
                raise ChainError(f"{cell} chain {inner} {block_chain['problem']}")
            chain["flops"] += block_chain["flops"]
            chain["inversions"] += block_chain["inversions"]
            chain["route"].append(f"{name.lstrip(chr(92))} chain {inner}")
            net = pins[f"scan_in[{inner}]"]
        else:
            raise ChainError(f"passes through {cell} {name} pin {pin}")
    chain["route"].reverse()
    if chain["names"]:
        chain["route"].append(f"{len(chain['names'])} own flops")
    return chain


def trace(module, outputs, kinds, blocks):
    """Every chain of a module, and what is wrong with its flops."""
    drivers = drivers_of(module, outputs)
    chains = {}
    for bit in module.outputs:
        match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
        if not match:
            continue
        index = int(match[1])
        try:
            chains[index] = trace_chain(module, drivers, kinds, blocks, index)
        except ChainError as error:
            chains[index] = {"flops": None, "inversions": 0, "route": [], "names": [],
                             "problem": str(error)}

    problems = [f"chain {index} {chain['problem']}" for index, chain in sorted(chains.items())
                if chain["problem"]]
    flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    chained = [name for chain in chains.values() for name in chain["names"]]
    if len(chained) != len(set(chained)):
        problems.append("a scan flop lies on two chains")
    missing = sorted(flops - set(chained))
    if missing and not any(chain["problem"] for chain in chains.values()):
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    return {"chains": chains, "flops": len(flops), "problems": problems}


def chain_table(args):
    outputs, kinds = read_models(args.models)
    read_lef_outputs(args.lef, outputs)

    blocks = {}
    if args.block:
        for name, block in Parser(Path(args.block).read_text()).modules().items():
            outputs[name] = block.outputs
            blocks[name] = trace(block, outputs, kinds, {})

    modules = Parser(Path(args.netlist).read_text()).modules()
    if args.top not in modules:
        raise ChainError(f"netlist {args.netlist} has no module {args.top}")
    top = modules[args.top]
    result = trace(top, outputs, kinds, blocks)
    if not result["chains"]:
        raise ChainError(f"{args.top} has no scan_out port")

    # Flops of the hardened blocks, one set for each instance
    block_flops = 0
    problems = list(result["problems"])
    for instance, (cell, _) in top.instances.items():
        if cell in blocks:
            block_flops += blocks[cell]["flops"]
            problems += [f"{instance.lstrip(chr(92))}: {problem}" for problem in blocks[cell]["problems"]]
    problems = list(dict.fromkeys(problems))

    lengths = [chain["flops"] for chain in result["chains"].values() if chain["flops"] is not None]
    longest = max(lengths, default=0)
    table = {
        "netlist": args.netlist,
        "flops": result["flops"] + block_flops,
        "own_flops": result["flops"],
        "block_flops": block_flops,
        "cycles": longest + args.margin,
        "problems": problems,
        "chains": {str(index): {"flops": chain["flops"], "inverted": chain["inversions"] % 2,
                                "route": " + ".join(chain["route"]) or "wire"}
                   for index, chain in sorted(result["chains"].items())},
    }
    Path(args.output).write_text(json.dumps(table, indent=1) + "\n")
    print(f"netlist       {args.netlist}")
    print(f"scan flops    {table['flops']} ({result['flops']} own, {block_flops} in blocks)")
    print(f"chains        {len(result['chains'])}, longest {longest}")
    print(f"shift cycles  {table['cycles']}")
    for problem in problems:
        print(f"MISS {problem}")


# ============================================================================
# Results
# ============================================================================

def compare(args):
    table = json.loads(Path(args.table).read_text())
    measured = {}
    for line in Path(args.log).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 6 and words[0] == "CHAIN" and words[2] == "LENGTH":
            measured[int(words[1])] = (int(words[3]), int(words[5]))
        elif len(words) >= 3 and words[0] == "CHAIN" and words[2] == "NONE":
            measured[int(words[1])] = None

    misses = list(table["problems"])
    total = 0
    print(f"{'chain':>5}  {'netlist':>7}  {'measured':>8}  {'polarity':<9}  {'result':<6}  route")
    for key, chain in sorted(table["chains"].items(), key=lambda item: int(item[0])):
        index = int(key)
        found = measured.get(index)
        expected = (chain["flops"], chain["inverted"])
        if found is None:
            length, polarity = "-", "-"
        else:
            length = found[0]
            total += length
            polarity = "inverted" if found[1] else "true"
        result = "ok" if found == expected else "MISS"
        if result != "ok":
            misses.append(f"chain {index}: netlist {chain['flops']}, measured {length} {polarity}")
        netlist = "-" if chain["flops"] is None else chain["flops"]
        print(f"{index:>5}  {netlist:>7}  {length:>8}  {polarity:<9}  {result:<6}  {chain['route']}")
    extra = sorted(set(measured) - {int(key) for key in table["chains"]})
    if extra:
        misses.append(f"chains measured but not in the netlist: {extra}")
    if total != table["flops"]:
        misses.append(f"measured chains hold {total} flops, the netlist has {table['flops']}")

    for miss in misses:
        print(f"MISS {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"SCAN SHIFT {verdict} {args.level}: {len(table['chains'])} chains, "
          f"{total} of {table['flops']} flops measured, {table['cycles']} shift cycles, "
          f"{len(misses)} misses")
    return not misses


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("trace")
    table.add_argument("netlist")
    table.add_argument("--top", required=True)
    table.add_argument("--models", required=True)
    table.add_argument("--lef", nargs="*", default=[])
    table.add_argument("--block", help="netlist of a hardened block inside the top")
    table.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
    table.add_argument("-o", "--output", required=True)
    result = commands.add_parser("compare")
    result.add_argument("table")
    result.add_argument("log")
    result.add_argument("--level", required=True)
    args = parser.parse_args()

    try:
        if args.command == "trace":
            chain_table(args)
        elif not compare(args):
            sys.exit(1)
    except (ChainError, OSError) as error:
        sys.exit(f"SCAN SHIFT FAIL: {error}")


if __name__ == "__main__":
    main()
