#!/usr/bin/env python3
#------------------------------------------------------------------------------
# eco_record.py
# Record of a metal-only change
#------------------------------------------------------------------------------
"""Write the record of a metal-only change from the stage's reports.

The record lists each used spare with its function and pins, each touched
net with its routed wire against the planned length and the spare reach,
the slack through every pin that the change moved or added before, as
planned and after, and the stage's setup and hold before and after. It
also compares the components of the two DEFs and fails if any cell was
added, removed, resized or moved.
"""

import argparse
import re
import sys


def read_table(path, skip_header=True):
    rows = []
    for number, line in enumerate(open(path)):
        if not line.strip() or (skip_header and number == 0):
            continue
        rows.append(line.split())
    return rows


def read_summary(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    return values


def read_components(path):
    components = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            match = pattern.match(line)
            if not match:
                raise ValueError(f"{path}: component line not understood: {line.strip()}")
            components[match.group(1)] = (match.group(2), match.group(4), match.group(5), match.group(6),
                                          match.group(7))
    if not components:
        raise ValueError(f"{path}: no components")
    return components


def read_plan_lengths(path):
    lengths = {}
    section = False
    for line in open(path):
        if line.startswith("Nets cut and joined"):
            section = True
            continue
        if section:
            words = line.split()
            if not words:
                break
            if words[0] == "net":
                continue
            lengths[words[0]] = float(words[3])
    return lengths


def read_timing(path):
    slacks = {}
    for words in read_table(path):
        label, pin, corner, kind, slack = words[:5]
        slacks[(label, pin, corner, kind)] = slack
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--wires-before", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--plan-timing", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--before-summary", required=True)
    parser.add_argument("--after-summary", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before = read_components(args.before_def)
        after = read_components(args.after_def)
        used = read_table(args.used)
        wires = read_table(args.wires)
        wires_before = {words[0]: words[1] for words in read_table(args.wires_before)}
        lengths = read_plan_lengths(args.plan)
        planned = read_timing(args.plan_timing)
        extracted = read_timing(args.timing)
        summary_before = read_summary(args.before_summary)
        summary_after = read_summary(args.after_summary)
    except (OSError, ValueError, IndexError) as error:
        print(f"eco_record: {error}", file=sys.stderr)
        return 1

    lines = []
    misses = []

    # Cells of the two layouts
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])
    lines.append("Cells against the layout before the change")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"  {label:<10} {len(names):6d}  {' '.join(names[:5])}")
        if names:
            misses.append(f"{len(names)} cells {label}, first {names[0]}")
    lines.append(f"  {'kept':<10} {len(before) - len(removed) - len(resized) - len(moved):6d} of {len(before)}")

    # Used spares
    lines.append("")
    lines.append("Used spares")
    lines.append(f"  {'instance':<20} {'master':<22} {'function':<14} pins")
    for words in used:
        lines.append(f"  {words[0]:<20} {words[1]:<22} {words[2]:<14} {' '.join(words[3:])}")

    # Touched nets
    lines.append("")
    lines.append(f"Touched nets: wire before and after, the new wire, and the plan's length (half perimeter")
    lines.append(f"of the cells joined), against the spare reach of {args.reach:.2f} um")
    lines.append(f"  {'net':<24} {'before um':>10} {'after um':>10} {'new um':>10} {'planned um':>10}  note")
    for words in wires:
        net, wire = words[0], words[1]
        if net not in wires_before:
            misses.append(f"net {net} has no wire before the change in the record")
            continue
        old = wires_before[net]
        planned_length = lengths.get(net)
        new_wire = (float(wire) if wire != "none" else 0.0) - (float(old) if old != "none" else 0.0)
        note = []
        if planned_length is None:
            note.append("tie net of a used spare, loses its inputs")
        if wire == "none":
            note.append("driver only after the change")
        elif new_wire > args.reach:
            note.append("new wire over the reach")
        planned_text = f"{planned_length:10.2f}" if planned_length is not None else f"{'-':>10}"
        lines.append(f"  {net:<24} {old:>10} {wire:>10} {new_wire:10.2f} {planned_text}  {', '.join(note)}")

    # Slack through each pin of the change
    lines.append("")
    lines.append("Slack through each moved or new pin, ps (before: the kit-update ECO's routed wires; planned: placement")
    lines.append("estimate after the joins; after: extracted from the changed layout)")
    lines.append(f"  {'pin':<42} {'corner':<10} {'kind':<5} {'before':>8} {'planned':>8} {'after':>8}")
    pins = []
    for (label, pin, corner, kind) in extracted:
        if pin not in pins:
            pins.append(pin)
    for pin in pins:
        for corner in ("slow", "fast", "shift_slow", "shift_fast"):
            for kind in ("max", "min"):
                key = (pin, corner, kind)
                if ("extracted",) + key not in extracted:
                    continue
                values = [planned.get(("routed",) + key, "-"), planned.get(("planned",) + key, "-"),
                          extracted[("extracted",) + key]]
                lines.append(f"  {pin:<42} {corner:<10} {kind:<5} {values[0]:>8} {values[1]:>8} {values[2]:>8}")
                if values[2] not in ("none", "-") and float(values[2]) < 0:
                    misses.append(f"{pin} {corner} {kind} slack {values[2]} ps")

    # Stage timing before and after
    lines.append("")
    lines.append("Stage timing, ps")
    lines.append(f"  {'figure':<22} {'before':>10} {'after':>10}")
    for key in summary_after:
        if key.startswith(("setup_ps", "hold_ps", "tns_ps", "hold_tns_ps", "wns_ps")) or key == "instances":
            lines.append(f"  {key:<22} {summary_before.get(key, '-'):>10} {summary_after[key]:>10}")

    lines.append("")
    if misses:
        lines += [f"MISS  {miss}" for miss in misses]
    else:
        lines.append("record: no cell added, removed, resized or moved, and no negative slack through the change")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_record: {args.out}, {len(used)} used spares, {len(wires)} nets, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
