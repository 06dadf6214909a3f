#!/usr/bin/env python3
#------------------------------------------------------------------------------
# find_points.py
# The points of a metal-only change found again on a new netlist
#------------------------------------------------------------------------------
"""Find the points and moved pins of a gate-level change on a new netlist.

A change names its points by net, driver and master of the netlist that it
was written for. When that layout is laid out again, the names change but
the signals that the points carry do not. This script simulates both
netlists, cell by cell from the Liberty functions, on the same random values
of every register output, macro output and input port (a register keeps its
instance name through synthesis and layout), and takes for each point the
net of the new netlist that carries the same function of them. For a moved
pin it takes the new instance whose output carries the old instance's
function and whose pin carries the point's. Among nets with the same
function it prefers the old net's name, then the old driver's name and
master, then the driver nearest to the old one.

It writes the change with the new names and nothing else changed. A point
or move with no match, or a register of the old cone that the new netlist
does not hold, stops it. The equivalence run of the changed layout against
the changed RTL is the proof; this script only finds the names.
"""

import argparse
import gzip
import hashlib
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_plan import read_change, read_locations, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")
SUFFIX = re.compile(r"_ASAP7_75t_[RLS]+$")


#------------------------------------------------------------------------------
# Liberty functions
#------------------------------------------------------------------------------

def read_functions(paths):
    """Output pin functions of every combinational cell, by master"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell, pin = None, None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over bit vectors"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"function {text!r} not understood")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = or_expr()
            if take() != ")":
                raise ValueError(f"function {text!r}: unbalanced parentheses")
            result = f"({inner})"
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        elif re.match(r"[A-Za-z_]\w*$", token):
            result = f"v['{token}']"
        else:
            raise ValueError(f"function {text!r}: token {token!r} not understood")
        while peek() == "'":
            take()
            result = f"(MASK^{result})"
        return result

    def unary():
        if peek() == "!":
            take()
            return f"(MASK^{unary()})"
        return primary()

    def and_expr():
        result = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{unary()})"
        return result

    def xor_expr():
        result = and_expr()
        while peek() == "^":
            take()
            result = f"({result}^{and_expr()})"
        return result

    def or_expr():
        result = xor_expr()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{xor_expr()})"
        return result

    expression = or_expr()
    if peek() is not None:
        raise ValueError(f"function {text!r}: trailing {peek()!r}")
    return expression


#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------

def source_value(key, bits):
    """The same random vector for the same register, macro pin or port"""
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & ((1 << bits) - 1)


class Netlist:
    def __init__(self, path, functions, bits):
        self.cells, self.drivers, self.loads = read_netlist(path)
        self.functions = functions
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.compiled = {}
        self.sources = set()

    def master(self, name):
        return SUFFIX.sub("", self.cells[name][0])

    def value(self, net):
        """Value of a net, evaluating its cone first"""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                # an input port, or an undriven net
                self.values[top] = source_value(f"port:{top}", self.bits)
                self.sources.add(f"port:{top}")
                stack.pop()
                continue
            inst, pin = driver
            master, connections = self.cells[inst]
            if SEQUENTIAL.match(master) or master not in self.functions:
                base = source_value(f"reg:{inst}", self.bits)
                self.sources.add(f"reg:{inst}")
                if pin in ("QN",):
                    base ^= self.mask
                elif pin not in ("Q",):
                    base = source_value(f"reg:{inst}:{pin}", self.bits)
                self.values[top] = base
                stack.pop()
                continue
            function = self.functions[master].get(pin)
            if function is None:
                raise SystemExit(f"find_points: {master} has no function on pin {pin}")
            missing = [connections[p] for p in re.findall(r"[A-Za-z_]\w*", function)
                       if connections.get(p) is not None and connections[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(compile_function(function), key[0], "eval")
            inputs = {}
            for name in re.findall(r"[A-Za-z_]\w*", function):
                if name not in connections:
                    raise SystemExit(f"find_points: {inst} ({master}) leaves input {name} open")
                inputs[name] = self.values[connections[name]]
            self.values[top] = eval(self.compiled[key], {"MASK": self.mask}, {"v": inputs}) & self.mask
            stack.pop()
        return self.values[net]

    def evaluate_all(self):
        for net in list(self.drivers):
            self.value(net)


#------------------------------------------------------------------------------
# Matching
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("change", help="the change written for the old netlist")
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--new-def", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bits", type=int, default=4096, help="random samples")
    parser.add_argument("--out", required=True, help="the change with the new names")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    points, gates, moves, registers = read_change(args.change)
    old = Netlist(args.old_netlist, functions, args.bits)
    new = Netlist(args.new_netlist, functions, args.bits)
    report = []

    # the old points, checked against their own netlist
    for name, point in points.items():
        driver = old.drivers.get(point["net"])
        if driver is None or driver[0] != point["driver"] or old.master(driver[0]) != point["master"]:
            raise SystemExit(f"find_points: point {name}: {point['net']} is not driven by "
                             f"{point['driver']} ({point['master']}) in {args.old_netlist}")
        old.value(point["net"])
    cone_sources = set(old.sources)
    new.evaluate_all()
    missing = sorted(s for s in cone_sources if s.startswith("reg:") and s[4:] not in new.cells)
    if missing:
        raise SystemExit(f"find_points: {len(missing)} registers of the points' cones are not in the new netlist, "
                         f"first {missing[0]}")
    by_value = {}
    for net, value in new.values.items():
        if net in new.drivers:
            by_value.setdefault(value, []).append(net)

    wanted = {point["driver"] for point in points.values()} | {move["inst"] for move in moves}
    old_places = read_locations(args.old_def, wanted)
    candidates_all = {d[0] for nets in by_value.values() for n in nets for d in [new.drivers[n]]}

    def candidates(name):
        point = points[name]
        value = old.values[point["net"]]
        ones = bin(value).count("1")
        if ones in (0, args.bits):
            raise SystemExit(f"find_points: point {name} is constant on the samples and cannot be matched")
        return by_value.get(value, [])

    # moved pins fix the nets of their points
    fixed = {}
    new_moves = []
    for move in moves:
        inst, pin = move["inst"], move["pin"]
        master, connections = old.cells[inst]
        outputs = [p for p in connections if p in ("Y", "QN", "Q", "CON", "SN")]
        from_point = points.get(move["from"])
        if from_point is None or connections.get(pin) != from_point["net"]:
            raise SystemExit(f"find_points: move {inst} {pin}: the pin is not on point {move['from']}")
        from_value = old.values[from_point["net"]]
        if SEQUENTIAL.match(master):
            # a register's data pin: the new register of the same name
            if inst not in new.cells:
                raise SystemExit(f"find_points: move {inst}: no register of that name in the new netlist")
            found = [inst] if new.values.get(new.cells[inst][1].get(pin)) == from_value else []
        else:
            out_value = old.value(connections[outputs[0]])
            found = []
            for net in by_value.get(out_value, []):
                cand, cand_pin = new.drivers[net]
                cand_conn = new.cells[cand][1]
                if cand_pin == outputs[0] and new.values.get(cand_conn.get(pin)) == from_value \
                        and new.master(cand) == SUFFIX.sub("", master):
                    found.append(cand)
        if not found:
            raise SystemExit(f"find_points: move {inst} {pin}: no instance of the new netlist carries its function")
        found.sort(key=lambda c: (c != inst, c))
        choice = found[0]
        net = new.cells[choice][1][pin]
        if move["from"] in fixed and fixed[move["from"]] != net:
            raise SystemExit(f"find_points: point {move['from']} is fixed to two nets by its moves")
        fixed[move["from"]] = net
        new_moves.append((move, choice))
        report.append(f"move {inst} {pin} -> {choice} {pin} (on {net}; {len(found)} candidates)")

    new_points = {}
    for name, point in points.items():
        nets = candidates(name)
        if name in fixed:
            if fixed[name] not in nets:
                raise SystemExit(f"find_points: point {name}: the moved pin's net {fixed[name]} carries another function")
            choice = fixed[name]
        else:
            if not nets:
                raise SystemExit(f"find_points: point {name} ({point['meaning']}): no net of the new netlist carries it")
            wanted_new = {new.drivers[n][0] for n in nets}
            places = read_locations(args.new_def, wanted_new) if len(nets) > 1 else {}
            origin = old_places.get(point["driver"])

            def rank(net):
                driver = new.drivers[net][0]
                distance = 0.0
                if origin and driver in places:
                    distance = abs(places[driver][0] - origin[0]) + abs(places[driver][1] - origin[1])
                return (net != point["net"], driver != point["driver"],
                        new.master(driver) != point["master"], SEQUENTIAL.match(new.cells[driver][0]) is not None,
                        distance, net)
            nets = sorted(nets, key=rank)
            choice = nets[0]
        driver = new.drivers[choice][0]
        new_points[name] = (choice, driver, new.master(driver))
        report.append(f"point {name}: {point['net']} ({point['driver']}, {point['master']}) -> "
                      f"{choice} ({driver}, {new.master(driver)}); {len(nets)} nets carry it")

    # the change with the new names
    lines = []
    for line in open(args.change):
        words = line.split()
        if words and words[0] == "point" and words[1] in new_points:
            net, driver, master = new_points[words[1]]
            meaning = line.split(None, 5)[5].rstrip("\n")
            esc = lambda s: ("\\" + s) if re.search(r"[^\w]", s) else s  # noqa: E731
            line = f"point {words[1]:<14} {esc(net):<25} {esc(driver):<25} {master:<10} {meaning}\n"
        elif words and words[0] == "move":
            for move, choice in new_moves:
                if move["inst"] == words[1].lstrip("\\") and move["pin"] == words[2]:
                    esc = ("\\" + choice) if re.search(r"[^\w]", choice) else choice
                    line = f"move {esc:<39} {words[2]:<5} {words[3]:<13} {words[4]}\n"
        lines.append(line)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    with open(args.report, "w") as handle:
        handle.write(f"# Written by scripts/find_points.py: {args.bits} random samples of "
                     f"{len(cone_sources)} cone sources\n")
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
