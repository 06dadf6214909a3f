#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_derived_rtl.py
# Derived design's units against the release 1.4 function
#------------------------------------------------------------------------------
"""Compare a derived design description with its base, unit by unit. A unit
in the derived design's own folder must differ from the base's unit of the
same name; every other unit must be the base's own file, byte for byte equal
to the base's unit as built. Both must hold the same units. One line is
printed per unit, and the exit status is 1 on any failure."""

import argparse
import filecmp
import json
import os
import sys


def units(path):
    try:
        files = json.load(open(path))["files"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check-derived-rtl: cannot read the files of {path}: {error}")
    by_name = {}
    for name in files:
        unit = os.path.basename(name)
        if unit in by_name:
            sys.exit(f"check-derived-rtl: {path} names {unit} twice")
        by_name[unit] = name
    return by_name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's design description")
    parser.add_argument("--derived", required=True, help="the derived design's description")
    parser.add_argument("--own", required=True, help="folder of the derived design's own units")
    parser.add_argument("--changed-base", required=True, help="folder of the base's units as built")
    args = parser.parse_args()

    base = units(args.base)
    derived = units(args.derived)
    own = os.path.normpath(args.own)
    failures = 0

    for unit in sorted(set(base) | set(derived)):
        if unit not in derived:
            print(f"check-derived-rtl: {unit} of the base is missing from {args.derived}")
            failures += 1
            continue
        if unit not in base:
            print(f"check-derived-rtl: {unit} is not a unit of the base")
            failures += 1
            continue
        path = derived[unit]
        built = os.path.join(args.changed_base, unit)
        for needed in (path, built):
            if not os.path.isfile(needed):
                print(f"check-derived-rtl: {needed} is missing")
                failures += 1
                break
        else:
            same = filecmp.cmp(path, built, shallow=False)
            if os.path.dirname(os.path.normpath(path)) == own:
                if same:
                    print(f"check-derived-rtl: {path} equals the base's unit, so it does not belong in {own}")
                    failures += 1
                else:
                    print(f"check-derived-rtl: {path} is the derivative's own")
            elif not same:
                print(f"check-derived-rtl: {path} differs from {built}")
                failures += 1
            elif path != base[unit]:
                print(f"check-derived-rtl: {path} is not the base's file {base[unit]}")
                failures += 1
            else:
                print(f"check-derived-rtl: {path} equals the base's unit")

    own_files = sorted(f for f in os.listdir(own) if f.endswith(".sv")) if os.path.isdir(own) else []
    for unit in own_files:
        if derived.get(unit) != os.path.join(args.own, unit):
            print(f"check-derived-rtl: {os.path.join(args.own, unit)} is not named by {args.derived}")
            failures += 1

    print(f"check-derived-rtl: {len(derived)} units, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
