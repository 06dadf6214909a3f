#!/usr/bin/env python3
#------------------------------------------------------------------------------
# compare_signoff.py
# Before and after figures of two sign-off runs
#------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys


def fail(message):
    sys.exit("compare_signoff: " + message)


def load(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    return json.load(open(path))


def figure(report, name):
    if name not in report["figures"]:
        fail("%s has no figure %s" % (report["name"], name))
    return report["figures"][name]


# Total negative slack of one side, from the timing facts
def tns(folder, mode, corner, side):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    total = 0.0
    rows = 0
    for line in open(path):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            rows += 1
            total += min(0.0, float(fields[4]))
    if rows == 0:
        fail("%s holds no %s slack rows" % (path, side))
    return total * 1000


# Worst slack of one side, from the timing facts
def worst(folder, mode, corner, side):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    values = [float(line.split("\t")[2]) for line in open(path)
              if line.startswith("worst\t") and line.split("\t")[1] == side]
    if len(values) != 1:
        fail("%s holds %d worst %s rows, not one" % (path, len(values), side))
    return values[0] * 1000


def corners(folder, mode):
    path = os.path.join(folder, "timing", mode)
    if not os.path.isdir(path):
        fail("%s is missing" % path)
    order = {"SS": 0, "TT": 1, "FF": 2}
    return sorted(os.listdir(path), key=lambda name: (order.get(name, 9), name))


def drops(report):
    result = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %.*?([0-9.]+) mV", item["text"])
        if match and value:
            result[match.group(1)] = (float(value.group(1)), float(value.group(2)))
    if set(result) != {"VDD", "VSS"}:
        fail("%s: no drop of both rails in the ir check" % report["name"])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    rows = []

    def add(label, unit, first, second, digits=1):
        change = second - first
        rows.append((label, unit, "%.*f" % (digits, first), "%.*f" % (digits, second), "%+.*f" % (digits, change)))

    # Setup and hold of every mode at every corner that both runs timed;
    # the sign-off figures of setup at SS and hold at FF must agree with
    # the timing facts that the rows come from.
    for mode in ("func", "shift"):
        if corners(args.before, mode) != corners(args.after, mode):
            fail("the runs timed mode %s at different corners" % mode)
        for corner in corners(args.after, mode):
            for side, label in (("max", "setup"), ("min", "hold")):
                first = worst(args.before, mode, corner, side)
                second = worst(args.after, mode, corner, side)
                name = "%s_slack_%s_%s_ns" % (label, mode, corner)
                for report, value in ((before, first), (after, second)):
                    if name in report["figures"] and abs(report["figures"][name] * 1000 - value) > 0.05:
                        fail("%s: figure %s differs from the timing facts" % (report["name"], name))
                add("%s WNS, %s, %s" % (label, mode, corner), "ps", first, second)
                add("%s TNS, %s, %s" % (label, mode, corner), "ps", tns(args.before, mode, corner, side),
                    tns(args.after, mode, corner, side))
    first = drops(before)
    second = drops(after)
    for rail in ("VDD", "VSS"):
        add("IR drop, %s" % rail, "%", first[rail][0], second[rail][0], 2)
        add("IR drop, %s" % rail, "mV", first[rail][1], second[rail][1], 1)
    for name, label, unit, digits in (("power_mw", "total power", "mW", 2),
                                      ("leakage_power_mw", "leakage power", "mW", 3),
                                      ("macro_power_mw", "macro power", "mW", 2),
                                      ("cell_area_um2", "cell area", "um2", 1),
                                      ("placed_cells", "placed cells", "", 0),
                                      ("wire_length_um", "wire length", "um", 0),
                                      ("wire_capacitance_SS_pf", "wire capacitance", "pF", 2)):
        add(label, unit, figure(before, name), figure(after, name), digits)

    print("before: %s (%s), after: %s (%s)" % (before["name"], before["verdict"] if "verdict" in before else "?",
                                                after["name"], after["verdict"] if "verdict" in after else "?"))
    widths = [max(len(row[i]) for row in rows + [("figure", "unit", "before", "after", "change")]) for i in range(5)]
    for row in [("figure", "unit", "before", "after", "change")] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
