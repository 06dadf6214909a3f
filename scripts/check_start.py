#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_start.py
# ECO start layout against the signed-off DEF
#------------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (\+ .*)$")
CELL_NAME = re.compile(r"^(.*)x([0-9p]+)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print("check_start: " + message)
    sys.exit(2)


def swap_allowed(old, new, banned):
    if old not in banned or new in banned:
        return False
    old_match = CELL_NAME.match(old)
    new_match = CELL_NAME.match(new)
    if not old_match or not new_match or old_match.group(1) != new_match.group(1):
        return False
    if old_match.group(2) == "p33":
        return old_match.group(3) == new_match.group(3)
    return old_match.group(2) == new_match.group(2) and new_match.group(3) in ("L", "R")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("signed_off")
    parser.add_argument("start")
    args = parser.parse_args()

    try:
        banned = set(open(args.banned).read().split())
        signed_off = open(args.signed_off)
        start = open(args.start)
    except OSError as error:
        fail(str(error))
    if not banned:
        fail("the ban list is empty")

    lines = 0
    swaps = 0
    faults = []
    while True:
        old = signed_off.readline()
        new = start.readline()
        if not old and not new:
            break
        if not old or not new:
            faults.append("the files differ in length after line %d" % lines)
            break
        lines += 1
        if old == new:
            continue
        old_match = COMPONENT.match(old)
        new_match = COMPONENT.match(new)
        if (old_match and new_match and old_match.group(1) == new_match.group(1)
                and old_match.group(3) == new_match.group(3)
                and swap_allowed(old_match.group(2), new_match.group(2), banned)):
            swaps += 1
            continue
        faults.append("line %d: %s -> %s" % (lines, old.strip()[:120], new.strip()[:120]))

    status = "FAIL" if faults else "PASS"
    print("%-16s %d lines, %d swapped masters, %d other differences  %s" % ("start_layout", lines, swaps, len(faults), status))
    for fault in faults[:20]:
        print("  " + fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
