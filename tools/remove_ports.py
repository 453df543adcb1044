#!/usr/bin/env python3
# ============================================================================
# remove_ports.py  Netlist copy without the named top-level outputs
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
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

    module = f"module {args.top}({', '.join(names)});"
    with open(args.copy, "w") as copy:
        copy.write(text[:header.start()] + module + body + text[end:])


if __name__ == "__main__":
    main()
