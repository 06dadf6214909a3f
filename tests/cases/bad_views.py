#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_views.py
# Copies the hand-off views with three planted faults
#------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

BLOCK = "alnair_rob"

# Three M4 tracks, so the pin stays on the edge and on its grid
PIN_SHIFT_UM = 0.144
ARC_SCALE = 1.2


def move_pin(text, pin):
    start = text.index(f"\n  PIN {pin}\n")
    end = text.index(f"\n  END {pin}\n", start)

    def shifted(match):
        x1, y1, x2, y2 = match.group(1).split()
        return f"RECT  {x1} {float(y1) + PIN_SHIFT_UM:.3f} {x2} {float(y2) + PIN_SHIFT_UM:.3f} ;"

    body, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", shifted, text[start:end])
    if not count:
        sys.exit(f"bad_views: pin {pin} has no RECT")
    return text[:start] + body + text[end:]


def slow_arc(text, pin):
    """Scales the delays of the pin's first late clock-to-output arc."""
    start = text.index(f'pin("{pin}")')
    end = text.index("pin(", start + 1)
    groups = [match.start() for match in re.finditer(r"timing\(\)", text[start:end])] + [end - start]
    for first, last in zip(groups, groups[1:]):
        group = text[start + first:start + last]
        if "rising_edge" in group and "sdf_cond" not in group:
            break
    else:
        sys.exit(f"bad_views: {pin} has no late clock-to-output arc")

    def scaled(table):
        rows = re.sub(r'"([^"]*)"', lambda row: '"' + ",".join(
            f"{float(value) * ARC_SCALE:.2f}" for value in row.group(1).split(",")) + '"', table.group(2))
        return table.group(1) + rows + ");"

    group, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()(.*?)\);", scaled, group, flags=re.S)
    if count != 2:
        sys.exit(f"bad_views: {pin}: {count} delay tables where two were expected")
    return text[:start + first] + group + text[start + last:]


def drop_case(text, port):
    """Removes the case analysis on one port from the shift SDC."""
    text, count = re.subn(rf"^set_case_analysis \S+ \[get_ports \{{{re.escape(port)}\}}\]\n", "", text, flags=re.M)
    if count != 1:
        sys.exit(f"bad_views: {count} case analysis lines on {port} where one was expected")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of the hand-off views.")
    parser.add_argument("--views", required=True, help="folder of the good views")
    parser.add_argument("--out", required=True, help="folder for the bad copy")
    parser.add_argument("--pin", required=True, help="pin of the abstract to move")
    parser.add_argument("--arc", required=True, help="output of the slow model whose arc is slowed")
    parser.add_argument("--constant", required=True, help="port whose case analysis the shift SDC loses")
    args = parser.parse_args()

    views, out = pathlib.Path(args.views), pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in (f"{BLOCK}.v", f"{BLOCK}.sdc", f"{BLOCK}.spef", f"{BLOCK}_fast.lib"):
        link = out / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to((views / name).resolve())

    (out / f"{BLOCK}.lef").write_text(move_pin((views / f"{BLOCK}.lef").read_text(), args.pin))
    (out / f"{BLOCK}_slow.lib").write_text(slow_arc((views / f"{BLOCK}_slow.lib").read_text(), args.arc))
    for corner in ("slow", "fast"):
        shift_sdc = f"{BLOCK}_shift_{corner}.sdc"
        (out / shift_sdc).write_text(drop_case((views / shift_sdc).read_text(), args.constant))
    print(f"bad_views: {out} with pin {args.pin} moved by {PIN_SHIFT_UM} um, the slow "
          f"clock-to-{args.arc} arc scaled by {ARC_SCALE} and the shift SDC's case analysis on "
          f"{args.constant} dropped")


if __name__ == "__main__":
    main()
