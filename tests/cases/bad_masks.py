#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_masks.py
# Copies a GDS with one standard cell moved a site
#------------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import klayout.db as db

from check_masks import placement_text

SKIPPED = ("FILLER", "TAPCELL", "DECAP")
ACTIVE = (11, 0)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with the logic cell nearest the die "
                                                 "centre moved one placement site east.")
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--expected", required=True, help="file to take the miss that the move must give")
    parser.add_argument("--site-width", type=float, default=0.054, help="placement site, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    active = layout.find_layer(*ACTIVE)
    if active is None:
        sys.exit(f"bad_masks: {args.source} has no active layer {ACTIVE[0]}/{ACTIVE[1]}")

    # Logic cell nearest the centre
    centre = top.bbox().center()
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(SKIPPED) or cell.bbox(active).empty() or instance.is_regular_array():
            continue
        distance = (db.Point() + instance.trans.disp).distance(centre)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        sys.exit(f"bad_masks: {args.source} places no logic cell")
    instance = chosen[1]

    # One site east
    before = instance.dcplx_trans
    shift = db.DCplxTrans(db.DVector(args.site_width, 0))
    instance.transform(shift.to_itrans(layout.dbu))
    after = instance.dcplx_trans
    name = instance.cell.name
    miss = f"cell {name} at {placement_text(before.to_itrans(layout.dbu), layout.dbu)} moved to " \
           f"{placement_text(after.to_itrans(layout.dbu), layout.dbu)}"

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.target, options)
    with open(args.expected, "w") as out:
        out.write(miss + "\n")
    print(f"bad_masks: wrote {args.target}, {miss}")


if __name__ == "__main__":
    main()
