#!/usr/bin/env python3
#------------------------------------------------------------------------------
# eco_plan.py
# Spare choice and net edits of a metal-only change
#------------------------------------------------------------------------------
"""Plan a metal-only change on spare cells.

Reads the gate-level change, the layout's netlist, DEF and spare list. Each
point of the change must be the net that the change names, driven by the
named instance and master, or the plan stops. Each new gate takes the free
spare of its role nearest to the cells it joins, gates with the most fixed
neighbours first. Writes the plan's tables and the edits that the layout
stage applies.
"""

import argparse
import re
import sys

ROLES = {
    "nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx1", "aoi21": "AOI21x1", "oai21": "OAI21x1",
    "xor2": "XOR2x1", "xnor2": "XNOR2x1", "mux2": "AO22x1", "buf2": "BUFx2", "buf4": "BUFx4",
    "dff": "DFFHQNx1", "tie": "TIELOx1",
}
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

def read_change(path):
    points, gates, moves, registers = {}, [], [], {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        words = [word.lstrip("\\") for word in words]
        if words[0] == "point" and len(words) >= 6:
            points[words[1]] = {"net": words[2], "driver": words[3], "master": words[4],
                                "meaning": " ".join(words[5:])}
        elif words[0] == "gate" and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            gates.append({"name": words[1], "role": words[2], "pins": pins})
        elif words[0] == "register" and len(words) == 3:
            registers[words[1]] = words[2]
        elif words[0] == "move" and len(words) == 5:
            moves.append({"inst": words[1], "pin": words[2], "from": words[3], "to": words[4]})
        else:
            raise ValueError(f"{path}:{number}: line not understood")
    for gate in gates:
        if gate["role"] not in ROLES:
            raise ValueError(f"gate {gate['name']}: no spare role {gate['role']}")
    names = {gate["name"] for gate in gates if gate["role"] == "dff"}
    for gate in registers:
        if gate not in names:
            raise ValueError(f"register {gate}: no flip-flop gate of that name")
    for gate in names - set(registers):
        raise ValueError(f"flip-flop gate {gate} names no RTL register")
    return points, gates, moves, registers


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells, drivers, loads = {}, {}, {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            net = pin.group(2).strip().lstrip("\\")
            connections[pin.group(1)] = net
            if pin.group(1) in OUTPUTS:
                drivers[net] = (name, pin.group(1))
            else:
                loads.setdefault(net, []).append((name, pin.group(1)))
        cells[name] = (master, connections)
    return cells, drivers, loads


def read_locations(def_path, wanted):
    locations = {}
    in_components = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    units = 1000
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted or SPARE.match(name):
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def read_spares(path):
    spares = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] == "instance" or words[0].startswith("#"):
            continue
        match = SPARE.match(words[0])
        if not match:
            raise ValueError(f"spare list line not understood: {line.strip()}")
        use = words[5] if len(words) > 5 else "free"
        spares[words[0]] = {"cluster": match.group(1), "role": match.group(2), "master": words[1],
                            "x": float(words[2]), "y": float(words[3]), "region": words[4], "use": use}
    return spares


#------------------------------------------------------------------------------
# Plan
#------------------------------------------------------------------------------

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(places):
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


def plan(points, gates, moves, registers, cells, drivers, loads, locations, spares, reach):
    lines = []

    # Points as the change names them
    for name, point in points.items():
        net = point["net"]
        if net not in drivers:
            raise ValueError(f"point {name}: net {net} has no driver in the netlist")
        driver, _ = drivers[net]
        master = cells[driver][0]
        if driver != point["driver"] or not master.startswith(point["master"]):
            raise ValueError(f"point {name}: net {net} is driven by {driver} ({master}), "
                             f"the change expects {point['driver']} ({point['master']})")
    for move in moves:
        if move["inst"] not in cells:
            raise ValueError(f"move: no instance {move['inst']}")
        net = cells[move["inst"]][1].get(move["pin"])
        if net != points[move["from"]]["net"]:
            raise ValueError(f"move: {move['inst']}/{move['pin']} is on {net}, "
                             f"the change expects {points[move['from']]['net']}")

    def net_of(token):
        if token in points:
            return points[token]["net"]
        if token.startswith("eco_"):
            return token
        raise ValueError(f"pin value {token} is neither a point nor a new net")

    # Fixed places each gate is drawn to: the drivers of its points. A gate
    # whose output takes a moved pin stands beside that pin's cell alone, so
    # that the old path it joins gains the gate's delay but no new wire.
    fixed = {}
    sinks = set()
    for gate in gates:
        places = []
        for move in moves:
            if move["to"] in gate["pins"].values():
                places.append(locations[move["inst"]])
        if places:
            sinks.add(gate["name"])
        else:
            for token in gate["pins"].values():
                if token in points:
                    places.append(locations[points[token]["driver"]])
        fixed[gate["name"]] = places

    free = {name: spare for name, spare in spares.items() if spare["use"] == "free"}
    chosen, place = {}, {}
    order = sorted(gates, key=lambda gate: -len(fixed[gate["name"]]))
    for gate in order:
        places = list(fixed[gate["name"]])
        for other in gates:
            if other["name"] in place and set(other["pins"].values()) & set(gate["pins"].values()):
                places.append(place[other["name"]])
        if not places:
            raise ValueError(f"gate {gate['name']} joins nothing with a place yet")
        target = centroid(places)
        candidates = [(distance(target, (spare["x"], spare["y"])), name) for name, spare in free.items()
                      if spare["role"] == gate["role"]]
        if not candidates:
            raise ValueError(f"no free spare of role {gate['role']} for gate {gate['name']}")
        gap, name = min(candidates)
        chosen[gate["name"]] = name
        place[gate["name"]] = (free[name]["x"], free[name]["y"])
        del free[name]

    # Each gate again, now drawn to the gates around it too, until no gate
    # finds a nearer spare
    for _ in range(4):
        changed = False
        for gate in order:
            places = list(fixed[gate["name"]])
            for other in gates:
                if gate["name"] in sinks:
                    break
                if other is not gate and set(other["pins"].values()) & set(gate["pins"].values()):
                    places.append(place[other["name"]])
            target = centroid(places)
            free[chosen[gate["name"]]] = spares[chosen[gate["name"]]]
            gap, name = min((distance(target, (spare["x"], spare["y"])), name) for name, spare in free.items()
                            if spare["role"] == gate["role"])
            changed |= name != chosen[gate["name"]]
            chosen[gate["name"]] = name
            place[gate["name"]] = (free[name]["x"], free[name]["y"])
            del free[name]
        if not changed:
            break

    # A point whose driver stands further from its new load than the spare
    # reach is re-driven by a spare BUFx4 beside that driver, so that the
    # net's other paths see one short stub. The old net of a moved pin keeps
    # its wire and needs none.
    redriven = {}
    for gate in list(gates):
        outputs = [token for pin, token in gate["pins"].items() if pin in OUTPUTS]
        old_paths = {move["from"] for move in moves if move["to"] in outputs}
        for pin, token in list(gate["pins"].items()):
            if pin in OUTPUTS or token not in points or token in old_paths:
                continue
            driver = locations[points[token]["driver"]]
            if distance(driver, place[gate["name"]]) <= reach:
                continue
            if token not in redriven:
                candidates = [(distance(driver, (spare["x"], spare["y"])), name) for name, spare in free.items()
                              if spare["role"] == "buf4"]
                if not candidates:
                    raise ValueError(f"no free spare BUFx4 to re-drive {token}")
                gap, name = min(candidates)
                buffer = {"name": f"redrive_{token}", "role": "buf4", "pins": {"A": token, "Y": f"eco_{token}_buf"}}
                gates.append(buffer)
                chosen[buffer["name"]] = name
                place[buffer["name"]] = (free[name]["x"], free[name]["y"])
                fixed[buffer["name"]] = [driver]
                del free[name]
                redriven[token] = buffer
            gate["pins"][pin] = redriven[token]["pins"]["Y"]

    ties = {}
    for move in moves:
        if move["to"] == "tie":
            here = locations[move["inst"]]
            gap, name = min((distance(here, (spare["x"], spare["y"])), name) for name, spare in spares.items()
                            if spare["role"] == "tie")
            ties[move["inst"]] = name

    # Edits for the layout stage
    edits = []
    for gate in gates:
        spare = chosen[gate["name"]]
        edits.append(f"spare {spare} {gate['name']}")
        if gate["name"] in registers:
            edits.append(f"register {spare} {registers[gate['name']]}")
        for pin, token in gate["pins"].items():
            edits.append(f"connect {spare} {pin} {net_of(token)}")
    for move in moves:
        if move["to"] == "tie":
            cluster = spares[ties[move["inst"]]]["cluster"]
            net = f"spare_{cluster}_tie_0_net"
            edits.append(f"tie {ties[move['inst']]} {move['inst']}/{move['pin']}")
        else:
            net = net_of(move["to"])
        edits.append(f"connect {move['inst']} {move['pin']} {net}")

    # Tables
    lines.append("Points of the netlist")
    lines.append(f"{'point':<14} {'net':<24} {'driver':<42} {'master':<24} meaning")
    for name, point in points.items():
        driver, _ = drivers[point["net"]]
        lines.append(f"{name:<14} {point['net']:<24} {driver:<42} {cells[driver][0]:<24} {point['meaning']}")

    lines.append("")
    lines.append("Gates on spares")
    lines.append(f"{'gate':<14} {'role':<6} {'spare':<20} {'master':<24} {'x um':>8} {'y um':>8} {'to cells um':>12}  region")
    for gate in gates:
        spare = spares[chosen[gate["name"]]]
        places = fixed[gate["name"]] or [place[gate["name"]]]
        gap = distance(centroid(places), place[gate["name"]])
        lines.append(f"{gate['name']:<14} {gate['role']:<6} {chosen[gate['name']]:<20} {spare['master']:<24} "
                     f"{spare['x']:8.2f} {spare['y']:8.2f} {gap:12.2f}  {spare['region']}")

    # Each net of the change, with its driver and loads after the change
    lines.append("")
    lines.append("Nets cut and joined (length: half perimeter of the pins' cells)")
    lines.append(f"{'net':<24} {'driver':<44} {'loads after':>11} {'length um':>10}  joined")
    touched = {}
    for gate in gates:
        spare = chosen[gate["name"]]
        for pin, token in gate["pins"].items():
            net = net_of(token)
            touched.setdefault(net, []).append((spare, pin))
    for move in moves:
        net = f"spare_{spares[ties[move['inst']]]['cluster']}_tie_0_net" if move["to"] == "tie" else net_of(move["to"])
        touched.setdefault(net, []).append((move["inst"], move["pin"]))
        touched.setdefault(points[move["from"]]["net"], [])
    for net, joined in touched.items():
        members = []
        if net in drivers:
            members.append(drivers[net][0])
            driver = drivers[net][0]
        else:
            driver = next((name for name, pin in joined if pin in OUTPUTS), "none")
        moved_away = {(move["inst"], move["pin"]) for move in moves if points[move["from"]]["net"] == net}
        existing = [load for load in loads.get(net, []) if load not in moved_away]
        members += [name for name, _ in existing] + [name for name, _ in joined]
        places = [locations[name] for name in members if name in locations]
        length = (max(p[0] for p in places) - min(p[0] for p in places) +
                  max(p[1] for p in places) - min(p[1] for p in places)) if places else 0.0
        after = len(existing) + sum(1 for _, pin in joined if pin not in OUTPUTS)
        summary = " ".join(f"{name}/{pin}" for name, pin in joined)
        lines.append(f"{net:<24} {driver:<44} {after:11d} {length:10.2f}  {summary}")

    lines.append("")
    lines.append("Moved pins")
    for move in moves:
        target = f"tie of {ties[move['inst']]}" if move["to"] == "tie" else net_of(move["to"])
        lines.append(f"{move['inst']}/{move['pin']}: {points[move['from']]['net']} -> {target}")
    lines.append("")
    flops = sum(1 for gate in gates if gate["role"] == "dff")
    lines.append(f"gates {len(gates) - flops}, flip-flops {flops}, ties {len(ties)}, nets {len(touched)}")
    return lines, edits, sorted(touched)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("change")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--max-gates", type=int, required=True)
    parser.add_argument("--max-flops", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    try:
        points, gates, moves, registers = read_change(args.change)
        cells, drivers, loads = read_netlist(args.netlist)
        wanted = {point["driver"] for point in points.values()} | {move["inst"] for move in moves}
        for point in points.values():
            wanted |= {name for name, _ in loads.get(point["net"], [])}
        locations = read_locations(args.def_path, wanted)
        missing = sorted(wanted - set(locations))
        if missing:
            raise ValueError(f"no place in the DEF for {' '.join(missing[:5])}")
        spares = read_spares(args.spares)
        lines, edits, nets = plan(points, gates, moves, registers, cells, drivers, loads, locations, spares,
                                  args.reach)
    except (ValueError, OSError, KeyError) as error:
        print(f"eco_plan: {error}", file=sys.stderr)
        return 1
    flops = sum(1 for gate in gates if gate["role"] == "dff")
    if len(gates) - flops > args.max_gates or flops > args.max_flops:
        print(f"eco_plan: {len(gates) - flops} gates and {flops} flip-flops, over the plan's "
              f"{args.max_gates} and {args.max_flops}", file=sys.stderr)
        return 1
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(nets) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
