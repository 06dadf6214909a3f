#!/usr/bin/env python3
#------------------------------------------------------------------------------
# region_density.py
# Cell density by floorplan region of a placed DEF
#------------------------------------------------------------------------------
"""Cell area over row area in each region of the derivative's floorplan,
taken from the macros and fences of a placed DEF: the payload band west of
the FIFO row, the rows beside the FIFO row, the header band's west end and
channels up to the east edge of the macro row, and the header band's east
end. Cells are counted by their centre, taps and spares included, fill
and decap left out. With --drop, the worst static drop of each rail in each
region is given too, from sign-off's voltage file of that rail (ir/NET.voltage.csv),
as a share of the supply."""

import argparse
import csv
import re
import sys

ROW = 0.27


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = words[1]
    return sizes, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--drop", action="append", default=[], metavar="RAIL=FILE",
                        help="sign-off's voltage file of a rail, VDD or VSS")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    args = parser.parse_args()

    sizes, classes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    fences = {}
    for name, x1, y1, x2, y2 in re.findall(r"- (passthru_stage\d) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
        fences[name] = [float(v) / units for v in (x1, y1, x2, y2)]
    if len(fences) != 2:
        sys.exit("region_density: the two pass-through fences are not in the DEF")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells, macros = [], []
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        if master not in sizes:
            sys.exit(f"region_density: no LEF size for {master}")
        width, height = sizes[master]
        x, y = float(x) / units, float(y) / units
        if classes.get(master) == "BLOCK":
            macros.append((x, y, x + width, y + height))
        elif not master.startswith(("FILLER", "DECAP")):
            cells.append((x + width / 2, y + height / 2, width * height))

    stage2 = fences["passthru_stage2"]
    stage1 = fences["passthru_stage1"]
    header = [m for m in macros if m[3] <= stage2[1]]
    payload = [m for m in macros if m[1] >= stage2[3]]
    if not header or not payload:
        sys.exit("region_density: no macros in one of the bands")
    ram_east = max(m[2] for m in header)
    fifo_west = min(m[0] for m in payload)
    core_low = min(m[1] for m in header)
    regions = {
        "payload band, west block": (die[0], stage2[3], fifo_west, stage1[1]),
        "payload band, FIFO row": (fifo_west, stage2[3], die[2], stage1[1]),
        "header band, west end and channels": (die[0], core_low, ram_east, stage2[1]),
        "header band, east end": (ram_east, core_low, die[2], stage2[1]),
    }

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    print(f"{'region':<36} {'extent, um':>16} {'cells, um2':>11} {'rows, um2':>10} {'density':>8}")
    for name, box in regions.items():
        rows = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, m) for m in macros)
        area = sum(a for x, y, a in cells if box[0] <= x < box[2] and box[1] <= y < box[3])
        extent = f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}"
        print(f"{name:<36} {extent:>16} {area:>11.1f} {rows:>10.1f} {100 * area / rows:>7.1f}%")

    for item in args.drop:
        rail, _, path = item.partition("=")
        if rail not in ("VDD", "VSS") or not path:
            sys.exit(f"region_density: --drop takes VDD=FILE or VSS=FILE, not {item}")
        worst = {name: None for name in regions}
        worst["die"] = None
        points = 0
        with open(path) as handle:
            for row in csv.DictReader(handle):
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                drop = (args.volts - volts if rail == "VDD" else volts) / args.volts
                points += 1
                for name, box in list(regions.items()) + [("die", die)]:
                    if box[0] <= x < box[2] and box[1] <= y < box[3] and (worst[name] is None or drop > worst[name]):
                        worst[name] = drop
        if not points:
            sys.exit(f"region_density: {path} holds no voltage")
        print(f"{rail} drop, worst of {points} points: " + ", ".join(
            f"{name} {'n/a' if value is None else f'{100 * value:.2f}%'}" for name, value in worst.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
