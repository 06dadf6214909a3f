#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_macros.py
# SRAM macro placement against the start database
#------------------------------------------------------------------------------

import argparse
import sys

MACRO_MASTERS = ("fakeram_256x128", "fakeregfile_128x64")
MACRO_COUNT = 14
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ReadError(Exception):
    pass


def read_macros(path):
    """Macro placements from the COMPONENTS section, read line by line."""
    units = None
    macros = {}
    section = False
    statement = []
    try:
        with open(path, encoding="latin-1") as design:
            for number, line in enumerate(design, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not section:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = words[3]
                    elif words[0] == "COMPONENTS":
                        section = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise ReadError(f"{path}:{number}: component statement not closed")
                    return units, macros
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise ReadError(f"{path}:{number}: component statement not understood")
                if statement[2] in MACRO_MASTERS:
                    if statement[1] in macros:
                        raise ReadError(f"{path}:{number}: {statement[1]} appears twice")
                    macros[statement[1]] = placement(statement, path, number)
                statement = []
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    raise ReadError(f"{path}: no complete COMPONENTS section")


def placement(words, path, number):
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in ("FIXED", "PLACED", "COVER"):
            origin = words[index + 2:index + 6]
            orientation = words[index + 6] if index + 6 < len(words) else ""
            if len(origin) < 4 or origin[0] != "(" or origin[3] != ")" or orientation not in ORIENTATIONS:
                break
            try:
                return words[2], (int(origin[1]), int(origin[2])), orientation
            except ValueError:
                break
        if word == "+" and words[index + 1] == "UNPLACED":
            return words[2], None, None
    raise ReadError(f"{path}:{number}: placement of {words[1]} not understood")


def verdict(name, figure, passed, details=()):
    print(f"{name:<16} {figure:<40} {'PASS' if passed else 'FAIL'}")
    for text in details:
        print(f"{'':<16} {text}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        start_units, start = read_macros(args.start)
        units, macros = read_macros(args.def_file)
    except ReadError as error:
        print(f"check_macros: {error}")
        print(f"{'macro_count':<16} {'not read':<40} FAIL")
        return 2

    results = []
    results.append(verdict("macro_count", f"{len(macros)}, start {len(start)}, expected {MACRO_COUNT}",
                        len(macros) == MACRO_COUNT and len(start) == MACRO_COUNT))

    # A DEF without UNITS is read in the start DEF's units.
    same_units = units in (None, start_units)
    results.append(verdict("def_units", f"{units or 'none'}, start {start_units or 'none'}", same_units))

    names = [f"missing: {name}" for name in sorted(set(start) - set(macros))]
    names += [f"not in the start DEF: {name}" for name in sorted(set(macros) - set(start))]
    names += [f"{name} is a {macros[name][0]}, start {start[name][0]}"
              for name in sorted(set(start) & set(macros)) if macros[name][0] != start[name][0]]
    results.append(verdict("macro_names", f"{len(set(start) & set(macros))} in both", not names, names))

    moved = []
    flipped = []
    for name in sorted(set(start) & set(macros)):
        _, origin, orientation = macros[name]
        _, start_origin, start_orientation = start[name]
        if origin is None or origin != start_origin:
            moved.append(f"{name} moved to {origin}, start {start_origin}")
        if orientation != start_orientation:
            flipped.append(f"{name} orientation {orientation}, start {start_orientation}")
    compared = len(set(start) & set(macros))
    results.append(verdict("macro_origins", f"{compared} compared, {len(moved)} moved", not moved, moved))
    results.append(verdict("macro_orients", f"{compared} compared, {len(flipped)} changed", not flipped, flipped))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
