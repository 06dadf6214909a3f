#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_boundary.py
# Layout shapes within the die, port buffers beside pins
#------------------------------------------------------------------------------
"""Hold the final layout to its die: no shape of the DEF (with the LEF
geometry of every placed cell) or of the GDS lies past the die, no pin or
obstruction of the abstract lies past its SIZE box, which equals the die, and
every signal port has its buffer within a limit of its pin. Every miss is
printed, and the exit status is 1 if there is any.

The list of far ports holds one port a line, followed by its reason, and #
starts a comment. A port without a buffer passes only when its reason begins
with the word unbuffered. A listed port whose buffer is within the limit, or
that the DEF lacks, is a miss.

The DEF and GDS parts need the klayout Python module, and fail where it is
missing."""

import argparse
import os
import sys
import time

BLOCK = "alnair_rob"
BUFFER_PREFIX = "BUF"
BUFFER_LIMIT_UM = 10.0
SHOWN = 10
EDGES = ("west", "east", "south", "north")

# KLayout layer naming for the DEF, one datatype per kind of shape
SPECIAL_SUFFIX, SPECIAL_DATATYPE = ".SPNET", 6
VIA_SUFFIX, VIA_DATATYPE = ".VIA", 7
OUTLINE_LAYER = "OUTLINE"
VIA_CELL_PREFIX = "VIA_"


class Report:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print("MISS  " + text)

    def note(self, text):
        print("      " + text)


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def klayout_db(report, keyword):
    try:
        import klayout.db as db
    except ImportError as error:
        report.miss(f"{keyword} the klayout Python module is missing under {sys.executable} ({error})")
        return None
    return db


#------------------------------------------------------------------------------
# Overhang bookkeeping
#------------------------------------------------------------------------------

class Overhangs:
    """Shapes past a box, gathered per layer in database units."""

    def __init__(self, box, scale):
        self.box = box
        self.scale = scale
        self.layers = {}

    def add(self, layer, left, bottom, right, top, where):
        x1, y1, x2, y2 = self.box
        past = {"west": x1 - left, "east": right - x2, "south": y1 - bottom, "north": top - y2}
        worst = max(past.values())
        if worst <= 0:
            return
        entry = self.layers.setdefault(layer, {"count": 0, "edges": {}, "worst": 0, "example": None})
        entry["count"] += 1
        for edge, distance in past.items():
            if distance > 0:
                entry["edges"][edge] = max(entry["edges"].get(edge, 0), distance)
        if worst > entry["worst"]:
            entry["worst"] = worst
            entry["example"] = ((left, bottom, right, top), where)

    def report(self, report, keyword, limit_name):
        for layer in sorted(self.layers):
            entry = self.layers[layer]
            edges = ", ".join(f"{edge} {number(entry['edges'][edge] * self.scale)}"
                              for edge in EDGES if edge in entry["edges"])
            (left, bottom, right, top), where = entry["example"]
            where = where() if callable(where) else where
            plural = "shape" if entry["count"] == 1 else "shapes"
            report.miss(f"{keyword} {layer}: {entry['count']} {plural} past the {limit_name}, "
                        f"up to {number(entry['worst'] * self.scale)} um ({edges}), such as "
                        f"({number(left * self.scale)}, {number(bottom * self.scale)})-"
                        f"({number(right * self.scale)}, {number(top * self.scale)})"
                        + (f" {where}" if where else ""))


def scan_layout(db, layout, cell, overhangs, layer_name):
    """Adds every shape of the cell's tree that reaches past the die."""
    box = db.Box(*overhangs.box)
    clean = 0
    for index in layout.layer_indexes():
        bounds = cell.bbox(index)
        if bounds.empty():
            continue
        if box.contains(bounds.p1) and box.contains(bounds.p2):
            clean += 1
            continue
        name = layer_name(layout.get_info(index))
        ring = db.Region(bounds.enlarged(1, 1)) - db.Region(box)
        shapes = db.RecursiveShapeIterator(layout, cell, index, ring, True)
        while not shapes.at_end():
            shape_box = shapes.shape().bbox().transformed(shapes.trans())
            overhangs.add(name, shape_box.left, shape_box.bottom, shape_box.right, shape_box.top,
                          describe(shapes.shape(), shapes.path()))
            shapes.next()
    return clean


def describe(shape, path):
    """Names the instance, via or net of a shape, when it is asked for."""

    def text():
        words = []
        if path:
            first = path[0].inst()
            master = first.cell.name
            if master.startswith(VIA_CELL_PREFIX):
                words.append(f"in via {master[len(VIA_CELL_PREFIX):]}")
            else:
                name = first.property(1)
                words.append(f"in {name} ({master})" if name else f"in {master}")
        net = shape.property(1)
        if net:
            words.append(f"of net {net}")
        return " ".join(words)

    return text


#------------------------------------------------------------------------------
# DEF header and LEF sizes
#------------------------------------------------------------------------------

def read_die(def_path):
    """DIEAREA of a DEF in um, as (x1, y1, x2, y2), read from its header."""
    units = 1000
    with open(def_path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                xs, ys = values[0::2], values[1::2]
                if len(xs) < 2:
                    return None
                return tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
    return None


def read_lef_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def unreadable(paths, report, keyword):
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        report.miss(f"{keyword} cannot read {path}")
    return bool(missing)


#------------------------------------------------------------------------------
# DEF shapes
#------------------------------------------------------------------------------

def check_def_shapes(def_path, lef_paths, report):
    """Every shape of the DEF, placed cells included, within DIEAREA. Returns
    the die in um, or None when the DEF can't be read."""
    keyword = "boundary def:"
    start = time.time()
    if unreadable([def_path] + list(lef_paths), report, keyword):
        return None
    die = read_die(def_path)
    if die is None:
        report.miss(f"{keyword} {def_path} has no DIEAREA")
        return None
    db = klayout_db(report, keyword)
    if db is None:
        return die

    config = db.LEFDEFReaderConfiguration()
    config.lef_files = list(lef_paths)
    config.read_lef_with_def = False
    # LEF geometry for every macro: the kit's LEFs name a FOREIGN cell, and by
    # default KLayout then leaves each master empty and waits for its GDS.
    config.macro_resolution_mode = 1
    config.special_routing_suffix = SPECIAL_SUFFIX
    config.special_routing_datatype = SPECIAL_DATATYPE
    config.via_geometry_suffix = VIA_SUFFIX
    config.via_geometry_datatype = VIA_DATATYPE
    config.cell_outline_layer = OUTLINE_LAYER
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        report.miss(f"{keyword} cannot read {def_path}: {str(error).splitlines()[0]}")
        return die

    tops = layout.top_cells()
    if len(tops) != 1:
        report.miss(f"{keyword} {def_path} gave {len(tops)} top cells")
        return die
    top = tops[0]
    drawn = [index for index in layout.layer_indexes()
             if layout.get_info(index).name != OUTLINE_LAYER and not top.bbox(index).empty()]
    if not drawn:
        report.miss(f"{keyword} {def_path} gave no shapes besides the die outline")
        return die

    # Masters that the LEFs don't hold come out empty.
    empty = sorted({inst.cell.name for inst in top.each_inst() if inst.cell.bbox().empty()})
    if empty:
        report.miss(f"{keyword} masters without LEF geometry: {', '.join(empty[:SHOWN])}"
                    + (f" and {len(empty) - SHOWN} more" if len(empty) > SHOWN else ""))

    # KLayout draws DIEAREA on OUTLINE in the top cell, where it coincides
    # with the die and is never reported. OUTLINE is still scanned, because it
    # also holds the outline of every placed cell.
    scale = layout.dbu
    overhangs = Overhangs(tuple(round(value / scale) for value in die), scale)
    clean = scan_layout(db, layout, top, overhangs, lambda info: info.name or str(info))
    overhangs.report(report, keyword, "die")
    report.note(f"def: die ({number(die[0])}, {number(die[1])})-({number(die[2])}, {number(die[3])}) um, "
                f"layers with shapes {clean + len(overhangs.layers)}, past the die {len(overhangs.layers)}, "
                f"{time.time() - start:.1f} s")
    return die


#------------------------------------------------------------------------------
# GDS shapes
#------------------------------------------------------------------------------

def check_gds(gds_path, die, report, top=BLOCK):
    keyword = "boundary gds:"
    start = time.time()
    if unreadable([gds_path], report, keyword):
        return
    if die is None:
        report.miss(f"{keyword} no die to check {gds_path} against")
        return
    db = klayout_db(report, keyword)
    if db is None:
        return
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        report.miss(f"{keyword} cannot read {gds_path}: {str(error).splitlines()[0]}")
        return
    if not layout.has_cell(top):
        report.miss(f"{keyword} {gds_path} has no cell {top}")
        return
    cell = layout.cell(top)
    if cell.bbox().empty():
        report.miss(f"{keyword} cell {top} of {gds_path} has no shapes")
        return

    scale = layout.dbu
    overhangs = Overhangs(tuple(round(value / scale) for value in die), scale)
    clean = scan_layout(db, layout, cell, overhangs, lambda info: f"{info.layer}/{info.datatype}")
    overhangs.report(report, keyword, "die")
    report.note(f"gds: cell {top}, layers with shapes {clean + len(overhangs.layers)}, "
                f"past the die {len(overhangs.layers)}, {time.time() - start:.1f} s")


#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------

def lef_tokens(path):
    with open(path) as lines:
        for line in lines:
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield word


def read_abstract(lef_path, macro):
    """SIZE, ORIGIN and the PIN and OBS shapes of one macro, in um."""
    found = {"size": None, "origin": (0.0, 0.0), "shapes": [], "unread": []}
    tokens = list(lef_tokens(lef_path))
    index = 0
    inside = False
    owner = None
    layer = None

    def statement(at):
        end = tokens.index(";", at)
        return tokens[at:end], end + 1

    while index < len(tokens):
        word = tokens[index]
        if not inside:
            if word == "PROPERTYDEFINITIONS":
                while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 2
            elif word == "MACRO" and index + 1 < len(tokens):
                inside = tokens[index + 1] == macro
                index += 2
            else:
                index += 1
            continue

        if word == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if following == macro:
                break
            if owner and owner.startswith("pin ") and following == owner[4:]:
                owner = None
                index += 2
            else:
                index += 1
            continue
        if word == "PIN":
            owner = "pin " + tokens[index + 1]
            index += 2
        elif word == "OBS":
            owner = "OBS"
            layer = None
            index += 1
        elif word == "PORT":
            layer = None
            index += 1
        elif word in ("SIZE", "ORIGIN"):
            words, index = statement(index)
            if word == "SIZE":
                found["size"] = (float(words[1]), float(words[3]))
            else:
                found["origin"] = (float(words[1]), float(words[2]))
        elif word == "LAYER" and owner:
            words, index = statement(index)
            layer = words[1]
        elif word in ("RECT", "POLYGON") and owner:
            words, index = statement(index)
            values = [float(value) for value in words[1:] if value != "MASK"]
            if words[1:2] == ["MASK"]:
                values = values[1:]
            xs, ys = values[0::2], values[1::2]
            found["shapes"].append((layer, owner, (min(xs), min(ys), max(xs), max(ys))))
        elif word in ("VIA", "PATH") and owner:
            words, index = statement(index)
            found["unread"].append((word, owner))
        else:
            words, index = statement(index)
    return found if inside else None


def check_abstract(lef_path, die, report, macro=BLOCK):
    keyword = "boundary abstract:"
    if unreadable([lef_path], report, keyword):
        return
    try:
        found = read_abstract(lef_path, macro)
    except (ValueError, IndexError) as error:
        report.miss(f"{keyword} cannot parse {lef_path}: {error}")
        return
    if found is None:
        report.miss(f"{keyword} {lef_path} has no MACRO {macro}")
        return
    if found["size"] is None:
        report.miss(f"{keyword} MACRO {macro} has no SIZE")
        return
    if not found["shapes"]:
        report.miss(f"{keyword} MACRO {macro} has no PIN or OBS shapes")
    for kind, owner in found["unread"][:SHOWN]:
        report.miss(f"{keyword} {kind} of {owner} is not checked")

    width, height = found["size"]
    if die is not None:
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
            report.miss(f"{keyword} SIZE {number(width)} BY {number(height)} is not the die, "
                        f"{number(die_width)} by {number(die_height)} um")
    else:
        report.miss(f"{keyword} no die to compare SIZE with")

    # Geometry moves by ORIGIN when placed, so SIZE starts at minus ORIGIN.
    scale = 1000
    origin_x, origin_y = found["origin"]
    box = tuple(round(value * scale) for value in (-origin_x, -origin_y, width - origin_x, height - origin_y))
    overhangs = Overhangs(box, 1 / scale)
    for layer, owner, (x1, y1, x2, y2) in found["shapes"]:
        overhangs.add(layer, round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale),
                      f"of {owner}")
    overhangs.report(report, keyword, "SIZE box")
    pins = len({owner for _, owner, _ in found["shapes"] if owner != "OBS"})
    report.note(f"abstract: SIZE {number(width)} BY {number(height)}, {pins} pins, "
                f"{len(found['shapes'])} shapes, layers past the SIZE box {len(overhangs.layers)}")


#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------

# DEF orientation as a map of (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")


def unbuffered_reason(reason):
    words = (reason or "").split()
    return bool(words) and words[0].rstrip(",.;:") == "unbuffered"


def read_far_ports(path, report):
    ports = {}
    if unreadable([path], report, "port buffer:"):
        return ports
    with open(path) as lines:
        for line in lines:
            words = line.split("#", 1)[0].split(None, 1)
            if words:
                ports[words[0]] = words[1].strip() if len(words) > 1 else ""
    return ports


def parse_pin(words):
    pin = {"name": words[1], "net": None, "special": False, "use": "SIGNAL", "shape": None, "place": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "SPECIAL":
            pin["special"] = True
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word in ("LAYER", "POLYGON") and pin["shape"] is None:
            points = []
            index += 1
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    points.append((int(words[index + 1]), int(words[index + 2])))
                    index += 4
                else:
                    index += 1
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            pin["shape"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            continue
        elif word in PLACEMENTS and pin["place"] is None:
            pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        index += 1
    return pin


def parse_component(words):
    for index, word in enumerate(words):
        if word in PLACEMENTS:
            return words[2], (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return words[2], None


def connections(words, into):
    """Instance pins of a net statement, up to its first option. Returns True
    once the connection list is complete."""
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return True
        if word == "(":
            into.append((words[index + 1], words[index + 2]))
            index += 3
            while index < len(words) and words[index] != ")":
                index += 1
        index += 1
    return False


def read_ports(def_path):
    """Streams the DEF: signal pins, placed components and the connections of
    the pins' nets."""
    units = 1000
    pins = []
    components = {}
    nets = {}
    section = None
    statement = []
    wanted = set()
    collecting = None

    with open(def_path) as lines:
        for line in lines:
            stripped = line.lstrip()
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    collecting = None
                    if words[1] in wanted:
                        found = nets.setdefault(words[1], [])
                        if not connections(words[2:], found):
                            collecting = found
                    continue
                if collecting is not None:
                    if connections(stripped.split(), collecting):
                        collecting = None
                    continue
                if stripped.startswith("END NETS"):
                    break
                continue

            if section in ("PINS", "COMPONENTS"):
                if stripped.startswith("END "):
                    section = None
                    continue
                statement.extend(stripped.split())
                if statement and statement[-1] == ";":
                    if statement[0] == "-":
                        if section == "PINS":
                            pin = parse_pin(statement)
                            pins.append(pin)
                            if pin["net"]:
                                wanted.add(pin["net"])
                        else:
                            components[statement[1]] = parse_component(statement)
                    statement = []
                continue

            words = stripped.split(None, 4)
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] in ("PINS", "COMPONENTS", "NETS"):
                section = words[0]
                statement = []
    return units, pins, components, nets


def pin_edge(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_port_buffers(def_path, lef_paths, report, limit_um=BUFFER_LIMIT_UM, far_ports=None):
    keyword = "port buffer:"
    start = time.time()
    if unreadable([def_path] + list(lef_paths), report, keyword):
        return
    listed = read_far_ports(far_ports, report) if far_ports else {}
    sizes = read_lef_sizes(lef_paths)
    die = read_die(def_path)
    if die is None:
        report.miss(f"{keyword} {def_path} has no DIEAREA")
        return
    try:
        units, pins, components, nets = read_ports(def_path)
    except (ValueError, IndexError) as error:
        report.miss(f"{keyword} cannot parse {def_path}: {error}")
        return

    ports = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    if not ports:
        report.miss(f"{keyword} {def_path} has no signal ports")
        return

    far = []
    excused = 0
    unbuffered = []
    worst = {}
    names = set()
    for port in ports:
        name = port["name"]
        plain = name.replace("\\", "")
        names.update((name, plain))
        reason = listed.get(name, listed.get(plain))
        if port["shape"] is None or port["place"] is None:
            report.miss(f"{keyword} port {plain} has no placed shape")
            continue
        x, y, orient = port["place"]
        dx, dy = ORIENTATIONS[orient](*port["shape"])
        pin_point = ((x + dx) / units, (y + dy) / units)
        edge = pin_edge(pin_point, die)

        loads = [(inst, pin) for inst, pin in nets.get(port["net"], []) if inst != "PIN"]
        master, place = components.get(loads[0][0], (None, None)) if len(loads) == 1 else (None, None)
        if master is None or not master.startswith(BUFFER_PREFIX) or place is None:
            if len(loads) == 1:
                why = f"its only load is {loads[0][0]} ({master})" if master else f"{loads[0][0]} is not placed"
            else:
                why = f"its net {port['net']} has {len(loads)} instance pins"
            unbuffered.append((plain, edge, why, reason))
            continue
        if master not in sizes:
            report.miss(f"{keyword} no LEF size for {master}, the buffer of {plain}")
            continue

        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (place[0] / units + width / 2, place[1] / units + height / 2)
        distance = abs(centre[0] - pin_point[0]) + abs(centre[1] - pin_point[1])
        buffer = loads[0][0].replace("\\", "")
        if distance > worst.get(edge, (-1,))[0]:
            worst[edge] = (distance, plain, buffer)
        if unbuffered_reason(reason):
            report.miss(f"{keyword} {plain} is listed as unbuffered, but it has the buffer {buffer} "
                        f"at {distance:.2f} um")
        elif distance > limit_um:
            if reason is None:
                far.append((distance, plain, edge, buffer))
            else:
                excused += 1
        elif reason is not None:
            report.miss(f"{keyword} {plain} is listed as a far port, but its buffer {buffer} "
                        f"is {distance:.2f} um from its pin")

    far.sort(reverse=True)
    for distance, plain, edge, buffer in far[:SHOWN]:
        report.miss(f"{keyword} {plain} ({edge}) is {distance:.2f} um from its buffer {buffer}, "
                    f"the limit is {number(limit_um)}")
    if len(far) > SHOWN:
        report.miss(f"{keyword} {len(far)} ports in all are beyond {number(limit_um)} um of their buffer")

    accepted = []
    refused = []
    for plain, edge, why, reason in unbuffered:
        if unbuffered_reason(reason):
            accepted.append(plain)
        else:
            refused.append((plain, edge, why, reason))
    for plain, edge, why, reason in refused[:SHOWN]:
        listed_as = ", and its line does not say unbuffered" if reason is not None else ""
        report.miss(f"{keyword} {plain} ({edge}) has no port buffer: {why}{listed_as}")
    if len(refused) > SHOWN:
        report.miss(f"{keyword} {len(refused)} ports in all have no port buffer")

    for name in sorted(set(listed) - names):
        report.miss(f"{keyword} {name} is listed as a far port, but the DEF has no such port")

    report.note(f"ports: {len(ports)} signal ports, {len(far)} beyond {number(limit_um)} um, "
                f"{excused} more excused, {len(unbuffered)} without a buffer, {len(listed)} listed, "
                f"{time.time() - start:.1f} s")
    for edge in EDGES:
        if edge in worst:
            distance, plain, buffer = worst[edge]
            report.note(f"ports: worst on the {edge} edge {distance:.2f} um, {plain} to {buffer}")
    if unbuffered:
        report.note("ports without a buffer: " + ", ".join(plain for plain, *_ in unbuffered))


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--gds", help="final GDS")
    parser.add_argument("--top", default=BLOCK, help="top cell of the GDS and MACRO of the abstract")
    parser.add_argument("--die", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="die in um for the GDS and the abstract, by default the DEF's DIEAREA")
    parser.add_argument("--abstract", help="abstract LEF of the block")
    parser.add_argument("--far-ports", help="ports allowed far from or without their buffer, one a line")
    parser.add_argument("--buffer-limit", type=float, default=BUFFER_LIMIT_UM, help="port to buffer, um")
    args = parser.parse_args()

    report = Report()
    print(f"check_boundary: {args.def_file}")
    die = check_def_shapes(args.def_file, args.lef, report)
    if args.die:
        die = tuple(args.die)
    if args.gds:
        check_gds(args.gds, die, report, top=args.top)
    if args.abstract:
        check_abstract(args.abstract, die, report, macro=args.top)
    check_port_buffers(args.def_file, args.lef, report, limit_um=args.buffer_limit, far_ports=args.far_ports)

    if report.misses:
        print(f"check_boundary: FAIL, {len(report.misses)} misses")
        sys.exit(1)
    print("check_boundary: PASS")


if __name__ == "__main__":
    main()
