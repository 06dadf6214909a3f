#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_floorplan.py
# Placed layout against the floorplan targets
#------------------------------------------------------------------------------
"""Hold a placed DEF and the layout settings to the floorplan targets:
utilization at freeze, keep-outs and fences, pin sides and the pass-through
bit order, macro orientation and edges, the core's inset, and routing
layers. On a routed layout, --boundary adds the die boundary of
check_boundary.py. After a metal-only change, --eco-record holds the spares
that the change used to its record. Every miss is printed, and the exit
status is 1 if there is any."""

import argparse
import re
import sys

import check_boundary as boundary
import spare_plan

# Edge of each port, by name
PIN_EDGES = [
    (r"rx_|hdr_|clk_core$|rst_core_n$|scan_en$|scan_mode$|scan_in\b", "west"),
    (r"wcmd_|wdat_|cp_|evt_|scan_out\b", "east"),
    (r"txp_in_|clk_tx$|rst_tx_n$", "north"),
    (r"txp_out_", "south"),
]
SUPPLY_NETS = {"VDD", "VSS"}
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
PASS_THROUGH_BITS = [("data", 512), ("ctrl", 64)]
FENCES = ("passthru_stage1", "passthru_stage2")
ROW_HEIGHT = 0.270


class Report:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print("MISS  " + text)

    def note(self, text):
        print("      " + text)


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

def read_settings(paths):
    """Scalar settings of config.tcl, and of a grade's settings read after
    it, where a later file's setting wins."""
    if isinstance(paths, str):
        paths = [paths]
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match and not match.group(2).startswith(("[", "{", "$")):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_lef_pins(paths):
    """Direction of each signal pin, by master."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / units for v in box.groups())

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    design["rows"] = [(int(x) / units, int(y) / units, int(n) * int(sx) / units) for x, y, n, _, sx, _ in rows]
    if design["rows"]:
        design["core"] = (min(x for x, _, _ in design["rows"]), min(y for _, y, _ in design["rows"]),
                          max(x + width for x, _, width in design["rows"]),
                          max(y for _, y, _ in design["rows"]) + ROW_HEIGHT)
    else:
        design["core"] = design["die"]

    components = []
    body = section(text, "COMPONENTS") or ""
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        region = re.search(r"\+\s+REGION\s+(\S+)", rest)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "region": region.group(1) if region else None,
        })
    design["components"] = components

    pins = {}
    body = section(text, "PINS") or ""
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        shape = re.search(r"\+\s+LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        name = match.group(1).replace("\\", "")
        pins[name] = {
            "left": (int(place.group(2)) + int(shape.group(1))) / units if place and shape else None,
            "net": match.group(2),
            "layers": layers,
            "special": "+ SPECIAL" in entry,
            "direction": direction.group(1) if direction else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    design["pins"] = pins

    blockages = []
    body = section(text, "BLOCKAGES") or ""
    for entry in body.split(";"):
        if "PLACEMENT" not in entry:
            continue
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            blockages.append({"soft": "SOFT" in entry,
                              "box": tuple(int(v) / units for v in rect.groups())})
    design["blockages"] = blockages

    regions = {}
    body = section(text, "REGIONS") or ""
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)(.*)", entry, re.S)
        if not match:
            continue
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        kind = re.search(r"TYPE\s+(\S+)", match.group(3))
        regions[match.group(1)] = {
            "boxes": [tuple(int(v) / units for v in box) for box in boxes],
            "type": kind.group(1) if kind else None,
        }
    design["regions"] = regions

    groups = {}
    body = section(text, "GROUPS") or ""
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        region = None
        members = []
        index = 2
        while index < len(words):
            if words[index] == "+" and index + 2 < len(words) and words[index + 1] == "REGION":
                region = words[index + 2]
                index += 3
                continue
            members.append(words[index].replace("\\", ""))
            index += 1
        groups[words[1]] = {"members": members, "region": region}
    design["groups"] = groups

    special = section(text, "SPECIALNETS") or ""
    design["special_layers"] = {}
    for entry in special.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", entry))
            design["special_layers"].setdefault(match.group(1), set()).update(layers)

    nets = section(text, "NETS") or ""
    design["net_layers"] = {}
    design["net_pins"] = {}
    design["clock_nets"] = set()
    for entry in nets.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            if re.search(r"\+\s+USE\s+CLOCK\b", entry):
                design["clock_nets"].add(match.group(1).replace("\\", ""))
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", entry))
            if layers:
                design["net_layers"][match.group(1)] = layers
            connections = re.split(r"\s\+\s", entry[match.end():] + " ", maxsplit=1)[0]
            design["net_pins"][match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

def check_utilization(design, settings, sizes, classes, synth_area, report):
    x1, y1, x2, y2 = design["die"]
    core_area = sum(width * ROW_HEIGHT for _, _, width in design["rows"])
    die_box = (x2 - x1) * (y2 - y1)
    cx1, cy1, cx2, cy2 = design["core"]
    core_box = (cx2 - cx1) * (cy2 - cy1)
    macro_area = 0.0
    cell_area = 0.0
    for component in design["components"]:
        if component["master"] not in sizes:
            report.miss(f"no LEF size for master {component['master']} of {component['name']}")
            continue
        width, height = sizes[component["master"]]
        if classes.get(component["master"], "").startswith("BLOCK"):
            macro_area += width * height
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += width * height
    target = float(settings["target_utilization"])
    # The target holds at RTL freeze, on the die that it sized.
    freeze = (synth_area + macro_area) / die_box
    report.note(f"die {x2 - x1:.3f} x {y2 - y1:.2f} um = {die_box:.0f} um2")
    report.note(f"core {cx2 - cx1:.3f} x {cy2 - cy1:.2f} um from y {cy1:.2f} = {core_box:.0f} um2 (rows {core_area:.0f} um2)")
    report.note(f"utilization at freeze (synthesis cells {synth_area:.0f} um2 + macros {macro_area:.0f} um2): "
                f"{100 * freeze:.1f}% of the die, {100 * (synth_area + macro_area) / core_box:.1f}% of the core")
    report.note(f"utilization as placed (cells, taps, buffers and macros): {100 * (cell_area + macro_area) / core_box:.1f}% of the core")
    if abs(freeze - target) > 0.01:
        report.miss(f"utilization at freeze is {100 * freeze:.1f}%, the target is {100 * target:.0f}% +-1")

    # Core inset by whole rows at the north and south, none at the west and east
    insets = {"south": (cy1 - y1, float(settings["core_inset_south"])),
              "north": (y2 - cy2, float(settings["core_inset_north"])),
              "west": (cx1 - x1, 0.0), "east": (x2 - cx2, 0.0)}
    for side, (inset, planned) in insets.items():
        if abs(inset - planned) > 1e-6:
            report.miss(f"core inset: {inset:.3f} um at the {side} edge, planned {planned:.3f} um")
        elif abs(inset / ROW_HEIGHT - round(inset / ROW_HEIGHT)) > 1e-6:
            report.miss(f"core inset: {inset:.3f} um at the {side} edge is not a whole number of rows")
    ratio = (x2 - x1) / (y2 - y1)
    if abs(ratio - float(settings["aspect_ratio"])) > 0.02:
        report.miss(f"width over height is {ratio:.3f}, the target is {settings['aspect_ratio']}")


def check_macros(design, settings, sizes, classes, report):
    die = design["core"]
    halo = float(settings["macro_halo"])
    macros = []
    for component in design["components"]:
        if not classes.get(component["master"], "").startswith("BLOCK"):
            continue
        name = component["name"]
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            report.miss(f"macro {name} is not placed")
            continue
        orient = component["orient"]
        if orient not in MACRO_ORIENTATIONS:
            report.miss(f"macro {name} has orientation {orient}; only R0 (N) and MY (FN) keep its M4 pins usable")
        width, height = sizes[component["master"]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            report.miss(f"macro {name} lies outside the core")
        for side, gap in (("west", box[0] - die[0]), ("south", box[1] - die[1]),
                          ("east", die[2] - box[2]), ("north", die[3] - box[3])):
            if 0 < gap < halo + 1e-6:
                report.miss(f"macro {name} stands {gap:.3f} um off the {side} edge: flush or at least a halo away")
        for other_name, other in macros:
            if overlaps(box, other):
                report.miss(f"macros {name} and {other_name} overlap")
        macros.append((name, box))
    rams = [(name, box) for name, box in macros
            if any(c["name"] == name and c["master"] == "fakeram_256x128" for c in design["components"])]
    for name, box in rams:
        if abs(box[1] - die[1]) > 1e-6:
            report.miss(f"macro {name} of the header band is not flush with the core's south edge")
    report.note(f"{len(macros)} macros, orientations {sorted(set(c['orient'] for c in design['components'] if classes.get(c['master'], '').startswith('BLOCK')))}")
    return macros


def check_keepouts(design, settings, sizes, classes, macros, report):
    halo = float(settings["macro_halo"])
    site = float(settings["site_width"])
    inside = 0
    for component in design["components"]:
        kind = classes.get(component["master"], "")
        if kind.startswith("BLOCK") or "WELLTAP" in kind or "ENDCAP" in kind or component["x"] is None:
            continue
        width, height = sizes.get(component["master"], (0, 0))
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for name, macro in macros:
            # Rows are cut on the site grid, so the halo may end up to a site short.
            keepout = (macro[0] - halo + site, macro[1] - halo + 0.01, macro[2] + halo - site, macro[3] + halo - 0.01)
            if overlaps(box, keepout):
                inside += 1
                if inside <= 5:
                    report.miss(f"cell {component['name']} lies in the halo of macro {name}")
    if inside > 5:
        report.miss(f"{inside} cells in all lie in macro halos")

    # Each channel into which a pair of macros faces its pins (MY on the west,
    # R0 on the east) has a soft blockage.
    orient = {c["name"]: c["orient"] for c in design["components"]}
    channels = []
    for name, box in macros:
        if orient[name] != "FN":
            continue
        east = [(other[0], other_name, other) for other_name, other in macros
                if orient[other_name] == "N" and other[0] >= box[2] and overlaps((box[2], box[1], other[2], box[3]), other)]
        if east:
            _, other_name, other = min(east)
            channels.append((name, other_name, (box[2], max(box[1], other[1]), other[0], min(box[3], other[3]))))
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    for west, east, gap in channels:
        if not any(overlaps(gap, box) for box in soft):
            report.miss(f"no soft blockage in the channel between {west} and {east}")
    report.note(f"{len(soft)} soft blockages, {len(channels)} pin channels")

    # Pass-through fences, across the core
    die = design["core"]
    for fence in FENCES:
        region = design["regions"].get(fence)
        if not region:
            report.miss(f"fence {fence} is missing")
            continue
        if region["type"] != "FENCE":
            report.miss(f"region {fence} is of type {region['type']}, not a fence")
        x1, y1, x2, y2 = region["boxes"][0]
        if x1 > die[0] + 1e-6 or x2 < die[2] - 1e-6:
            report.miss(f"fence {fence} does not span the core width")
        group = design["groups"].get(fence)
        members = set(group["members"]) if group else set()
        placed = {c["name"]: c for c in design["components"]}
        registers = [m for m in members if m in placed and placed[m]["master"].startswith(("SDF", "DFF"))]
        if len(registers) != 576:
            report.miss(f"fence {fence} holds {len(registers)} registers, expected 576")
        outside = [m for m in registers if not (x1 - 1e-6 <= placed[m]["x"] <= x2 and y1 - 1e-6 <= placed[m]["y"] < y2)]
        if outside:
            report.miss(f"{len(outside)} registers of fence {fence} lie outside it, such as {outside[0]}")
        report.note(f"fence {fence}: y {y1:.2f} to {y2:.2f} um, {len(members)} cells, {len(registers)} registers")
    if all(f in design["regions"] for f in FENCES):
        if design["regions"][FENCES[0]]["boxes"][0][3] < die[3] - 1e-6:
            report.miss("fence passthru_stage1 does not run along the core's north edge")
        ram_top = max((box[3] for _, box in macros if box[1] <= die[1] + 1e-6), default=None)
        low = design["regions"][FENCES[1]]["boxes"][0][1]
        if ram_top is None or not (ram_top <= low <= ram_top + float(settings["macro_y_grid"]) + float(settings["macro_halo"])):
            report.miss("fence passthru_stage2 does not run along the top of the macro row")


def pin_edge(pin, die):
    x, y = pin["x"], pin["y"]
    if x is None:
        return None
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else "inside"


def check_pins(design, settings, report):
    die = design["die"]
    wrong = 0
    for name, pin in design["pins"].items():
        if pin["special"] or pin["net"] in SUPPLY_NETS:
            continue
        planned = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if planned is None:
            report.miss(f"port {name} has no planned edge")
            continue
        edge = pin_edge(pin, die)
        if edge != planned:
            wrong += 1
            if wrong <= 10:
                report.miss(f"pin side: {name} is on the {edge} edge, planned {planned}")
    if wrong > 10:
        report.miss(f"pin side: {wrong} pins in all are off their edge")

    # Pass-through bit order: bit 0 westmost, data then control, the same x on
    # both edges, and clk_tx and rst_tx_n between the two halves.
    order = [f"{field}[{bit}]" for field, width in PASS_THROUGH_BITS for bit in range(width)]
    xs = []
    for index, bit in enumerate(order):
        north = design["pins"].get("txp_in_" + bit)
        south = design["pins"].get("txp_out_" + bit)
        if not north or not south or north["x"] is None or south["x"] is None:
            report.miss(f"bit order: pass-through bit {bit} has no placed pin on both edges")
            return
        if abs(north["x"] - south["x"]) > 1e-6:
            report.miss(f"bit order: txp_in_{bit} at x {north['x']:.3f} and txp_out_{bit} at x {south['x']:.3f}")
        if xs and north["x"] <= xs[-1]:
            report.miss(f"bit order: txp_in_{bit} (bit {index}) is not east of bit {index - 1}")
        xs.append(north["x"])
    middle = len(order) // 2
    for name in ("clk_tx", "rst_tx_n"):
        pin = design["pins"].get(name)
        if not pin or pin["x"] is None or not (xs[middle - 1] < pin["x"] < xs[middle]):
            report.miss(f"bit order: {name} is not between pass-through bits {middle - 1} and {middle}")
    report.note(f"pass-through pins from x {xs[0]:.3f} to {xs[-1]:.3f} um, pitch {xs[1] - xs[0]:.3f} um")

    # Where the layout's settings give the slots, each bit's pins have their
    # left edges at the slot's x on both edges, the clock slots taking 288
    # and 289.
    if "pass_through_x0" in settings:
        first, pitch = float(settings["pass_through_x0"]), float(settings["pass_through_pitch"])
        off = 0
        for index, bit in enumerate(order):
            slot = index if index < middle else index + 2
            planned = first + pitch * slot
            for edge in ("txp_in_", "txp_out_"):
                left = design["pins"][edge + bit]["left"]
                if left is None or abs(left - planned) > 0.0005:
                    off += 1
                    if off <= 10:
                        report.miss(f"pass-through x: {edge}{bit} has its left edge at "
                                    f"{'no x' if left is None else f'{left:.3f} um'}, planned {planned:.3f} um")
        if off > 10:
            report.miss(f"pass-through x: {off} pins in all are off their slots")
        elif not off:
            report.note(f"pass-through pins on both edges at {first:.3f} + {pitch:.3f} k um")


def check_layers(design, settings, report):
    top_signal = 7
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if layer_number(low) < 2 or layer_number(high) > top_signal:
            report.miss(f"{key} is {settings[key]}: signals belong on M2 to M7, with M1 for pin access only")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            number = layer_number(layer)
            if number is None:
                continue
            supply = pin["special"] or pin["net"] in SUPPLY_NETS
            if not supply and number > top_signal:
                report.miss(f"pin {name} is on {layer}, above M7, where only power may go")
    for net, layers in design["special_layers"].items():
        if net not in SUPPLY_NETS and any(layer_number(l) > top_signal for l in layers):
            report.miss(f"special net {net} has wires above M7, where only power may go")
    for net, layers in design["net_layers"].items():
        if any(layer_number(l) > top_signal for l in layers):
            report.miss(f"signal net {net} has wires above M7, where only power may go")
    for net in SUPPLY_NETS:
        pins = [pin for pin in design["pins"].values() if pin["net"] == net]
        if not any("M9" in pin["layers"] for pin in pins):
            report.miss(f"supply {net} has no pin on the M9 straps")


#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_MASTERS = ("TIELO", "TIEHI")
SCAN_PORTS = re.compile(r"scan_(in|out|en)\b")


def read_spare_list(path):
    """Spares by name, and the use column of a list written after a
    metal-only change."""
    listed = {}
    uses = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] == "instance":
            continue
        if len(words) not in (5, 6):
            raise ValueError(f"spare list line not understood: {line.strip()}")
        listed[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
        if len(words) == 6:
            uses[words[0]] = words[5]
    if uses and len(uses) != len(listed):
        raise ValueError(f"spare list {path} gives a use for {len(uses)} of {len(listed)} spares")
    return listed, uses


def read_eco_record(path, report):
    """Used spares of the ECO record: master, function and the net of each
    pin. A line that is not understood is a miss."""
    used = {}
    header = True
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if header and words[0] == "instance":
            header = False
            continue
        header = False
        pins = {}
        fault = None if len(words) >= 4 else "too few fields"
        for word in words[3:]:
            pin, _, net = word.partition("=")
            if not pin or not net:
                fault = f"{word} is no pin=net"
            elif pin in pins:
                fault = f"pin {pin} is listed twice"
            pins[pin] = net.replace("\\", "")
        if fault:
            report.miss(f"ECO record line {number} not understood ({fault}): {line.strip()}")
            continue
        name = words[0].replace("\\", "")
        if name in used:
            report.miss(f"ECO record lists {name} twice")
        used[name] = {"master": words[1], "function": words[2], "pins": pins}
    return used


def check_spares(design, config, sizes, classes, directions, spare_list, report, eco_record=None, reference=None):
    """Hold the spare clusters to the plan: one complete cluster at each
    planned site and in its region, masters as planned, every input tied,
    no output loaded, nothing on a chain, and every logic cell within reach
    of a cluster."""
    settings = spare_plan.read_plan_settings(config)
    floorplan = spare_plan.Floorplan(design, sizes, classes, settings)
    sites, _ = spare_plan.plan_sites(floorplan)
    planned = {f"{index:03d}": (x, y, region) for index, x, y, region in sites}
    roles = {role: (master, count) for role, master, count in settings["mix"]}
    roles["tie"] = (settings["spare_tie"], int(settings["spare_ties"]))
    reach = float(settings["spare_reach"])

    # Spare instances by cluster and role
    clusters = {}
    components = {c["name"]: c for c in design["components"]}
    for name, component in components.items():
        match = SPARE_NAME.fullmatch(name)
        if name.startswith("spare_") and not match:
            report.miss(f"spare {name} does not follow the plan's names")
            continue
        if match:
            clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(component)

    found_regions = {}
    centres = []
    for cluster in sorted(set(planned) | set(clusters)):
        if cluster not in planned:
            report.miss(f"spare cluster {cluster} is not in the plan")
            continue
        site_x, site_y, region = planned[cluster]
        members = clusters.get(cluster)
        if not members:
            report.miss(f"spare cluster {cluster} at ({site_x:.2f}, {site_y:.2f}) in {region} is missing")
            continue
        for role, (master, count) in roles.items():
            have = members.get(role, [])
            if len(have) != count:
                report.miss(f"spare cluster {cluster} holds {len(have)} {role} cells, planned {count}")
            for component in have:
                if component["master"] != master:
                    report.miss(f"spare {component['name']} is {component['master']}, planned {master}")
                if component["status"] != "FIXED":
                    report.miss(f"spare {component['name']} is {component['status']}, not FIXED")
        for role in members:
            if role not in roles:
                report.miss(f"spare cluster {cluster} holds cells of role {role}, which the plan does not name")
        cells = [(c["x"] + sizes[c["master"]][0] / 2, c["y"] + sizes[c["master"]][1] / 2, role, c["name"])
                 for role, group in members.items() for c in group if c["x"] is not None]
        if not cells:
            continue
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        centres.append((x, y, cluster, cells))
        found = floorplan.region(x, y)
        if found != region:
            report.miss(f"spare cluster {cluster} stands in {found}, planned {region}")
        found_regions[found] = found_regions.get(found, 0) + 1

    # Count by region and by master
    planned_regions = {}
    for x, y, region in planned.values():
        planned_regions[region] = planned_regions.get(region, 0) + 1
    for region in sorted(set(planned_regions) | set(found_regions)):
        line = f"spares in {region}: {found_regions.get(region, 0)} clusters, planned {planned_regions.get(region, 0)}"
        if found_regions.get(region, 0) != planned_regions.get(region, 0):
            report.miss(line)
        else:
            report.note(line)
    masters = {}
    for component in components.values():
        if SPARE_NAME.fullmatch(component["name"]):
            masters[component["master"]] = masters.get(component["master"], 0) + 1
    for master, count in sorted({m: c * len(planned) for m, c in
                                 [(settings["spare_tie"], int(settings["spare_ties"]))] +
                                 [(m, c) for _, m, c in settings["mix"]]}.items()):
        found = masters.pop(master, 0)
        line = f"spare {master}: {found}, planned {count}"
        if found != count:
            report.miss(line)
        else:
            report.note(line)
    for master, count in masters.items():
        report.miss(f"spare {master}: {count}, which the plan does not name")

    # Ties, open outputs and chains
    pins = {}
    for net, connections in design["net_pins"].items():
        for inst, pin in connections:
            pins.setdefault(inst, {})[pin] = net
    used = read_eco_record(eco_record, report) if eco_record else {}
    untied = loaded = chained = 0
    for name, component in components.items():
        match = SPARE_NAME.fullmatch(name)
        if not match or name in used:
            continue
        role = match.group(2)
        for pin, direction in directions.get(component["master"], {}).items():
            if pin in ("VDD", "VSS"):
                continue
            net = pins.get(name, {}).get(pin)
            others = [(inst, other) for inst, other in design["net_pins"].get(net, []) if (inst, other) != (name, pin)]
            if any(other == "SI" or (inst == "PIN" and SCAN_PORTS.match(other)) for inst, other in others):
                chained += 1
                report.miss(f"spare pin {name}/{pin} is on scan net {net}")
            if direction == "OUTPUT":
                if role == "tie":
                    foreign = [f"{inst}/{other}" for inst, other in others if not SPARE_NAME.fullmatch(inst)]
                    if foreign:
                        loaded += 1
                        report.miss(f"spare tie {name} drives {foreign[0]}, which is no spare")
                elif others:
                    loaded += 1
                    report.miss(f"spare output {name}/{pin} is loaded by {others[0][0]}/{others[0][1]}")
                continue
            if role == "dff" and pin == "CLK":
                drivers = [inst for inst, other in others
                           if inst != "PIN" and directions.get(components[inst]["master"], {}).get(other) == "OUTPUT"]
                if net is None or any(components[d]["master"].startswith(TIE_MASTERS) for d in drivers):
                    report.miss(f"spare flop {name} takes no clock")
                continue
            drivers = [inst for inst, other in others if inst != "PIN"
                       and directions.get(components[inst]["master"], {}).get(other) == "OUTPUT"]
            if net is None or len(drivers) != 1 or not components[drivers[0]]["master"].startswith(TIE_MASTERS):
                untied += 1
                if untied <= 10:
                    report.miss(f"spare input {name}/{pin} is untied (net {net})")
    if untied > 10:
        report.miss(f"{untied} spare inputs in all are untied")
    report.note(f"spare pins: {untied} inputs untied, {loaded} outputs loaded, {chained} on scan nets")
    if eco_record:
        check_used_spares(design, components, directions, pins, used, reference, report)

    # Reach of every logic cell to the nearest spare of each role, and the
    # clusters wholly in reach of each unit
    buckets = {}
    size = max([reach] + [box[5] for box in floorplan.thin])
    for x, y, cluster, cells in centres:
        buckets.setdefault((int(x // size), int(y // size)), []).append((cluster, cells))
    logic_roles = [role for role, _, _ in settings["mix"]]
    worst = (0.0, None, None, reach)
    worst_free = (0.0, None, None, reach)
    units = {}
    logic = 0
    spare_area = cell_area = 0.0
    for name, component in components.items():
        kind = classes.get(component["master"], "")
        if (kind.startswith("BLOCK") or "WELLTAP" in kind or "SPACER" in kind or "ENDCAP" in kind
                or component["x"] is None or component["master"].startswith(("FILLER", "DECAP"))):
            continue
        width, height = sizes[component["master"]]
        if SPARE_NAME.fullmatch(name):
            spare_area += width * height
            continue
        cell_area += width * height
        logic += 1
        x, y = component["x"] + width / 2, component["y"] + height / 2
        bx, by = int(x // size), int(y // size)
        around = [(cluster, cells) for i in (-1, 0, 1) for j in (-1, 0, 1)
                  for cluster, cells in buckets.get((bx + i, by + j), [])]
        near = [(max(abs(x - cx) + abs(y - cy) for cx, cy, *_ in cells), cluster) for cluster, cells in around]
        for role in logic_roles:
            distance = min((abs(x - cx) + abs(y - cy) for _, cells in around for cx, cy, cell_role, _ in cells
                            if cell_role == role), default=float("inf"))
            limit = floorplan.local_reach(x, y)
            if distance - limit > worst[0] - worst[3]:
                worst = (distance, name, role, limit)
            if used:
                free = min((abs(x - cx) + abs(y - cy) for _, cells in around for cx, cy, cell_role, spare in cells
                            if cell_role == role and spare not in used), default=float("inf"))
                if free - limit > worst_free[0] - worst_free[3]:
                    worst_free = (free, name, role, limit)
        unit = name.split(".")[0] if name.startswith("u_") and "." in name else None
        if unit and not unit.endswith("_reset_sync"):
            units.setdefault(unit, set()).update(cluster for d, cluster in near if d <= floorplan.local_reach(x, y))
    line = (f"spare reach: worst {worst[0]:.2f} um from {worst[1]} to its nearest {worst[2]} spare, "
            f"limit {worst[3]:.2f} um")
    if floorplan.thin:
        line += f" (block {reach:.2f} um, thinned boxes " + ", ".join(f"{box[5]:.2f}" for box in floorplan.thin) + " um)"
    if worst[0] > worst[3]:
        report.miss(line)
    else:
        report.note(line)

    # After a change, the reach to the spares that are still free is
    # measured too. The plan bounds the layout before any change, so this
    # figure is reported, not held to the limit.
    if used:
        report.note(f"spare reach of the free spares after the change: worst {worst_free[0]:.2f} um from "
                    f"{worst_free[1]} to its nearest free {worst_free[2]} spare, against the plan's {worst_free[3]:.2f} um")
    gates = sum(count for role, master, count in settings["mix"] if role != "dff")
    flops = sum(count for role, master, count in settings["mix"] if role == "dff")
    needed = max(-(-int(settings["spare_fix_gates"]) // gates), -(-int(settings["spare_fix_flops"]) // flops))
    for unit, near in sorted(units.items()):
        line = f"spares in reach of {unit}: {len(near)} clusters, {needed} hold a fix"
        if len(near) < needed:
            report.miss(line)
    report.note(f"spares in reach of each unit: {min(len(n) for n in units.values()) if units else 0} clusters at "
                f"least, {needed} hold a fix of {settings['spare_fix_gates']} gates and {settings['spare_fix_flops']} flip-flops")

    spares = sum(1 for name in components if SPARE_NAME.fullmatch(name))
    report.note(f"spares: {len(centres)} clusters, {spares} cells, {spare_area:.1f} um2; "
                f"{100 * spares / max(logic + spares, 1):.1f}% of {logic + spares} instances and "
                f"{100 * spare_area / max(cell_area + spare_area, 1):.1f}% of {cell_area + spare_area:.0f} um2 of standard cells")

    # The hand-off list against the layout
    if spare_list:
        listed, uses = read_spare_list(spare_list)
        if eco_record and not uses:
            report.miss(f"spare list {spare_list} has no use column, which the ECO record needs")
        for name, use in sorted(uses.items()):
            expected = used[name]["function"] if name in used else "free"
            if use != expected:
                source = "the ECO record gives" if eco_record else "without an ECO record every spare is"
                report.miss(f"spare list: {name} is listed for use {use}, {source} {expected}")
        for name, component in components.items():
            if not SPARE_NAME.fullmatch(name):
                continue
            entry = listed.pop(name, None)
            cluster = SPARE_NAME.fullmatch(name).group(1)
            expected = (component["master"], component["x"], component["y"], planned.get(cluster, (0, 0, None))[2])
            if entry is None:
                report.miss(f"spare list: {name} is not listed")
            elif (entry[0], entry[3]) != (expected[0], expected[3]) or \
                    abs(entry[1] - expected[1]) > 1e-3 or abs(entry[2] - expected[2]) > 1e-3:
                report.miss(f"spare list: {name} is listed as {entry}, the layout has {expected}")
        for name in listed:
            report.miss(f"spare list: {name} is listed but not in the layout")
        report.note(f"spare list {spare_list} read")


def check_used_spares(design, components, directions, pins, used, reference, report):
    """Each spare of the ECO record in its place, with its pins on the
    record's nets: inputs driven by a logic cell or port and off the tie nets,
    outputs loaded, and a flop's clock on the tree net that it had."""
    reference_pins = {}
    reference_components = {}
    if reference:
        before = read_def(reference)
        reference_components = {c["name"]: c for c in before["components"] if SPARE_NAME.fullmatch(c["name"])}
        for net, connections in before["net_pins"].items():
            for inst, pin in connections:
                if inst in reference_components:
                    reference_pins.setdefault(inst, {})[pin] = net

    def driver(inst, pin):
        if inst == "PIN":
            return design["pins"].get(pin.replace("\\", ""), {}).get("direction") == "INPUT"
        return directions.get(components[inst]["master"], {}).get(pin) == "OUTPUT"

    def load(inst, pin):
        if inst == "PIN":
            return design["pins"].get(pin.replace("\\", ""), {}).get("direction") == "OUTPUT"
        return directions.get(components[inst]["master"], {}).get(pin) == "INPUT"

    gates = flops = 0
    for name, entry in sorted(used.items()):
        match = SPARE_NAME.fullmatch(name)
        component = components.get(name)
        if not match:
            report.miss(f"ECO record names {name}, which is no spare")
            continue
        if component is None:
            report.miss(f"used spare {name} of the ECO record is not in the layout")
            continue
        role = match.group(2)
        if role == "dff":
            flops += 1
        else:
            gates += 1
        master = component["master"]
        if master != entry["master"]:
            report.miss(f"used spare {name} is {master}, the ECO record gives {entry['master']}")
        before = reference_components.get(name)
        if reference and before is None:
            report.miss(f"used spare {name} is not in the layout before the change")
        elif before and (before["master"], before["x"], before["y"], before["orient"]) != \
                (master, component["x"], component["y"], component["orient"]):
            report.miss(f"used spare {name} is {master} at ({component['x']}, {component['y']}) "
                        f"{component['orient']}, before the change {before['master']} at "
                        f"({before['x']}, {before['y']}) {before['orient']}")

        signal_pins = {pin: direction for pin, direction in directions.get(master, {}).items()
                       if pin not in ("VDD", "VSS")}
        for pin in sorted(set(entry["pins"]) - set(signal_pins)):
            report.miss(f"ECO record gives net {entry['pins'][pin]} to pin {name}/{pin}, which {master} does not have")
        for pin, direction in sorted(signal_pins.items()):
            net = pins.get(name, {}).get(pin)
            listed = entry["pins"].get(pin)
            if listed is None:
                report.miss(f"ECO record gives no net for pin {name}/{pin}")
            elif net != listed:
                report.miss(f"used spare pin {name}/{pin} is on net {net or '(none)'}, the ECO record gives {listed}")
            others = [(inst, other) for inst, other in design["net_pins"].get(net, []) if (inst, other) != (name, pin)]
            if direction == "OUTPUT":
                if net is None or not any(load(inst, other) for inst, other in others):
                    report.miss(f"used spare output {name}/{pin} is open (net {net or '(none)'})")
                if any(other == "SI" or (inst == "PIN" and SCAN_PORTS.match(other)) for inst, other in others):
                    report.miss(f"used spare output {name}/{pin} is on scan net {net}")
                continue
            drivers = [inst for inst, other in others if driver(inst, other)]
            if role == "dff" and pin == "CLK":
                had = reference_pins.get(name, {}).get(pin)
                if net not in design["clock_nets"] or any(
                        inst != "PIN" and components[inst]["master"].startswith(TIE_MASTERS) for inst in drivers):
                    report.miss(f"used spare flop {name} takes its clock from {net or '(none)'}, "
                                f"which is no clock tree net")
                if reference and net != had:
                    report.miss(f"used spare flop {name} takes its clock from {net or '(none)'}, "
                                f"before the change from {had or '(none)'}")
                continue
            ties = [inst for inst in drivers if inst != "PIN" and components[inst]["master"].startswith(TIE_MASTERS)]
            if ties:
                still = "still " if SPARE_NAME.fullmatch(ties[0]) else ""
                report.miss(f"used spare input {name}/{pin} is {still}on tie net {net}")
            elif net is None or not drivers:
                report.miss(f"used spare input {name}/{pin} is floating (net {net or '(none)'})")
            elif len(drivers) > 1:
                report.miss(f"used spare input {name}/{pin} is on net {net} with {len(drivers)} drivers")

    spares = sum(1 for name in components if SPARE_NAME.fullmatch(name))
    report.note(f"spares used: {gates + flops} (gates {gates}, flip-flops {flops}), free: {spares - gates - flops}")


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", action="append", required=True,
                        help="flow/config.tcl, then any grade's settings, which win")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    area = parser.add_mutually_exclusive_group(required=True)
    area.add_argument("--synth-units", help="cell counts of the synthesis, whose total gives the cell area")
    area.add_argument("--synth-area", type=float, help="standard-cell area of the synthesis, um2")
    edge = parser.add_argument_group("die boundary, on the final layout")
    edge.add_argument("--boundary", action="store_true",
                      help="hold every shape of the DEF, with its cells' LEF geometry, inside the die, and each "
                           "port buffer beside its pin")
    edge.add_argument("--tech-lef", help="technology LEF, for the DEF's vias and layers")
    edge.add_argument("--gds", help="GDS of the same layout")
    edge.add_argument("--abstract", help="abstract LEF of the block")
    edge.add_argument("--far-ports", help="ports allowed far from their buffer or without one")
    parser.add_argument("--spare-list", help="hand-off list of the spare cells, held to the layout")
    used = parser.add_argument_group("spares used by a metal-only change")
    used.add_argument("--eco-record", help="spare table of the ECO record: instance master function pin=net ...")
    used.add_argument("--reference-def", help="DEF before the change, whose spare places and flop clocks must hold")
    args = parser.parse_args()
    if args.boundary and not args.tech_lef:
        parser.error("--boundary needs --tech-lef")
    if args.reference_def and not args.eco_record:
        parser.error("--reference-def needs --eco-record")

    report = Report()
    settings = read_settings(args.config)
    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    if args.synth_units:
        total = [line.split() for line in open(args.synth_units) if line.startswith("total")]
        if not total:
            sys.exit(f"check_floorplan: no total line in {args.synth_units}")
        synth_area = float(total[0][3])
    else:
        synth_area = args.synth_area

    print(f"check_floorplan: {args.def_file}")
    check_utilization(design, settings, sizes, classes, synth_area, report)
    macros = check_macros(design, settings, sizes, classes, report)
    check_keepouts(design, settings, sizes, classes, macros, report)
    check_pins(design, settings, report)
    check_layers(design, settings, report)
    check_spares(design, args.config, sizes, classes, read_lef_pins(args.lef), args.spare_list, report,
                 eco_record=args.eco_record, reference=args.reference_def)
    if args.boundary:
        lefs = [args.tech_lef] + args.lef
        die = boundary.check_def_shapes(args.def_file, lefs, report)
        boundary.check_port_buffers(args.def_file, lefs, report, far_ports=args.far_ports)
        if args.gds:
            boundary.check_gds(args.gds, die or design["die"], report)
        if args.abstract:
            boundary.check_abstract(args.abstract, die or design["die"], report)

    if report.misses:
        print(f"check_floorplan: FAIL, {len(report.misses)} misses")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
