#!/usr/bin/env python3
#------------------------------------------------------------------------------
# repair_book.py
# Repair and hold cells booked by the path they serve
#------------------------------------------------------------------------------
"""Join the repair cell list of flow/repair_cells.tcl with sign-off's
per-instance power and book the cells by the kind of cell they follow, the
kind of pin they lead to and the step that added them."""

import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict


def kind(name):
    unit = re.match(r"(u_[a-z_]+)(?:\.(u_[a-z_]+))?", name)
    if unit:
        return unit.group(1) if unit.group(1) != "u_ingress" or not unit.group(2) else "u_ingress.u_icrc"
    if name.startswith("port "):
        return "port"
    if name.startswith("input"):
        return "input port buffer"
    if name.startswith("output"):
        return "output port buffer"
    if name == "none":
        return "none"
    return "top-level logic"


def number(text):
    try:
        return float(text)
    except ValueError:
        return float("inf")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="flow/repair_cells.tcl's list")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--label", required=True, help="the layout and run, for the title")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    power = {}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"repair_book: {args.instances} has the columns {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (float(fields[2]) * 1e3, float(fields[3]) * 1e3, float(fields[5]) * 1e3)

    groups = defaultdict(list)
    with open(args.cells) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["instance"] not in power:
                sys.exit(f"repair_book: {row['instance']} has no power row")
            groups[(kind(row["origin"]), kind(row["sink"]), row["step"])].append(row)
    if not groups:
        sys.exit(f"repair_book: {args.cells} lists no cells")

    print(f"Repair and hold cells by path, {args.label}")
    print("(written by scripts/repair_book.py from flow/repair_cells.tcl and sign-off's power/instances.tsv)")
    print()
    print(f"{'from':20s} {'to':20s} {'step':10s} {'cells':>6s} {'mW':>7s} {'intern':>7s} {'switch':>7s} "
          f"{'setup min':>9s} {'median':>7s} {'span um':>7s}")
    totals = [0, 0.0]
    ranked = sorted(groups.items(), key=lambda item: -sum(power[row["instance"]][2] for row in item[1]))
    for (source, sink, step), rows in ranked:
        internal = sum(power[row["instance"]][0] for row in rows)
        switching = sum(power[row["instance"]][1] for row in rows)
        total = sum(power[row["instance"]][2] for row in rows)
        totals[0] += len(rows)
        totals[1] += total
        if ranked.index(((source, sink, step), rows)) >= args.rows:
            continue
        setups = [number(row["setup_ps"]) for row in rows]
        spans = [float(row["out_span_um"]) for row in rows]
        print(f"{source:20s} {sink:20s} {step:10s} {len(rows):6d} {total:7.3f} {internal:7.3f} {switching:7.3f} "
              f"{min(setups):9.0f} {statistics.median(setups):7.0f} {statistics.median(spans):7.1f}")
    print(f"{'all groups':52s} {totals[0]:6d} {totals[1]:7.3f}")


if __name__ == "__main__":
    main()
