#!/usr/bin/env python3
#------------------------------------------------------------------------------
# cell_mix.py
# Vt, family and banned-cell mix of a netlist
#------------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

from check_banned import ReadError, read_banned, read_instances

TOP_FAMILIES = 25
VTS = ("R", "L", "SL")
CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
DRIVE = re.compile(r"^(?P<family>.+?)x(?P<drive>p?\d\w*)$")
LIBERTY_ITEM = re.compile(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)|^\s*(ff)\s*\(', re.M)


def family_of(master):
    match = CELL_NAME.match(master)
    if not match:
        return master, None
    drive = DRIVE.match(match["base"])
    return (drive["family"] if drive else match["base"]), match["vt"]


def read_liberty(platform):
    """Cell names of the typical libraries, and those with an ff group."""
    cells = set()
    flops = set()
    paths = sorted((platform / "lib/NLDM").glob("asap7sc7p5t_*_TT_nldm_2*.lib*"))
    paths = [path for path in paths if "_SRAM_" not in path.name]
    if len(paths) != 15:
        raise ReadError(f"expected 15 typical cell libraries, found {len(paths)}")
    for path in paths:
        data = path.read_bytes()
        text = (gzip.decompress(data) if path.suffix == ".gz" else data).decode("latin-1")
        cell = None
        for match in LIBERTY_ITEM.finditer(text):
            if match[1]:
                cell = match[1]
                cells.add(cell)
            elif cell:
                flops.add(cell)
    return cells, flops


def table(title, header, rows, total=None):
    lines = [title, ""]
    width = max([len(header[0])] + [len(str(row[0])) for row in rows] + [5])
    lines.append(f"{header[0]:<{width}}" + "".join(f"{column:>11}" for column in header[1:]))
    for row in rows + ([total] if total else []):
        lines.append(f"{row[0]:<{width}}" + "".join(f"{value:>11}" for value in row[1:]))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--banned", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        masters, modules = read_instances(args.netlist)
        cells, flops = read_liberty(args.platform)
    except (ReadError, OSError) as error:
        print(f"cell_mix: {error}")
        return 2
    if len(modules) != 1:
        print(f"cell_mix: {len(modules)} modules, a flat netlist is expected")
        return 2
    macros = {master for master in masters if (args.platform / "lib/NLDM" / f"{master}.lib").exists()}
    total = sum(masters.values())
    lines = [f"Cell mix of {args.netlist} ({modules[0]}), {total} instances", ""]

    # Vt
    by_vt = Counter()
    physical = Counter()
    for master, count in masters.items():
        _, vt = family_of(master)
        group = vt or ("Macros" if master in macros else "Others")
        by_vt[group] += count
        if vt and master not in cells:
            physical[master] += count
    rows = [(group, by_vt[group], f"{100 * by_vt[group] / total:.2f}%")
            for group in VTS + ("Macros", "Others")]
    lines += table("1. Instances by Vt", ("Vt", "Instances", "Share"), rows, ("Total", total, "100.00%"))
    for master, count in sorted(physical.items()):
        lines.append(f"The R count includes {count} {master} instances, which have no Liberty cell.")
    lines.append("")

    # Families
    by_family = {}
    for master, count in masters.items():
        family, vt = family_of(master)
        entry = by_family.setdefault(family, Counter())
        if vt:
            entry[vt] += count
        entry["all"] += count
    ranked = sorted(by_family, key=lambda family: (-by_family[family]["all"], family))
    rows = [(family, *(by_family[family][vt] for vt in VTS), by_family[family]["all"])
            for family in ranked[:TOP_FAMILIES]]
    rest = ranked[TOP_FAMILIES:]
    if rest:
        rows.append((f"other ({len(rest)})", *(sum(by_family[family][vt] for family in rest) for vt in VTS),
                     sum(by_family[family]["all"] for family in rest)))
    lines += table(f"2. Instances by family (top {TOP_FAMILIES})", ("Family", *VTS, "Total"), rows,
                   ("Total", *(by_vt[vt] for vt in VTS), total))

    # Banned cells
    rows = sorted(((master, count) for master, count in masters.items() if master in banned),
                  key=lambda row: (-row[1], row[0]))
    lines += table("3. Instances of banned cells", ("Master", "Instances"), rows,
                   ("Total", sum(count for _, count in rows)))

    # Flip-flops
    flop_vt = Counter()
    slvt_flops = []
    for master, count in masters.items():
        if master in flops:
            flop_vt[family_of(master)[1]] += count
            if family_of(master)[1] == "SL":
                slvt_flops.append((master, count))
    rows = [(vt, flop_vt[vt]) for vt in VTS]
    lines += table("4. Flip-flops by Vt", ("Vt", "Instances"), rows, ("Total", sum(flop_vt.values())))
    slvt_flops.sort(key=lambda row: (-row[1], row[0]))
    lines += table("5. SLVT flip-flops removed by the update", ("Master", "Instances"), slvt_flops,
                   ("Total", sum(count for _, count in slvt_flops)))
    print("\n".join(lines), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
