#!/usr/bin/env python3
#------------------------------------------------------------------------------
# name_registers.py
# RTL names for the spare flip-flops of a change
#------------------------------------------------------------------------------
"""Copy a netlist with each spare flip-flop that a change uses renamed to its
RTL register's instance name from synthesis, so that an equivalence run pairs
the two by name. Nothing but the instance names changes."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = [line.split()[1:3] for line in open(args.edits) if line.startswith("register ")]
    if not registers:
        print("name_registers: the edits name no register", file=sys.stderr)
        return 1
    synthesized = open(args.synth).read()
    text = open(args.netlist).read()
    for spare, register in registers:
        found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*) ", synthesized)))
        if len(found) != 1:
            print(f"name_registers: {len(found)} instances of {register} in {args.synth}", file=sys.stderr)
            return 1
        text, count = re.subn(r"(?<=\s)" + re.escape(spare) + r"(?=\s+\()", lambda _: "\\" + found[0], text)
        if count != 1:
            print(f"name_registers: {count} instances {spare} in {args.netlist}", file=sys.stderr)
            return 1
        print(f"name_registers: {spare} named {found[0]}")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
