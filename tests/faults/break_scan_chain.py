#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py  Deliberate test bug: one flop left off a chain
# ============================================================================
"""Deliberate test bug: copies a placed netlist and rewires the SI pin of
one scan flop to the SI net of its predecessor, so that the predecessor drops
out of its chain. The scan shift check must fail on the copy."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.compile(r"(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

flops = []
for match in flop.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match[3])}
    flops.append((match, pins))
driven_by = {pins["QN"]: (match, pins) for match, pins in flops}

for match, pins in flops:
    predecessor = driven_by.get(pins["SI"])
    if predecessor is None or predecessor[0][2] == match[2]:
        continue
    skipped, skipped_pins = predecessor
    body = match[0].replace(f".SI({pins['SI']})", f".SI({skipped_pins['SI']})")
    text = text[:match.start()] + body + text[match.end():]
    open(target, "w").write(text)
    print(f"{match[2]}: SI moved from {pins['SI']} to {skipped_pins['SI']}, "
          f"which leaves {skipped[2]} off its chain")
    break
else:
    sys.exit(f"no scan flop in {source} is fed by another one")
