#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_pin_x.py
# A layout with one pass-through pin off its slot
#------------------------------------------------------------------------------
"""Copy a DEF with the pins of the named ports moved east by one M7 track
(0.064 um). Moved on both edges, a pass-through bit keeps its order and the
same x north and south, and only its slot is wrong."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for port in sys.argv[3:]:
    pattern = re.compile(r"(-\s+" + re.escape(port) + r"\s+\+\s+NET[^;]*?\+\s+FIXED\s+\(\s*)(-?\d+)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"bad_pin_x: no fixed pin {port} in {source}")
    moved = int(match.group(2)) + round(0.064 * units)
    text = text[:match.start(2)] + str(moved) + text[match.end(2):]
    print(f"bad_pin_x: {port} moved from {match.group(2)} to {moved}")
open(target, "w").write(text)
