#!/usr/bin/env python3
#------------------------------------------------------------------------------
# hold_nets.py
# Held wiring for a metal-only route, and its splice
#------------------------------------------------------------------------------
"""Route only the nets that a metal-only change touched.

hold: every routed net of the patched DEF that is not named in the net list
becomes a special net whose wires and vias are special shapes, so the router
sees them as fixed metal and routes only the listed nets.

splice: the listed nets' routing from the router's DEF replaces their empty
entries in the patched DEF, and nothing else of that file changes.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
ROUTE_START = re.compile(r"^\s*(\+ ROUTED|NEW)\s+(\S+)\s+(.*)$")


#------------------------------------------------------------------------------
# DEF sections
#------------------------------------------------------------------------------

def split_sections(lines):
    """Indices of the SPECIALNETS and NETS sections"""
    marks = {}
    for index, line in enumerate(lines):
        for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS"):
            if line.startswith(key + " ") or line.rstrip() == key:
                marks.setdefault(key, index)
    for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS"):
        if key not in marks:
            raise ValueError(f"DEF has no {key} line")
    return marks


def net_entries(lines, start, end):
    """Entries of a NETS section as (name, list of lines)"""
    entries = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = [stripped.split()[1], [line]]
            entries.append(current)
        elif current is None:
            raise ValueError(f"line outside any net: {line.rstrip()}")
        else:
            current[1].append(line)
    return entries


def routing_lines(entry_lines):
    """Split an entry into its head (name, pins, attributes) and its routing"""
    for index, line in enumerate(entry_lines):
        if line.strip().startswith("+ ROUTED") or line.strip().startswith("+ FIXED"):
            return entry_lines[:index], entry_lines[index:]
    return entry_lines, []


#------------------------------------------------------------------------------
# Regular wiring as special shapes
#------------------------------------------------------------------------------

def special_routing(name, routing, widths):
    """Special wiring statements that draw the same metal as the routing"""
    statements = []
    last = None
    for line in routing:
        text = line.strip().rstrip(";").strip()
        match = ROUTE_START.match(text)
        if not match:
            raise ValueError(f"net {name}: routing line not understood: {line.strip()}")
        layer = match.group(2)
        rest = match.group(3).replace("TAPER", "").strip()
        if layer not in widths:
            raise ValueError(f"net {name}: no wire width for layer {layer}")
        width = widths[layer]
        points = []
        for x, y in POINT.findall(rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        tail = POINT.sub("", rest).strip()
        rect = RECT.match(tail)
        if rect and len(points) == 1:
            x, y = points[0]
            left, bottom, right, top = (int(value) for value in rect.groups())
            statements.append(rect_statement(name, layer, x + left, y + bottom, x + right, y + top))
        elif len(points) == 2 and tail == "":
            (x1, y1), (x2, y2) = points
            half = width // 2
            if width % 2:
                raise ValueError(f"net {name}: odd width {width} on {layer}")
            if y1 == y2:
                x1, x2 = min(x1, x2) - half, max(x1, x2) + half
            elif x1 == x2:
                y1, y2 = min(y1, y2) - half, max(y1, y2) + half
            else:
                raise ValueError(f"net {name}: diagonal wire {line.strip()}")
            statements.append(f"{layer} {width} ( {x1} {y1} ) ( {x2} {y2} )")
        elif len(points) == 1 and re.fullmatch(r"\S+", tail) and not tail.startswith("RECT"):
            x, y = points[0]
            statements.append(f"{layer} 0 ( {x} {y} ) {tail}")
        else:
            raise ValueError(f"net {name}: routing line not understood: {line.strip()}")
    return statements


def rect_statement(name, layer, left, bottom, right, top):
    """A rectangle as a wire along its long side, with its centre on the grid"""
    width_x = right - left
    width_y = top - bottom
    if width_y % 2 == 0 and (width_x >= width_y or width_x % 2):
        centre = (bottom + top) // 2
        return f"{layer} {width_y} ( {left} {centre} ) ( {right} {centre} )"
    if width_x % 2 == 0:
        centre = (left + right) // 2
        return f"{layer} {width_x} ( {centre} {bottom} ) ( {centre} {top} )"
    raise ValueError(f"net {name}: patch ( {left} {bottom} {right} {top} ) has odd sides")


def hold(patched, nets, widths, out):
    lines = open(patched).read().split("\n")
    marks = split_sections(lines)
    entries = net_entries(lines, marks["NETS"], marks["END NETS"])
    names = {name for name, _ in entries}
    missing = sorted(set(nets) - names)
    if missing:
        raise ValueError(f"nets to route not in the DEF: {' '.join(missing[:10])}")

    kept, held = [], []
    for name, entry in entries:
        head, routing = routing_lines(entry)
        if name in nets:
            if routing:
                raise ValueError(f"net {name} to route still has wires")
            kept.append(entry)
            continue
        if not routing:
            kept.append(entry)
            continue
        statements = special_routing(name, routing, widths)
        head_text = " ".join(line.strip() for line in head)
        head_text = re.sub(r"\+ NONDEFAULTRULE \S+", "", head_text).strip()
        body = [f"    {head_text}"]
        body.append(f"      + ROUTED {statements[0]}")
        body.extend(f"      NEW {statement}" for statement in statements[1:])
        body[-1] += " ;"
        held.append(body)

    special_count = int(lines[marks["SPECIALNETS"]].split()[1])
    result = lines[:marks["SPECIALNETS"]]
    result.append(f"SPECIALNETS {special_count + len(held)} ;")
    result.extend(lines[marks["SPECIALNETS"] + 1:marks["END SPECIALNETS"]])
    for body in held:
        result.extend(body)
    result.append("END SPECIALNETS")
    result.append(f"NETS {len(kept)} ;")
    for entry in kept:
        result.extend(entry)
    result.extend(lines[marks["END NETS"]:])
    with open(out, "w") as handle:
        handle.write("\n".join(result))
    print(f"hold_nets: {len(held)} nets held as special wiring, {len(kept)} left regular, "
          f"{len(nets)} of them to route")


#------------------------------------------------------------------------------
# Splice
#------------------------------------------------------------------------------

def splice(patched, routed, nets, out):
    lines = open(patched).read().split("\n")
    marks = split_sections(lines)
    routed_lines = open(routed).read().split("\n")
    routed_marks = split_sections(routed_lines)
    new_entries = dict(net_entries(routed_lines, routed_marks["NETS"], routed_marks["END NETS"]))

    result = lines[:marks["NETS"] + 1]
    done = set()
    for name, entry in net_entries(lines, marks["NETS"], marks["END NETS"]):
        if name in nets:
            if name not in new_entries:
                raise ValueError(f"net {name} is not in the routed DEF")
            head, routing = routing_lines(new_entries[name])
            old_head, old_routing = routing_lines(entry)
            if old_routing:
                raise ValueError(f"net {name} has wires in the patched DEF")
            if not routing and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(head))) >= 2:
                raise ValueError(f"net {name} was not routed")
            if [line.strip() for line in head] != [line.strip().rstrip(";").strip() for line in old_head] and \
               [line.strip() for line in head] != [line.strip() for line in old_head]:
                raise ValueError(f"net {name} has other pins in the routed DEF")
            result.extend(head)
            result.extend(routing)
            done.add(name)
        else:
            result.extend(entry)
    result.extend(lines[marks["END NETS"]:])
    missing = sorted(set(nets) - done)
    if missing:
        raise ValueError(f"nets to route not in the patched DEF: {' '.join(missing[:10])}")
    with open(out, "w") as handle:
        handle.write("\n".join(result))
    print(f"hold_nets: {len(done)} routed nets spliced into {out}")


def read_net_list(path):
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def read_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="mode", required=True)
    hold_parser = sub.add_parser("hold")
    hold_parser.add_argument("patched")
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = sub.add_parser("splice")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        nets = read_net_list(args.nets)
        if args.mode == "hold":
            hold(args.patched, nets, read_widths(args.tech_lef), args.out)
        else:
            splice(args.patched, args.routed, nets, args.out)
    except (ValueError, OSError) as error:
        print(f"hold_nets: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
