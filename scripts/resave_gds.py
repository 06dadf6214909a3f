#!/usr/bin/env python3
#------------------------------------------------------------------------------
# resave_gds.py
# GDS written again without time stamps
#------------------------------------------------------------------------------

import argparse
import os
import sys

LIBRARY_NAME = "LIB"


def main():
    parser = argparse.ArgumentParser(description="Write a GDS again without time stamps, so that equal layouts "
                                                 "give equal files.")
    parser.add_argument("source", help="GDS as streamed")
    parser.add_argument("target", help="GDS to write")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        sys.exit(f"resave_gds: the klayout Python module is missing under {sys.executable} ({error})")

    layout = db.Layout()
    layout.read(args.source)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = LIBRARY_NAME
    partial = f"{args.target}.part"
    layout.write(partial, options)
    os.replace(partial, args.target)
    print(f"resave_gds: {args.target}, {layout.cells()} cells, no time stamps")


if __name__ == "__main__":
    main()
