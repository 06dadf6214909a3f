#!/usr/bin/env python3
#------------------------------------------------------------------------------
# swap_netlist.py
# Banned cells of a netlist swapped by the ECO's rule
#------------------------------------------------------------------------------

import argparse
import re
import sys

CELL_NAME = re.compile(r"^(.*)x([0-9p]+)_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^MACRO\s+(\S+)", re.MULTILINE)
INSTANCE = re.compile(r"^(\s*)(\S+)(\s+\S+\s*\()", re.MULTILINE)


def drive_value(drive):
    return float("0." + drive[1:]) if drive.startswith("p") else float(drive.replace("p", "."))


# A flip-flop keeps its drive and takes LVT, else RVT. An xp33 cell keeps its
# function and Vt and takes the allowed drive nearest to its own.
def replacement(name, allowed):
    match = CELL_NAME.match(name)
    if not match:
        sys.exit("swap_netlist: no drive in the name %s" % name)
    family, drive, vt = match.groups()
    if drive != "p33":
        for new_vt in ("L", "R"):
            candidate = "%sx%s_ASAP7_75t_%s" % (family, drive, new_vt)
            if candidate in allowed:
                return candidate
        sys.exit("swap_netlist: no LVT or RVT flip-flop for %s" % name)
    best = None
    for candidate in sorted(allowed):
        other = CELL_NAME.match(candidate)
        if not other or other.group(1) != family or other.group(3) != vt:
            continue
        distance = abs(drive_value(other.group(2)) - drive_value(drive))
        if best is None or distance < best[0]:
            best = (distance, candidate)
    if best is None:
        sys.exit("swap_netlist: no allowed drive for %s" % name)
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("--lef", action="append", required=True, help="derived cell LEF")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    banned = set(open(args.banned).read().split())
    allowed = set()
    for lef in args.lef:
        allowed.update(MACRO.findall(open(lef).read()))
    if not banned or not allowed or banned & allowed:
        sys.exit("swap_netlist: the ban list and the derived LEFs do not agree")

    counts = {}

    def swap(match):
        master = match.group(2)
        if master not in banned:
            return match.group(0)
        new = replacement(master, allowed)
        counts[(master, new)] = counts.get((master, new), 0) + 1
        return match.group(1) + new + match.group(3)

    text = open(args.netlist).read()
    swapped = INSTANCE.sub(swap, text)
    with open(args.out, "w") as out:
        out.write(swapped)
    for (old, new), number in sorted(counts.items()):
        print("swap_netlist: %5d %s -> %s" % (number, old, new))
    print("swap_netlist: %d instances swapped" % sum(counts.values()))


if __name__ == "__main__":
    main()
