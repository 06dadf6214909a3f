#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_start.py
# Writes an ECO layout with changes beyond the swaps
#------------------------------------------------------------------------------
"""Copies a DEF with one placed buffer resized and another moved by one
site, two changes that the kit-update ECO may not make, and with every
banned master swapped as the ECO swaps it, so that only those two differ."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- (\S+) )(\S+)( \+ (?:SOURCE \S+ \+ )?PLACED \( )(\d+) (\d+)( \) \S+ ;)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="ban list of the derived kit")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    banned = set(open(args.banned).read().split())
    resized = moved = None
    with open(args.def_file) as source, open(args.out, "w") as out:
        for line in source:
            match = COMPONENT.match(line.rstrip("\n"))
            if match:
                head, name, master, place, x, y, tail = match.groups()
                if master in banned and master.endswith("_SL"):
                    master = master[:-2] + "L"
                elif resized is None and master == "BUFx2_ASAP7_75t_R":
                    master, resized = "BUFx4_ASAP7_75t_R", name
                elif moved is None and resized is not None and master == "BUFx2_ASAP7_75t_R":
                    x, moved = str(int(x) + 54), name
                line = f"{head}{master}{place}{x} {y}{tail}\n"
            out.write(line)
    if resized is None or moved is None:
        sys.exit("bad_start: no placed BUFx2_ASAP7_75t_R to resize and move")
    print(f"bad_start: {resized} resized to BUFx4_ASAP7_75t_R, {moved} moved by one site")


if __name__ == "__main__":
    main()
