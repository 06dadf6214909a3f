#!/usr/bin/env python3
#------------------------------------------------------------------------------
# derive_kit.py
# Updated kit views derived from the installed kit
#------------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

CAP_SCALE = Decimal("1.1")
BANNED_DRIVE = "p33"
VTS = (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL"))
CORNERS = ("SS", "TT", "FF")
LIB_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
              ("SIMPLE", "211120"), ("SEQ", "220123"))
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEF = "lef/asap7sc7p5t_28_{}_1x_220121a.lef"
RCX_RULES = "rcx_patterns.rules"
SET_RC = "setRC.tcl"

CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
DRIVE = re.compile(r"^(?P<family>.+?)x(?P<drive>p?\d\w*)$")


class DeriveError(Exception):
    pass


def split_name(name):
    match = CELL_NAME.match(name)
    if not match:
        raise DeriveError(f"cell name {name} does not end in _ASAP7_75t_R, _L or _SL")
    drive = DRIVE.match(match["base"])
    if drive:
        return drive["family"], drive["drive"], match["vt"]
    return match["base"], None, match["vt"]


def read_text(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode("latin-1")


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    data = text.encode("latin-1")
    if path.suffix == ".gz":
        # No name and a zero time in the header keep the bytes the same on
        # every run.
        data = gzip.compress(data, compresslevel=6, mtime=0)

    # Each file is renamed into place, so a layout run reading the kit at the
    # same time sees the old or the new file, never a part.
    partial = path.with_name(f"{path.name}.{os.getpid()}.partial")
    partial.write_bytes(data)
    os.replace(partial, path)


def scale(text):
    value = Decimal(text)
    if value == 0:
        return text
    product = value * CAP_SCALE
    if "e" in text.lower():
        exponent = product.adjusted()
        mantissa = product.scaleb(-exponent).normalize()
        marker = "E" if "E" in text else "e"
        return f"{mantissa}{marker}{exponent:+03d}"
    return format(product.normalize(), "f")


#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"[^"]*"|/\*.*?\*/|[{}]', re.S)
GROUP_HEAD = re.compile(r'[ \t]*(\w+)\s*\(([^)]*)\)\s*$')


def liberty_cells(text, path):
    """Cell groups of a library as (name, start, end, subgroup names)."""
    cells = []
    depth = 0
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token == "{":
            if depth <= 2:
                line_start = text.rfind("\n", 0, match.start()) + 1
                head = GROUP_HEAD.match(text, line_start, match.start())
                if not head:
                    line = text.count("\n", 0, match.start()) + 1
                    raise DeriveError(f"{path.name}:{line}: group header not understood")
                if depth == 1 and head[1] == "cell":
                    cell = [head[2].strip().strip('"'), line_start, None, set()]
                elif depth == 2 and cell:
                    cell[3].add(head[1])
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise DeriveError(f"{path.name}: unbalanced braces")
            if depth == 1 and cell:
                line_end = text.find("\n", match.end())
                if line_end < 0 or text[match.end():line_end].strip():
                    line = text.count("\n", 0, match.start()) + 1
                    raise DeriveError(f"{path.name}:{line}: text after the end of cell {cell[0]}")
                cell[2] = line_end + 1
                cells.append(tuple(cell))
                cell = None
    if depth != 0:
        raise DeriveError(f"{path.name}: unbalanced braces")
    headers = len(re.findall(r"^[ \t]*cell\s*\(", text, re.M))
    if not cells or headers != len(cells):
        raise DeriveError(f"{path.name}: {len(cells)} cell groups parsed, {headers} cell headers seen")
    return cells


def banned_in_liberty(cells, slvt):
    banned = set()
    for name, _, _, groups in cells:
        _, drive, vt = split_name(name)
        if drive == BANNED_DRIVE or (slvt and vt == "SL" and "ff" in groups):
            banned.add(name)
    return banned


DONT_USE = re.compile(r"^[ \t]*dont_use\s*:", re.M)


def mark_dont_use(text, cells, names, path):
    """Text with a dont_use attribute first in each named cell."""
    pieces = []
    position = 0
    for name, start, end, _ in cells:
        if name not in names:
            continue
        head_end = text.index("\n", start) + 1
        if DONT_USE.search(text, head_end, end):
            raise DeriveError(f"{path.name}: cell {name} already has a dont_use attribute")
        indent = re.match(r"[ \t]*", text[start:head_end])[0]
        pieces.append(text[position:head_end])
        pieces.append(f"{indent}  dont_use : true ;\n")
        position = head_end
    pieces.append(text[position:])
    return "".join(pieces)


def liberty_path(platform, group, vt, corner, date):
    stem = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}"
    found = [platform / "lib/NLDM" / (stem + suffix) for suffix in (".lib.gz", ".lib")]
    found = [path for path in found if path.exists()]
    if len(found) != 1:
        raise DeriveError(f"expected one Liberty file for {stem}, found {len(found)}")
    return found[0]


def derive_liberty(platform, out):
    rows = []
    banned = set()
    flops = {}
    for group, date in LIB_GROUPS:
        for vt, tag in VTS:
            for corner in CORNERS:
                source = liberty_path(platform, group, vt, corner, date)
                text = read_text(source)
                cells = liberty_cells(text, source)
                for name, _, _, _ in cells:
                    if split_name(name)[2] != tag:
                        raise DeriveError(f"{source.name}: cell {name} is not a {vt} cell")
                marked = banned_in_liberty(cells, vt == "SLVT")
                if vt == "SLVT":
                    flops[corner, group] = {name for name, _, _, groups in cells if "ff" in groups}
                banned |= marked
                write_text(out / "lib" / source.name, mark_dont_use(text, cells, marked, source))
                rows.append((source.name, len(cells), len(marked)))

    # Same flip-flops at every corner
    for group, _ in LIB_GROUPS:
        sets = {frozenset(flops[corner, group]) for corner in CORNERS}
        if len(sets) != 1:
            raise DeriveError(f"SLVT {group} libraries differ in their flip-flops between corners")
    return banned, rows


#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------

def derive_cell_lef(platform, out, banned):
    rows = []
    for _, tag in VTS:
        source = platform / CELL_LEF.format(tag)
        text = read_text(source)
        names = []
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                if len(words) != 2:
                    raise DeriveError(f"{source.name}: MACRO line not understood: {line.strip()}")
                names.append(words[1])
        for name in names:
            if split_name(name)[2] != tag:
                raise DeriveError(f"{source.name}: macro {name} is not a {tag} cell")
            if text.count(f"\nEND {name}\n") != 1:
                raise DeriveError(f"{source.name}: MACRO {name} has no single END")
        expected = {name for name in banned if split_name(name)[2] == tag}
        missing = expected - set(names)
        if missing:
            raise DeriveError(f"{source.name}: banned cells without a MACRO: {' '.join(sorted(missing))}")
        write_text(out / source.relative_to(platform), text)
        rows.append((source.name, len(names), len(expected)))
    return rows


def derive_tech_lef(platform, out):
    source = platform / TECH_LEF
    lines = read_text(source).splitlines(keepends=True)
    term = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", re.S)
    layer = None
    routing = False
    scaled = 0
    for index, line in enumerate(lines):
        words = line.split()
        if not line.startswith((" ", "\t")) and words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            routing = False
        elif layer and words == ["END", layer]:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif re.search(r"\b(CAPACITANCE|EDGECAPACITANCE)\b", line):
            match = term.match(line)
            if not (layer and routing and match):
                raise DeriveError(f"{source.name}:{index + 1}: capacitance term not understood")
            lines[index] = match[1] + scale(match[2]) + match[3]
            scaled += 1
    write_text(out / TECH_LEF, "".join(lines))
    return scaled


#------------------------------------------------------------------------------
# Extraction rules
#------------------------------------------------------------------------------

RULES_HEADER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|"
                          r"DensityRate [\d. ]+|DensityModel \d+|END DensityModel \d+)\s*$")
RULES_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")
RULES_TABLE = re.compile(r"^Metal (\d+) (RESOVER \d+|OVER \d+|UNDER \d+|DIAGUNDER \d+|OVER \d+ UNDER \d+)\s*$")
RULES_WIDTH = re.compile(r"^WIDTH Table \d+ entries:[\d. ]*$")
RULES_DIST = re.compile(r"^DIST count (\d+) width [\d.]+\s*$")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
RULES_ROW = re.compile(rf"^({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s*)$")


def derive_rules(platform, out):
    source = platform / RCX_RULES
    lines = read_text(source).splitlines(keepends=True)
    counts = {"coupling": 0, "fringe": 0, "zero": 0, "resistance": 0, "resover": 0, "tables": 0}
    section = None
    rows_left = None
    for index, line in enumerate(lines):
        text = line.rstrip("\n")
        where = f"{source.name}:{index + 1}"
        if rows_left:
            match = RULES_ROW.match(text)
            if not match:
                raise DeriveError(f"{where}: table row not understood")
            rows_left -= 1
            counts["resistance"] += 1
            if section == "RESOVER":
                counts["resover"] += 1
                continue
            fields = list(match.groups())
            for column, key in ((2, "coupling"), (4, "fringe")):
                if Decimal(fields[column]) == 0:
                    counts["zero"] += 1
                else:
                    fields[column] = scale(fields[column])
                    counts[key] += 1
            lines[index] = "".join(fields) + line[len(text):]
            continue
        if rows_left == 0:
            if text.strip() != "END DIST":
                raise DeriveError(f"{where}: END DIST expected")
            rows_left = None
            continue
        if not text.strip() or RULES_HEADER.match(text) or RULES_WIDTH.match(text):
            continue
        match = RULES_SECTION.match(text)
        if match:
            section = match[2]
            continue
        match = RULES_TABLE.match(text)
        if match:
            kind = match[2].split()[0]
            expected = "OVERUNDER" if "UNDER" in match[2] and kind == "OVER" else kind
            if expected != section:
                raise DeriveError(f"{where}: {match[2]} table in the {section} section")
            continue
        match = RULES_DIST.match(text)
        if match and section:
            rows_left = int(match[1])
            counts["tables"] += 1
            continue
        raise DeriveError(f"{where}: line not understood: {text.strip()}")
    if rows_left is not None:
        raise DeriveError(f"{source.name}: file ends inside a table")
    write_text(out / RCX_RULES, "".join(lines))
    return counts


#------------------------------------------------------------------------------
# Layer RC estimates
#------------------------------------------------------------------------------

def derive_set_rc(platform, out):
    source = platform / SET_RC
    lines = read_text(source).splitlines(keepends=True)
    counts = {"layer": 0, "wire": 0, "via": 0}
    capacitance = re.compile(r"(-capacitance\s+)(\S+)")
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{source.name}:{index + 1}"
        if words[:2] == ["set_layer_rc", "-via"]:
            if "-capacitance" in words:
                raise DeriveError(f"{where}: via line with a capacitance")
            counts["via"] += 1
            continue
        if words[:2] == ["set_layer_rc", "-layer"] or words[0] == "set_wire_rc":
            if len(capacitance.findall(line)) != 1 or "-resistance" not in words:
                raise DeriveError(f"{where}: expected one -resistance and one -capacitance")
            lines[index] = capacitance.sub(lambda match: match[1] + scale(match[2]), line)
            counts["layer" if words[0] == "set_layer_rc" else "wire"] += 1
            continue
        raise DeriveError(f"{where}: line not understood: {line.strip()}")
    write_text(out / SET_RC, "".join(lines))
    return counts


#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

def summary(platform, banned, liberty_rows, lef_rows, tech_terms, rules, set_rc):
    lines = [f"Kit update derived from {platform}", ""]

    lines += ["1. Banned cells", "",
              "Cells of drive xp33 are banned at all three Vt, and so are the SLVT",
              "cells whose Liberty has an ff group (the flip-flops). Latches, among",
              "them the scan lockup latches, and integrated clock gates stay allowed.",
              "A banned cell keeps its LEF macro and Liberty cell, and is marked",
              "dont_use in every Liberty file, so that a layout built before the",
              "update still reads with the updated kit.", ""]
    table = {}
    for name in banned:
        family, _, vt = split_name(name)
        table.setdefault(family, {"R": 0, "L": 0, "SL": 0})[vt] += 1
    lines.append(f"{'Family':<12}{'R':>5}{'L':>5}{'SL':>5}{'Total':>7}")
    totals = {"R": 0, "L": 0, "SL": 0}
    for family in sorted(table):
        counts = table[family]
        for vt in totals:
            totals[vt] += counts[vt]
        lines.append(f"{family:<12}" + "".join(f"{counts[vt] or '-':>5}" for vt in ("R", "L", "SL"))
                     + f"{sum(counts.values()):>7}")
    lines.append(f"{'Total':<12}" + "".join(f"{totals[vt]:>5}" for vt in ("R", "L", "SL"))
                 + f"{sum(totals.values()):>7}")

    lines += ["", "2. Cell views", "",
              "Liberty files keep the kit's file names, and the .lib.gz files are",
              "gzip-compressed. Every cell group is the kit's text, with one",
              "dont_use line added after the header of each banned cell. The cell",
              "LEFs are the kit's files unchanged.", ""]
    width = max(len(name) for name, _, _ in liberty_rows + lef_rows)
    lines.append(f"{'File':<{width}}{'Cells':>7}{'Banned':>8}")
    for name, cells, banned_cells in liberty_rows + lef_rows:
        lines.append(f"{name:<{width}}{cells:>7}{banned_cells:>8}")

    lines += ["", "3. Capacitance", "",
              "Every capacitance below is 1.1 times the kit's value, written exactly.",
              "Zero values stay zero, and every resistance is unchanged.", ""]
    rows = [
        ("rcx_patterns.rules", "coupling (column 2)", rules["coupling"]),
        ("", "fringe (column 3)", rules["fringe"]),
        ("", "zero, unchanged", rules["zero"]),
        ("", "resistance rows, unchanged", rules["resistance"]),
        ("", "of which RESOVER rows", rules["resover"]),
        ("setRC.tcl", "set_layer_rc -layer", set_rc["layer"]),
        ("", "set_wire_rc", set_rc["wire"]),
        ("", "set_layer_rc -via, unchanged", set_rc["via"]),
        ("asap7_tech_1x_201209.lef", "CAPACITANCE, EDGECAPACITANCE", tech_terms),
    ]
    lines.append(f"{'File':<26}{'Numbers':<32}{'Count':>6}")
    for name, what, count in rows:
        lines.append(f"{name:<26}{what:<32}{count:>6}")
    lines += ["",
              f"The {rules['tables']} DIST tables of the rules hold distance, coupling, fringe and",
              "resistance per row. RESOVER rows hold the two neighbour distances, a",
              "column that is zero or repeats the first distance, and the resistance,",
              "so no RESOVER number is scaled."]
    if tech_terms == 0:
        lines += ["", "The technology LEF has no routing-layer capacitance term, so it is",
                  "written unchanged."]
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    summary_path = args.out / "summary.txt"
    summary_path.unlink(missing_ok=True)
    try:
        banned, liberty_rows = derive_liberty(args.platform, args.out)
        lef_rows = derive_cell_lef(args.platform, args.out, banned)
        tech_terms = derive_tech_lef(args.platform, args.out)
        rules = derive_rules(args.platform, args.out)
        set_rc = derive_set_rc(args.platform, args.out)
    except (DeriveError, OSError, EOFError) as error:
        print(f"derive_kit: {error}", file=sys.stderr)
        return 2

    write_text(args.out / "banned_cells.txt", "".join(f"{name}\n" for name in sorted(banned)))
    text = summary(args.platform, banned, liberty_rows, lef_rows, tech_terms, rules, set_rc)
    write_text(summary_path, text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
