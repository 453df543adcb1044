#!/usr/bin/env python3
# ============================================================================
# open_pin.py  Leaves one instance pin of a netlist open
# ============================================================================

"""Deliberate test bug for the equivalence fault run: the named pin
(INSTANCE/PIN) is disconnected in a copy of the netlist. Exits 2 when the
instance or the pin is not found exactly once."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    instance, pin = args.pin.rsplit("/", 1)
    text = open(args.netlist).read()

    header = re.compile(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s+\(", re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        print(f"open_pin.py: instance {instance} found {len(matches)} times", file=sys.stderr)
        return 2
    start = matches[0].end()
    end = text.index(");", start)
    body = text[start:end]
    connection = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
    if len(connection.findall(body)) != 1:
        print(f"open_pin.py: pin {pin} of {instance} not found once", file=sys.stderr)
        return 2
    body = connection.sub(f".{pin}()", body)
    open(args.output, "w").write(text[:start] + body + text[end:])
    print(f"open_pin.py: {args.pin} left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
