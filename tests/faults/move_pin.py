#!/usr/bin/env python3
# ============================================================================
# move_pin.py  Deliberate test bug: move a port pin to the south edge
# ============================================================================
"""Deliberate test bug: rewrites a placed DEF so that one north-edge port
(pp_data[0] by default) sits on the south edge, for the floorplan check."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "pp_data[0]"
text = open(source).read()
escaped = re.escape(port)
pattern = re.compile(r"(- " + escaped + r" .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)", re.S)
moved, count = pattern.subn(lambda m: f"{m[1]}{m[2]} 0{m[4]}N", text, count=1)
if count != 1:
    sys.exit(f"port {port} not found in {source}")
open(target, "w").write(moved)
