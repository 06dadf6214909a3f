#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_spares.py
# Copies a placed DEF with a spare cluster lost and an input untied
#------------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1:3]
original = open(source).read()
text = original

# Cluster 010 is taken out, cells and connections.
missing = "spare_010_"
lines = [line for line in text.split("\n") if not re.match(r"\s*-\s+%s\S*\s+\S+\s+\+" % missing, line)]
text = "\n".join(lines)
text = re.sub(r"\(\s*%s\S+\s+\S+\s*\)" % missing, "", text)

# Input A of the first NAND of cluster 020 loses its tie.
untied = r"\(\s*spare_020_nand2_0\s+A\s*\)"
text, count = re.subn(untied, "", text)

# The XOR of cluster 030 is resized.
text, resized = re.subn(r"(-\s+spare_030_xor2_0\s+)XOR2x1_ASAP7_75t_R", r"\1XOR2x2_ASAP7_75t_R", text)

if count != 1 or resized != 1 or missing not in original:
    sys.exit(f"bad_spares: {source} does not hold the spares that the case edits")
open(target, "w").write(text)
print(f"bad_spares: wrote {target}")
