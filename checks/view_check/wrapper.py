#!/usr/bin/env python3
# ============================================================================
# wrapper.py  Netlist holding one instance of a level's view
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist whose top module gives the ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True, help="name of the wrapper module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Port declarations stand between the module header and the first wire
    declarations = []
    inside = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(args.top)}\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|assign|endmodule|\w+\s+\w+\s*\()", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
                if match:
                    declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        sys.exit(f"wrapper: no ports of {args.top} found in {args.netlist}")

    names = [name for _, _, name in declarations]
    with open(args.out, "w") as out:
        out.write(f"// Written by wrapper.py from {args.netlist}\n")
        out.write(f"module {args.wrapper} ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {args.top} u_view (\n    {connections});\n")
        out.write("endmodule\n")
    print(f"wrapper: {len(names)} ports of {args.top}")


if __name__ == "__main__":
    main()
