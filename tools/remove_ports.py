#!/usr/bin/env python3
# ============================================================================
# remove_ports.py  Netlist copy without named outputs or instances
# ============================================================================

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--instance", action="append", default=[])
    parser.add_argument("--keep", action="append", default=[])
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    # Each port leaves the header, and its declaration becomes a wire, so the
    # cells that drive it stay connected.
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
        names.remove(port)
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as an output")

    # Instances whose names match a pattern, and no --keep pattern, leave the
    # copy whole. An output net of theirs that other cells still read is tied
    # to 0.
    removed = 0
    outputs = set()
    if args.instance:
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
        kept = []
        position = 0
        for match in statement.finditer(body):
            name = match.group(2).lstrip("\\")
            if match.group(1) in ("wire", "input", "output", "assign"):
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.instance) \
                    and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep):
                kept.append(body[position:match.start()])
                position = match.end()
                removed += 1
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
                    if pin in ("Y", "QN", "Q", "L", "H") and net.strip():
                        outputs.add(net.strip())
        kept.append(body[position:])
        body = "".join(kept)
        for net in sorted(outputs):
            if re.search(r"\(\s*" + re.escape(net) + r"\s*\)", body):
                body = body.rstrip() + f"\n  assign {net} = 1'b0;\n"
    print(f"remove_ports: {len(args.port)} ports and {removed} instances removed")

    module = f"module {args.top}({', '.join(names)});"
    with open(args.copy, "w") as copy:
        copy.write(text[:header.start()] + module + body + text[end:])


if __name__ == "__main__":
    main()
