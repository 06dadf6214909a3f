#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_masks.py
# Mask layers of two GDS files compared
#------------------------------------------------------------------------------
"""Compare two GDS files of the block layer by layer and cell placement by
cell placement. A metal-only change may touch the routing layers alone
(M1 to M7 and V1 to V6 with their pin, label and net datatypes). Every other
layer, the power grid above M7 included, and every cell placed in the top
cell must be equal. Each miss is printed on a line starting with MISS, and
the exit status is 1 if there is any."""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

ROUTING_METALS = range(1, 8)
ROUTING_VIAS = range(1, 7)
ROUTING_PURPOSES = {"drawing", "pin", "label", "net"}
LIMIT = 20
LAYOUTS = []


class Report:
    def __init__(self):
        self.misses = []
        self.lines = []

    def miss(self, text):
        self.misses.append(text)
        self.emit("MISS  " + text)

    def note(self, text):
        self.emit("      " + text)

    def emit(self, text):
        self.lines.append(text)
        print(text, flush=True)


#------------------------------------------------------------------------------
# Layer names and classes
#------------------------------------------------------------------------------

def read_layer_names(tech):
    """Layer names of the kit's layer properties, and of the technology's
    LEF/DEF layer map for the layers that the properties do not name."""
    names = {}
    root = ElementTree.parse(tech).getroot()
    mapping = root.findtext(".//lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping):
        names[(int(layer), int(datatype))] = name

    properties = root.findtext("layer-properties_file")
    if not properties:
        raise ValueError(f"{tech} names no layer properties file")
    properties = os.path.join(os.path.dirname(tech), properties)
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)\s*/\s*(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
    return names


def layer_class(name, spec, allowed):
    """routing, grid (the power grid above M7 and V6) or base. A list of
    allowed layers takes the place of the routing set."""
    match = re.match(r"([MV])(\d+)(?:[ .](\w+))?$", name or "")
    if match:
        level = int(match.group(2))
        routing = ROUTING_METALS if match.group(1) == "M" else ROUTING_VIAS
        if level > max(routing):
            return "grid"
    if allowed is not None:
        return "routing" if spec in allowed or (match and match.group(1) + match.group(2) in allowed) else "base"
    if not match:
        return "base"
    purpose = (match.group(3) or "drawing").lower()
    return "routing" if level in routing and purpose in ROUTING_PURPOSES else "base"


#------------------------------------------------------------------------------
# Cell placements
#------------------------------------------------------------------------------

def wiring_cells(layout, wiring_layers):
    """Cells that hold metal and via shapes alone (the router's vias). The
    macros have no layout in the GDS, and their empty cells count as placed
    cells."""
    indexes = [index for index in layout.layer_indexes()
               if (layout.get_info(index).layer, layout.get_info(index).datatype) not in wiring_layers]
    return {cell.cell_index() for cell in layout.each_cell()
            if not cell.bbox().empty() and all(cell.bbox(index).empty() for index in indexes)}


def placements(layout, top, wiring):
    placed = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index in wiring:
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            placed[(instance.cell.name, placement_text(trans, layout.dbu))] += 1
    return placed


def placement_text(trans, dbu):
    rotation = {0: "R0", 90: "R90", 180: "R180", 270: "R270"}[int(round(trans.angle)) % 360]
    mirror = "MX " if trans.is_mirror() else ""
    return f"({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) {mirror}{rotation}"


def compare_placements(placed_a, placed_b, report):
    only_a = placed_a - placed_b
    only_b = placed_b - placed_a
    lines = []

    # A master changed in place
    by_place_b = collections.defaultdict(list)
    for name, where in only_b.elements():
        by_place_b[where].append(name)
    for name, where in list(only_a.elements()):
        if by_place_b.get(where):
            other = by_place_b[where].pop()
            lines.append(f"cell {name} at {where} is {other} in B")
            only_a[(name, where)] -= 1
            only_b[(other, where)] -= 1
    only_a += collections.Counter()
    only_b += collections.Counter()

    # The same master moved
    by_name_b = collections.defaultdict(list)
    for name, where in only_b.elements():
        by_name_b[name].append(where)
    for name, where in list(only_a.elements()):
        if by_name_b.get(name):
            other = by_name_b[name].pop(0)
            lines.append(f"cell {name} at {where} moved to {other}")
            only_a[(name, where)] -= 1
            only_b[(name, other)] -= 1
    only_a += collections.Counter()
    only_b += collections.Counter()

    lines += [f"cell {name} at {where} is missing in B" for name, where in only_a.elements()]
    lines += [f"cell {name} at {where} is new in B" for name, where in only_b.elements()]
    for line in lines[:LIMIT]:
        report.miss(line)
    if len(lines) > LIMIT:
        report.miss(f"{len(lines)} cell placements in all differ")
    return len(lines)


def compare_masters(layout_a, layout_b, wiring_a, top_a, report):
    """Cells of the same name must hold the same shapes and children."""
    differ = []
    for cell_a in layout_a.each_cell():
        if cell_a.cell_index() in wiring_a or cell_a.cell_index() == top_a.cell_index():
            continue
        cell_b = layout_b.cell(cell_a.name)
        if cell_b is None:
            continue
        content = []
        for layout, cell in ((layout_a, cell_a), (layout_b, cell_b)):
            shapes = {}
            for index in layout.layer_indexes():
                items = sorted(str(shape) for shape in cell.shapes(index).each())
                if items:
                    info = layout.get_info(index)
                    shapes[(info.layer, info.datatype)] = items
            children = sorted((instance.cell.name, placement_text(trans, layout.dbu))
                              for instance in cell.each_inst() for trans in instance.cell_inst.each_cplx_trans())
            content.append((shapes, children))
        if content[0] != content[1]:
            differ.append(cell_a.name)
    for name in differ[:LIMIT]:
        report.miss(f"cell {name} holds other shapes or children in B")
    if len(differ) > LIMIT:
        report.miss(f"{len(differ)} cells in all hold other shapes or children in B")


#------------------------------------------------------------------------------
# Layers
#------------------------------------------------------------------------------

def texts(top, index):
    found = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare_layer(spec):
    layout_a, layout_b = LAYOUTS
    top_a, top_b = layout_a.top_cell(), layout_b.top_cell()
    index_a = layout_a.find_layer(*spec)
    index_b = layout_b.find_layer(*spec)
    if index_a is None or index_b is None:
        raise RuntimeError("layer not set up in both layouts")
    if top_a.bbox(index_a).empty() and top_b.bbox(index_b).empty():
        return spec, 0, 0, 0.0, 0
    store = db.DeepShapeStore()
    region_a = db.Region(top_a.begin_shapes_rec(index_a), store)
    region_b = db.Region(top_b.begin_shapes_rec(index_b), store)
    difference = region_a ^ region_b
    area = difference.area() * layout_a.dbu ** 2
    texts_a = texts(top_a, index_a)
    texts_b = texts(top_b, index_b)
    changed_texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    shapes_a = region_a.count() + sum(texts_a.values())
    shapes_b = region_b.count() + sum(texts_b.values())
    return spec, shapes_a, shapes_b, area, (0 if difference.is_empty() else 1) + changed_texts


def compare_layers(specs, threads):
    """Layers in parallel, each in a process of its own. The processes are
    forked after both files are read, so they share the layouts."""
    results = {}
    context = multiprocessing.get_context("fork")
    with context.Pool(max(threads, 1)) as pool:
        jobs = {spec: pool.apply_async(compare_layer, (spec,)) for spec in specs}
        for spec, job in jobs.items():
            try:
                results[spec] = job.get()[1:]
            except Exception as error:
                results[spec] = error
    return results


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a", help="layout before the change")
    parser.add_argument("gds_b", help="layout after the change")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit, with its layer properties")
    parser.add_argument("--out", help="write the table also to this file")
    parser.add_argument("--allow", help="comma list of layers that may change (names such as M2, or 20/0), "
                                        "in place of M1 to M7 and V1 to V6")
    parser.add_argument("--threads", type=int, default=4, help="processes for the layers")
    args = parser.parse_args()

    started = time.time()
    report = Report()
    report.emit(f"check_masks: A {args.gds_a}")
    report.emit(f"check_masks: B {args.gds_b}")
    allowed = None
    if args.allow:
        allowed = {item.strip() for item in args.allow.split(",") if item.strip()}

    # Inputs
    try:
        names = read_layer_names(args.tech)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        report.miss(f"layer names cannot be read: {error}")
        return finish(report, args, started)
    layouts = []
    for path in (args.gds_a, args.gds_b):
        layout = db.Layout()
        try:
            layout.read(path)
        except (RuntimeError, OSError) as error:
            report.miss(f"{path} cannot be read: {error}")
            return finish(report, args, started)
        if len(layout.top_cells()) != 1:
            report.miss(f"{path} has {len(layout.top_cells())} top cells, not one")
            return finish(report, args, started)
        layouts.append(layout)
    layout_a, layout_b = layouts
    top_a, top_b = layout_a.top_cell(), layout_b.top_cell()
    if top_a.name != top_b.name:
        report.miss(f"top cell {top_a.name} in A, {top_b.name} in B")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        report.miss(f"database unit {layout_a.dbu} um in A, {layout_b.dbu} um in B")
        return finish(report, args, started)
    report.note(f"read in {time.time() - started:.0f} s: {top_a.child_instances()} instances in A, "
                f"{top_b.child_instances()} in B")

    # Cell placements
    specs = sorted({(info.layer, info.datatype) for layout in layouts
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    wiring_layers = {spec for spec in specs if re.match(r"[MV][1-9]\b", names.get(spec, ""))}
    wiring_a = wiring_cells(layout_a, wiring_layers)
    wiring_b = wiring_cells(layout_b, wiring_layers)
    placed_a = placements(layout_a, top_a, wiring_a)
    placed_b = placements(layout_b, top_b, wiring_b)
    moved = compare_placements(placed_a, placed_b, report)
    compare_masters(layout_a, layout_b, wiring_a, top_a, report)
    report.note(f"cell placements: {sum(placed_a.values())} in A, {sum(placed_b.values())} in B, {moved} differ "
                f"(router vias left to the layer comparison: {len(wiring_a)} cells in A, {len(wiring_b)} in B)")

    # Layer by layer
    for layout in layouts:
        for spec in specs:
            layout.layer(*spec)
    LAYOUTS[:] = layouts
    results = compare_layers(specs, args.threads)
    rows = []
    for spec in specs:
        name = names.get(spec, "unnamed")
        kind = layer_class(names.get(spec), f"{spec[0]}/{spec[1]}", allowed)
        if isinstance(results[spec], Exception):
            report.miss(f"layer {name} ({spec[0]}/{spec[1]}) cannot be compared: {results[spec]}")
            rows.append((name, spec, kind, "-", "-", "-", "MISS"))
            continue
        shapes_a, shapes_b, area, changes = results[spec]
        differs = changes > 0 or shapes_a != shapes_b
        if not differs:
            verdict = "same"
        elif kind == "routing":
            verdict = "changed"
        else:
            verdict = "MISS"
            report.miss(f"layer {name} ({spec[0]}/{spec[1]}, {kind}) differs: shapes {shapes_a} in A, "
                        f"{shapes_b} in B, XOR {area:.4f} um2")
        rows.append((name, spec, kind, shapes_a, shapes_b, area, verdict))
    report.note(f"layers compared in {time.time() - started:.0f} s from the start, {args.threads} processes")

    # Table
    report.emit("")
    report.emit(f"{'layer':<17} {'L/D':<8} {'class':<8} {'shapes A':>10} {'shapes B':>10} {'XOR um2':>12}  verdict")
    for name, spec, kind, shapes_a, shapes_b, area, verdict in rows:
        area_text = f"{area:.4f}" if isinstance(area, float) else area
        report.emit(f"{name:<17} {f'{spec[0]}/{spec[1]}':<8} {kind:<8} {shapes_a:>10} {shapes_b:>10} "
                    f"{area_text:>12}  {verdict}")
    changed = [f"{name} ({spec[0]}/{spec[1]})" for name, spec, _, _, _, _, verdict in rows if verdict == "changed"]
    report.emit("")
    report.note(f"routing layers changed: {', '.join(changed) if changed else 'none'}")
    return finish(report, args, started)


def finish(report, args, started):
    report.emit(f"check_masks: {time.time() - started:.0f} s")
    if report.misses:
        report.emit(f"check_masks: FAIL, {len(report.misses)} misses")
        status = 1
    else:
        report.emit("check_masks: PASS")
        status = 0
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(report.lines) + "\n")
    return status


try:
    import klayout.db as db
except ImportError as error:
    print(f"MISS  the klayout Python module is missing under {sys.executable} ({error})")
    sys.exit(1)

if __name__ == "__main__":
    sys.exit(main())
