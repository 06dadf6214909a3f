#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_banned.py
# Instances of banned cells in a netlist
#------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

VERILOG_TOKEN = re.compile(r"""
    //[^\n]* | /\*.*?\*/
  | \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+
  | "[^"\n]*"
  | \S
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "assign", "supply0", "supply1",
                "parameter", "localparam", "defparam"}
IDENTIFIER = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*|\\\S+)$")


class ReadError(Exception):
    pass


def read_instances(path):
    """Instance masters of every module, as a Counter and a module list."""
    try:
        with open(path, encoding="latin-1") as netlist:
            text = netlist.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")

    masters = Counter()
    modules = []
    statement = []
    start = 0
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("//", "/*")):
            continue
        if not statement:
            start = match.start()
            if token == "endmodule":
                if not modules or modules[-1][1]:
                    raise ReadError(f"{path}: endmodule without module")
                modules[-1][1] = True
                continue
        statement.append(token)
        if token != ";" or unbalanced(statement):
            continue

        first = statement[0]
        if first == "module":
            if modules and not modules[-1][1]:
                raise ReadError(f"{path}: module {statement[1]} inside another module")
            modules.append([statement[1], False])
        elif first in DECLARATIONS:
            pass
        elif is_instance(statement) and modules and not modules[-1][1]:
            masters[first] += 1
        else:
            line = text.count("\n", 0, start) + 1
            raise ReadError(f"{path}:{line}: statement not understood: {' '.join(statement[:6])}")
        statement = []
    if statement or not modules or not all(closed for _, closed in modules):
        raise ReadError(f"{path}: netlist ends inside a statement or module")
    return masters, [name for name, _ in modules]


def unbalanced(tokens):
    return tokens.count("(") != tokens.count(")")


def is_instance(tokens):
    """MASTER [#(...)] NAME [range] ( ... ) ;"""
    if not IDENTIFIER.match(tokens[0]) or tokens[0].startswith("\\"):
        return False
    try:
        position = 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
                if depth == 0:
                    break
        if not IDENTIFIER.match(tokens[position]):
            return False
        position += 1
        if tokens[position] == "[":
            position = tokens.index("]", position) + 1
        return tokens[position] == "(" and tokens[-2] == ")" and tokens[-1] == ";"
    except (IndexError, ValueError):
        return False


def read_banned(path):
    try:
        with open(path) as listing:
            names = listing.read().split()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise ReadError(f"{path}: empty ban list")
    return set(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        masters, _ = read_instances(args.netlist)
    except ReadError as error:
        print(f"check_banned: {error}")
        print(f"{'banned_instances':<20} {'not counted':<28} FAIL")
        return 2

    found = {master: count for master, count in masters.items() if master in banned}
    for master in sorted(found, key=lambda name: (-found[name], name)):
        print(f"{'':<20} {master:<28} {found[master]:>7}")
    total = sum(found.values())
    figure = f"{total} of {sum(masters.values())} instances"
    print(f"{'banned_instances':<20} {figure:<28} {'FAIL' if total else 'PASS'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
