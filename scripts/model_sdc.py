#!/usr/bin/env python3
#------------------------------------------------------------------------------
# model_sdc.py
# A mode's SDC for the timing model
#------------------------------------------------------------------------------
"""Write a mode's SDC for the hand-off model session.

The port drivers are left out, since the top applies its own, and every
port-delay reference that the SDC picks at the mean clock arrival is replaced
by the register that a session of the whole SDC picked on the layout. A
clock without exactly one picked register stops the script.
"""

import argparse
import re
import sys

ARRIVAL = re.compile(r"^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$")
PICKED = re.compile(r"-clock \[get_clocks \{([^}]*)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]")


def picked_pins(path):
    pins = {}
    for line in open(path):
        match = PICKED.search(line)
        if match:
            pins.setdefault(match.group(1), set()).add(match.group(2))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="the mode's SDC")
    parser.add_argument("--picked", required=True, help="the SDC as a session of it wrote it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = picked_pins(args.picked)
    lines, replaced = [], []
    for line in open(args.sdc):
        if "set_driving_cell" in line:
            continue
        match = ARRIVAL.match(line)
        if match:
            clock = match.group(2)
            found = sorted(pins.get(clock, ()))
            if len(found) != 1:
                sys.exit(f"model_sdc: {args.picked} names {len(found)} reference registers for {clock}, "
                         f"not one: {', '.join(found) or 'none'}")
            line = f"{match.group(1)}[list -clock {clock} -reference_pin [get_pins {{{found[0]}}}]]\n"
            replaced.append(f"{clock} {found[0]}")
        lines.append(line)
    if not replaced:
        sys.exit(f"model_sdc: {args.sdc} picks no port-delay reference at the mean arrival")
    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/model_sdc.py from {args.sdc}, references from {args.picked}\n")
        handle.writelines(lines)
    for entry in replaced:
        print(f"model_sdc: {entry}")


if __name__ == "__main__":
    main()
