#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_views.py
# Copies the hand-off views with planted faults
#------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

BLOCK = "alnair_rob"

# Three M4 tracks, so the pin stays on the edge and on its grid
PIN_SHIFT_UM = 0.144
ARC_SCALE = 1.2

# Twice the read-back's tolerance
DELAY_SHIFT_PS = 20.0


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


def shift_delay(text, port):
    """Makes the port's maximum delay in the func SDC later."""
    def later(match):
        return f"{match.group(1)}{float(match.group(2)) + DELAY_SHIFT_PS:.4f}{match.group(3)}"

    text, count = re.subn(rf"^(set_(?:input|output)_delay )([\d.]+)( .* -max .*\[get_ports \{{{re.escape(port)}\}}\])$",
                          later, text, flags=re.M)
    if count != 1:
        sys.exit(f"bad_views: {count} maximum delays on {port} where one was expected")
    return text


def add_cell(text, master):
    """Puts one instance of a cell without a timing view into the netlist."""
    end = text.rindex("endmodule")
    return text[:end] + f" {master} bad_view_cell ();\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of the hand-off views.")
    parser.add_argument("--views", required=True, help="folder of the good views")
    parser.add_argument("--out", required=True, help="folder for the bad copy")
    parser.add_argument("--pin", help="pin of the abstract to move")
    parser.add_argument("--arc", help="output of the slow model whose arc is slowed")
    parser.add_argument("--constant", help="port whose case analysis the shift SDC loses")
    parser.add_argument("--delay", help="port whose maximum delay the func SDC makes later")
    parser.add_argument("--cell", help="cell without a timing view that the netlist gains")
    args = parser.parse_args()

    views, out = pathlib.Path(args.views), pathlib.Path(args.out)
    faults = {
        f"{BLOCK}.lef": (args.pin, move_pin, f"pin {args.pin} moved by {PIN_SHIFT_UM} um"),
        f"{BLOCK}_slow.lib": (args.arc, slow_arc, f"the slow clock-to-{args.arc} arc scaled by {ARC_SCALE}"),
        f"{BLOCK}.v": (args.cell, add_cell, f"an instance of {args.cell} in the netlist"),
    }
    for corner in ("slow", "fast"):
        faults[f"{BLOCK}_shift_{corner}.sdc"] = (args.constant, drop_case,
                                                 f"the {corner} shift SDC's case analysis on {args.constant} dropped")
        faults[f"{BLOCK}_func_{corner}.sdc"] = (args.delay, shift_delay,
                                                f"the {corner} func SDC's maximum delay on {args.delay} "
                                                f"{DELAY_SHIFT_PS:g} ps later")
    if not any(value for value, _, _ in faults.values()):
        sys.exit("bad_views: no fault named")

    out.mkdir(parents=True, exist_ok=True)
    names = [f"{BLOCK}.spef", f"{BLOCK}_fast.lib"] + list(faults)
    planted = []
    for name in names:
        target = out / name
        if target.is_symlink() or target.exists():
            target.unlink()
        value, plant, text = faults.get(name, (None, None, None))
        if value:
            target.write_text(plant((views / name).read_text(), value))
            planted.append(text)
        else:
            target.symlink_to((views / name).resolve())
    print(f"bad_views: {out} with " + ", ".join(planted))


if __name__ == "__main__":
    main()
