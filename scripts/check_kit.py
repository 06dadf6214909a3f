#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_kit.py
# QA of the derived kit against the installed kit
#------------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from pathlib import Path

SCALE = Decimal("1.1")
TOLERANCE = Decimal("5e-6")
WORKERS = 4
VTS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
LIB_FILES = [f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{suffix}"
             for group, date, suffix in (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"),
                                         ("OA", "211120", ".lib.gz"), ("SIMPLE", "211120", ".lib.gz"),
                                         ("SEQ", "220123", ".lib"))
             for vt in VTS for corner in CORNERS]
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
TECH_LEF = "asap7_tech_1x_201209.lef"


class ReadError(Exception):
    pass


class Report:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def line(self, name, figure, passed, details=()):
        verdict = "PASS" if passed else "FAIL"
        self.checks += 1
        if not passed:
            self.failures += 1
        print(f"{name:<20} {figure:<44} {verdict}")
        for text in list(details)[:8]:
            print(f"{'':<20} {text}")
        if len(details) > 8:
            print(f"{'':<20} ... {len(details) - 8} more")


def read_text(path):
    try:
        data = path.read_bytes()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    if path.name.endswith(".gz"):
        try:
            data = gzip.decompress(data)
        except (OSError, EOFError) as error:
            raise ReadError(f"cannot decompress {path}: {error}")
    return data.decode("latin-1")


def close_to(derived, kit):
    expected = kit * SCALE
    if expected == 0:
        return derived == 0
    return abs(derived - expected) <= TOLERANCE * abs(expected)


#------------------------------------------------------------------------------
# Liberty and LEF views
#------------------------------------------------------------------------------

CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
FF_GROUP = re.compile(r"^\s*ff\s*\(", re.M)
DONT_USE = re.compile(r'^\s*dont_use\s*:\s*"?(\w+)"?\s*;?\s*$')
DONT_USE_LINE = re.compile(r'^[ \t]*dont_use\s*:\s*"?true"?\s*;?[ \t]*\n', re.M)


def brace_change(line, state):
    """Brace count of one line outside strings and comments."""
    if state[0] is None and '"' not in line and "/*" not in line:
        return line.count("{") - line.count("}")
    change = 0
    index = 0
    while index < len(line):
        if state[0] == "string":
            end = line.find('"', index)
            if end < 0:
                return change
            state[0] = None
            index = end + 1
        elif state[0] == "comment":
            end = line.find("*/", index)
            if end < 0:
                return change
            state[0] = None
            index = end + 2
        else:
            character = line[index]
            if character == '"':
                state[0] = "string"
            elif line.startswith("/*", index):
                state[0] = "comment"
                index += 1
            elif character == "{":
                change += 1
            elif character == "}":
                change -= 1
            index += 1
    return change


def split_liberty(text, name):
    """Cell texts by name, and the text outside the cells."""
    cells = {}
    rest = []
    depth = 0
    state = [None]
    cell = None
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        if cell is None and depth == 1 and state[0] is None:
            head = CELL_HEAD.match(line)
            if head:
                cell = [head[1], [], number]
        depth += brace_change(line, state)
        if depth < 0:
            raise ReadError(f"{name}:{number}: unbalanced braces")
        if cell is None:
            rest.append(line)
            continue
        cell[1].append(line)
        if depth == 1:
            if cell[0] in cells:
                raise ReadError(f"{name}:{cell[2]}: cell {cell[0]} appears twice")
            cells[cell[0]] = "".join(cell[1])
            cell = None
    if depth != 0 or cell is not None or state[0] is not None:
        raise ReadError(f"{name}: file ends inside a group, string or comment")
    if not cells:
        raise ReadError(f"{name}: no cell groups")
    return cells, "".join(rest)


def split_lef(text, name):
    cells = {}
    for match in re.finditer(r"^MACRO (\S+)\n.*?^END \1\n", text, re.M | re.S):
        cells[match[1]] = match[0]
    rest = re.sub(r"^MACRO (\S+)\n.*?^END \1\n\n?", "", text, flags=re.M | re.S)
    if not cells or "MACRO" in rest:
        raise ReadError(f"{name}: MACRO blocks not understood")
    return cells, rest


def dont_use(text):
    """The cell-level dont_use value of one cell's text, or None."""
    depth = 0
    state = [None]
    value = None
    for line in text.splitlines():
        if depth == 1 and state[0] is None:
            match = DONT_USE.match(line)
            if match:
                value = match[1] == "true"
        depth += brace_change(line, state)
    return value


def without_dont_use(text):
    return DONT_USE_LINE.sub("", text, count=1)


def compare_view(pair):
    kind, kit_path, derived_path = pair
    split = split_liberty if kind == "liberty" else split_lef
    kit_cells, kit_rest = split(read_text(kit_path), kit_path.name)
    derived_cells, derived_rest = split(read_text(derived_path), derived_path.name)
    flops = set()
    kit_dont_use = {}
    derived_dont_use = {}
    if kind == "liberty":
        if "_SLVT_" in kit_path.name:
            flops = {name for name, text in kit_cells.items() if FF_GROUP.search(text)}
        kit_dont_use = {name: dont_use(text) for name, text in kit_cells.items()}
        derived_dont_use = {name: dont_use(text) for name, text in derived_cells.items()}
    if kind == "lef":
        # Blank lines between macros are not part of a cell view.
        kit_rest = re.sub(r"\n\n+", "\n\n", kit_rest)
        derived_rest = re.sub(r"\n\n+", "\n\n", derived_rest)
    return {
        "file": kit_path.name,
        "kind": kind,
        "kit_cells": kit_cells,
        "derived_cells": derived_cells,
        "kit_dont_use": kit_dont_use,
        "derived_dont_use": derived_dont_use,
        "rest_same": kit_rest == derived_rest,
        "flops": flops,
    }


def check_views(report, platform, kit):
    pairs = [("liberty", platform / "lib/NLDM" / name, kit / "lib" / name) for name in LIB_FILES]
    pairs += [("lef", platform / "lef" / name, kit / "lef" / name) for name in CELL_LEFS]
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        views = list(pool.map(compare_view, pairs))

    # Ban rule, recomputed
    names = set().union(*(set(view["kit_cells"]) for view in views))
    rule = {name for name in names if re.search(r"xp33_ASAP7_75t_(R|L|SL)$", name)}
    rule |= set().union(*(view["flops"] for view in views))
    listed_text = read_text(kit / "banned_cells.txt")
    listed = listed_text.split()
    problems = [f"missing from the list: {name}" for name in sorted(rule - set(listed))]
    problems += [f"not banned by the rule: {name}" for name in sorted(set(listed) - rule)]
    if listed != sorted(set(listed)) or listed_text != "".join(f"{name}\n" for name in listed):
        problems.append("the list is not one name a line, sorted and unique")
    report.line("ban_list", f"{len(listed)} listed, {len(rule)} by the rule", not problems, problems)
    banned = rule | set(listed)

    # Don't-use marks
    libraries = [view for view in views if view["kind"] == "liberty"]
    unmarked = []
    marked = []
    checked = 0
    for view in libraries:
        for name in sorted(view["kit_cells"]):
            if name not in view["derived_cells"]:
                if name in banned:
                    checked += 1
                    unmarked.append(f"{view['file']}: {name} missing")
                continue
            value = view["derived_dont_use"][name]
            if name in banned:
                checked += 1
                if value is not True:
                    unmarked.append(f"{view['file']}: {name} lacks dont_use")
            elif value != view["kit_dont_use"][name]:
                change = "marked dont_use" if value else "dont_use changed from the kit"
                marked.append(f"{view['file']}: {name} {change}")
    report.line("liberty_banned", f"{checked} banned cell views, {len(unmarked)} not dont_use",
                not unmarked, unmarked)
    report.line("liberty_others", f"allowed cells with a new dont_use: {len(marked)}", not marked, marked)

    # Every cell of the kit kept, as the kit's text
    for kind in ("liberty", "lef"):
        group = [view for view in views if view["kind"] == kind]
        problems = []
        compared = 0
        for view in group:
            kit_cells = view["kit_cells"]
            derived_cells = view["derived_cells"]
            for name in sorted(set(kit_cells) - set(derived_cells)):
                problems.append(f"{view['file']}: {name} missing")
            for name in sorted(set(derived_cells) - set(kit_cells)):
                problems.append(f"{view['file']}: {name} is not in the kit")
            for name in sorted(set(kit_cells) & set(derived_cells)):
                compared += 1
                derived_text = derived_cells[name]
                kit_text = kit_cells[name]
                if kind == "liberty":
                    derived_text = without_dont_use(derived_text)
                    kit_text = without_dont_use(kit_text)
                if derived_text != kit_text:
                    problems.append(f"{view['file']}: {name} differs from the kit")
            if not view["rest_same"]:
                problems.append(f"{view['file']}: text outside the cells differs from the kit")
        report.line(f"{kind}_kept", f"{len(group)} files, {compared} cell views compared", not problems, problems)


#------------------------------------------------------------------------------
# Extraction rules
#------------------------------------------------------------------------------

def numbers(line):
    words = line.split()
    try:
        return [Decimal(word) for word in words] if len(words) == 4 else None
    except ArithmeticError:
        return None


def check_rules(report, platform, kit):
    kit_lines = read_text(platform / "rcx_patterns.rules").splitlines()
    derived_lines = read_text(kit / "rcx_patterns.rules").splitlines()
    if len(kit_lines) != len(derived_lines):
        report.line("rules_structure", f"{len(derived_lines)} lines, kit {len(kit_lines)}", False)
        return
    capacitance = []
    resistance = []
    structure = []
    scaled = 0
    rows = 0
    table = ""
    for number, (kit_line, derived_line) in enumerate(zip(kit_lines, derived_lines), 1):
        if kit_line.startswith("Metal"):
            table = kit_line
        kit_row = numbers(kit_line)
        derived_row = numbers(derived_line)
        if kit_row is None or derived_row is None or "DIST" in kit_line:
            if kit_line != derived_line:
                structure.append(f"line {number}: {derived_line.strip()}")
            continue
        rows += 1
        if kit_row[3] != derived_row[3]:
            resistance.append(f"line {number} ({table}): resistance {derived_line.split()[3]}, "
                              f"kit {kit_line.split()[3]}")
        if "RESOVER" in table:
            if kit_line != derived_line:
                resistance.append(f"line {number} ({table}): resistance table changed")
            continue
        if kit_row[0] != derived_row[0]:
            structure.append(f"line {number}: distance {derived_line.split()[0]}, kit {kit_line.split()[0]}")
        for column, what in ((1, "coupling"), (2, "fringe")):
            if not close_to(derived_row[column], kit_row[column]):
                capacitance.append(f"line {number} ({table}): {what} {derived_line.split()[column]}, "
                                   f"kit {kit_line.split()[column]}")
            elif kit_row[column] != 0:
                scaled += 1
    report.line("rules_structure", f"{len(kit_lines)} lines, {rows} table rows", not structure, structure)
    report.line("rules_capacitance", f"{scaled} scaled by 1.1", not capacitance, capacitance)
    report.line("rules_resistance", f"{rows} rows, {len(resistance)} changed", not resistance, resistance)


#------------------------------------------------------------------------------
# Layer RC estimates and technology LEF
#------------------------------------------------------------------------------

def option(words, flag):
    if words.count(flag) != 1 or words.index(flag) + 1 >= len(words):
        return None
    return words[words.index(flag) + 1]


def value(text):
    try:
        return Decimal(text)
    except (ArithmeticError, TypeError):
        return None


def check_set_rc(report, platform, kit):
    kit_lines = read_text(platform / "setRC.tcl").splitlines()
    derived_lines = read_text(kit / "setRC.tcl").splitlines()
    capacitance = []
    resistance = []
    if len(kit_lines) != len(derived_lines):
        capacitance.append(f"{len(derived_lines)} lines, kit {len(kit_lines)}")
        derived_lines = []
    scaled = 0
    kept = 0
    for number, (kit_line, derived_line) in enumerate(zip(kit_lines, derived_lines), 1):
        kit_words = kit_line.split()
        derived_words = derived_line.split()
        if "-capacitance" not in kit_words:
            if kit_line != derived_line:
                resistance.append(f"line {number}: {derived_line.strip()}")
            elif "-resistance" in kit_words:
                kept += 1
            continue
        if kit_words[:3] != derived_words[:3]:
            capacitance.append(f"line {number}: {derived_line.strip()}")
            continue
        kit_text = option(kit_words, "-capacitance")
        derived_text = option(derived_words, "-capacitance")
        kit_value = value(kit_text)
        derived_value = value(derived_text)
        if kit_value is None or derived_value is None or not close_to(derived_value, kit_value):
            capacitance.append(f"line {number} ({kit_words[2]}): capacitance {derived_text}, kit {kit_text}")
        else:
            scaled += 1
        kit_text = option(kit_words, "-resistance")
        derived_text = option(derived_words, "-resistance")
        if kit_text is None or value(kit_text) != value(derived_text):
            resistance.append(f"line {number} ({kit_words[2]}): resistance {derived_text}, kit {kit_text}")
        else:
            kept += 1
    report.line("setrc_capacitance", f"{scaled} scaled by 1.1", not capacitance and scaled > 0, capacitance)
    report.line("setrc_resistance", f"{kept} unchanged", not resistance, resistance)


def check_tech_lef(report, platform, kit):
    kit_lines = read_text(platform / "lef" / TECH_LEF).splitlines()
    derived_lines = read_text(kit / "lef" / TECH_LEF).splitlines()
    term = re.compile(r"^\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;")
    problems = []
    if len(kit_lines) != len(derived_lines):
        problems.append(f"{len(derived_lines)} lines, kit {len(kit_lines)}")
        derived_lines = []
    terms = 0
    for number, (kit_line, derived_line) in enumerate(zip(kit_lines, derived_lines), 1):
        kit_term = term.match(kit_line)
        derived_term = term.match(derived_line)
        if kit_term and derived_term and kit_term[1] == derived_term[1]:
            terms += 1
            if not close_to(Decimal(derived_term[2]), Decimal(kit_term[2])):
                problems.append(f"line {number}: {derived_line.strip()}")
        elif kit_line != derived_line:
            problems.append(f"line {number}: {derived_line.strip()}")
    figure = f"{terms} capacitance terms scaled" if terms else "no capacitance term, file unchanged"
    report.line("tech_lef", figure, not problems, problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", type=Path)
    parser.add_argument("kit", type=Path)
    args = parser.parse_args()

    report = Report()
    expected = [f"lib/{name}" for name in LIB_FILES] + [f"lef/{name}" for name in CELL_LEFS + [TECH_LEF]]
    expected += ["rcx_patterns.rules", "setRC.tcl", "banned_cells.txt"]
    missing = [name for name in expected if not (args.kit / name).is_file()]
    report.line("files", f"{len(expected) - len(missing)} of {len(expected)} present", not missing, missing)
    if missing:
        print("check_kit: derived files missing")
        return 2

    try:
        check_views(report, args.platform, args.kit)
        check_rules(report, args.platform, args.kit)
        check_set_rc(report, args.platform, args.kit)
        check_tech_lef(report, args.platform, args.kit)
    except ReadError as error:
        print(f"check_kit: {error}")
        return 2

    print(f"check_kit: {report.failures} of {report.checks} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
