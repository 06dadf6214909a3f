#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_kit.py
# Writes a derived kit with four known faults
#------------------------------------------------------------------------------

import shutil
import sys
from decimal import Decimal
from pathlib import Path

platform, kit, bad = (Path(argument) for argument in sys.argv[1:4])
if bad.exists():
    shutil.rmtree(bad)
shutil.copytree(kit, bad)

# Banned cell kept
# The kit's INVBUF RVT TT library holds one banned cell, INVxp33, so its copy
# keeps exactly that one.
library = "lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
shutil.copyfile(platform / "lib/NLDM" / Path(library).name, bad / library)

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
print(f"bad_kit: INVxp33_ASAP7_75t_R kept in {library}")
