#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_kit.py
# Writes a derived kit with six known faults
#------------------------------------------------------------------------------

import gzip
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

platform, kit, bad = (Path(argument) for argument in sys.argv[1:4])
if bad.exists():
    shutil.rmtree(bad)
shutil.copytree(kit, bad)


def read_liberty(path):
    return gzip.decompress(path.read_bytes()).decode("latin-1")


def write_liberty(path, text):
    path.write_bytes(gzip.compress(text.encode("latin-1"), mtime=0))


def cell_header(text, name):
    match = re.search(rf"^[ \t]*cell \({name}\) {{\n", text, re.M)
    if not match:
        sys.exit(f"bad_kit: no cell {name}")
    return match


# Banned cell without dont_use
library = bad / "lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
text = read_liberty(library)
header = cell_header(text, "INVxp33_ASAP7_75t_R")
mark = re.compile(r"[ \t]*dont_use : true ;\n").match(text, header.end())
if not mark:
    sys.exit("bad_kit: INVxp33_ASAP7_75t_R has no dont_use line to drop")
write_liberty(library, text[:mark.start()] + text[mark.end():])
print(f"bad_kit: INVxp33_ASAP7_75t_R left without dont_use in {library.name}")

# Allowed cell marked dont_use
library = bad / "lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
text = read_liberty(library)
header = cell_header(text, "INVx1_ASAP7_75t_L")
write_liberty(library, text[:header.end()] + "    dont_use : true ;\n" + text[header.end():])
print(f"bad_kit: INVx1_ASAP7_75t_L marked dont_use in {library.name}")

# Banned cell deleted from a LEF
lef = bad / "lef/asap7sc7p5t_28_SL_1x_220121a.lef"
text, count = re.subn(r"^MACRO NAND2xp33_ASAP7_75t_SL\n.*?^END NAND2xp33_ASAP7_75t_SL\n\n?", "",
                      lef.read_text(), flags=re.M | re.S)
if count != 1:
    sys.exit("bad_kit: no NAND2xp33_ASAP7_75t_SL macro to delete")
lef.write_text(text)
print(f"bad_kit: NAND2xp33_ASAP7_75t_SL deleted from {lef.name}")

# Capacitance left unscaled
kit_rules = (platform / "rcx_patterns.rules").read_text().splitlines(keepends=True)
rules = (bad / "rcx_patterns.rules").read_text().splitlines(keepends=True)
for index, (kit_line, line) in enumerate(zip(kit_rules, rules)):
    if kit_line != line:
        words = line.split()
        words[1] = kit_line.split()[1]
        rules[index] = " ".join(words) + "\n"
        print(f"bad_kit: rcx_patterns.rules line {index + 1} coupling left at {words[1]}")
        break
(bad / "rcx_patterns.rules").write_text("".join(rules))

# Resistance scaled
set_rc = (bad / "setRC.tcl").read_text().splitlines(keepends=True)
for index, line in enumerate(set_rc):
    words = line.split()
    if words[:3] == ["set_layer_rc", "-layer", "M3"]:
        position = words.index("-resistance") + 1
        words[position] = f"{float(Decimal(words[position]) * Decimal('1.1')):.6E}"
        set_rc[index] = " ".join(words) + "\n"
        print(f"bad_kit: setRC.tcl M3 resistance raised to {words[position]}")
(bad / "setRC.tcl").write_text("".join(set_rc))

# Banned cell left off the list
banned = (bad / "banned_cells.txt").read_text().split()
banned.remove("SDFHx1_ASAP7_75t_SL")
(bad / "banned_cells.txt").write_text("".join(f"{name}\n" for name in banned))
print("bad_kit: SDFHx1_ASAP7_75t_SL left off banned_cells.txt")
