#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_netlist.py
# Copies a netlist with two flip-flops' D inputs swapped
#------------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy whose two named flip-flops swap their D nets.")
    parser.add_argument("netlist", help="netlist to copy")
    parser.add_argument("--out", required=True, help="copy to write")
    parser.add_argument("--swap", nargs=2, required=True, metavar="INSTANCE", help="instance names, unescaped")
    args = parser.parse_args()

    text = open(args.netlist).read()
    spans = []
    for name in args.swap:
        start = re.search(r"\\" + re.escape(name) + r" +\(", text)
        if not start:
            sys.exit(f"bad_netlist: no instance {name} in {args.netlist}")
        end = text.index(";", start.end())
        pin = re.compile(r"\.D\(([^()]*)\)").search(text, start.end(), end)
        if not pin:
            sys.exit(f"bad_netlist: {name} has no D pin")
        spans.append(pin)

    first, second = spans
    if first.group(1).strip() == second.group(1).strip():
        sys.exit("bad_netlist: the two D nets are the same")
    parts = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))])
    out = text[:parts[0][0]] + parts[0][2] + text[parts[0][1]:parts[1][0]] + parts[1][2] + text[parts[1][1]:]
    open(args.out, "w").write(out)
    print(f"bad_netlist: {args.swap[0]} and {args.swap[1]} swap D nets {first.group(1).strip()} and "
          f"{second.group(1).strip()} in {args.out}")


if __name__ == "__main__":
    main()
