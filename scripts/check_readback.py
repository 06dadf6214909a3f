#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_readback.py
# Hand-off views read back, and their comparison
#------------------------------------------------------------------------------

import argparse
import collections
import fractions
import pathlib
import re
import sys

CORNERS = ("slow", "fast")
CHECKS = (("setup", 0), ("hold", 1))
TOP = "alnair_rob_top"
BLOCK = "alnair_rob"

# The views of the signed-off layout and of the kit-update ECO agree with
# their flat layouts within 0.8 ps, both sides timing gate inputs one by one
# as sign-off does. The tolerance stays below what a lost derate costs the
# outputs (17 to 31 ps at SS). The SDC of each mode is written at each
# corner, since its port delays count from the register nearest that corner's
# mean clock arrival, and reads back exactly at both. One SDC from SS put
# clk_core outputs up to 16 ps off at FF, in either mode.
TOLERANCE_PS = 10.0

# The database's name for the DEF status FIXED
FIXED = "FIRM"

DEF_TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")


#------------------------------------------------------------------------------
# Top level
#------------------------------------------------------------------------------

def block_ports(netlist):
    """Direction, range and name of each port, from the module header."""
    declaration = re.compile(r"\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);")
    ports = []
    try:
        with open(netlist) as lines:
            for line in lines:
                match = declaration.match(line)
                if match:
                    span = (match.group(2) or "").replace(" ", "")
                    ports += [(match.group(1), span, name.strip()) for name in match.group(3).split(",")]
                elif ports and line.strip():
                    break
    except OSError as error:
        raise ReadError(f"cannot read {netlist}: {error.strerror}")
    if not ports:
        raise ReadError(f"{netlist}: no port declarations")
    return ports


def sdc_statements(text):
    for line in text.replace("\\\n", " ").splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield line


def top_constraints(block_sdc, functional_sdc):
    """The block's constraints for the top, port delays without reference pins.

    A reference pin names a register inside the block, which the top cannot
    see. The global derates stay, since the model's clock-to-output arcs are
    written without them."""
    reference = re.compile(r"-reference_pin\s+\[get_pins\s+\{[^}]*\}\]\s*")
    inner = re.compile(r"\[(get_pins|get_cells|get_nets|get_lib_cells)\b")
    lines = []
    for statement in sdc_statements(read_text(block_sdc)):
        if statement.startswith("current_design"):
            continue
        statement = reference.sub("", statement)
        if inner.search(statement):
            # The macros' own derates act inside the model.
            if statement.startswith("set_timing_derate") and "get_lib_cells" in statement:
                continue
            raise ReadError(f"{block_sdc}: names an object inside the block: {statement[:120]}")
        lines.append(statement)

    # The views carry no port drivers, so the top takes the functional ones.
    lines += [s for s in sdc_statements(read_text(functional_sdc)) if s.startswith("set_driving_cell")]
    return "\n".join(lines) + "\n"


def write_top(args):
    views = pathlib.Path(args.views)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = block_ports(views / f"{BLOCK}.v")

    verilog = [f"module {TOP} ("]
    verilog.append(",\n".join(f"  {name}" for _, _, name in ports) + ");")
    verilog += [f"  {direction} {span + ' ' if span else ''}{name};" for direction, span, name in ports]
    verilog.append(f"\n  {BLOCK} u_rob (")
    verilog.append(",\n".join(f"    .{name}({name})" for _, _, name in ports) + ");")
    verilog.append("endmodule")
    (out / f"{TOP}.v").write_text("\n".join(verilog) + "\n")

    for corner in CORNERS:
        (out / f"{TOP}_{corner}.sdc").write_text(top_constraints(views / f"{BLOCK}_func_{corner}.sdc",
                                                                 args.functional_sdc))
    print(f"readback: {TOP} with {len(ports)} ports of {BLOCK} from {views}")

    for mode, sdc in (("func", args.functional_sdc), ("shift", args.shift_sdc)):
        drivers = [s for s in sdc_statements(read_text(sdc)) if s.startswith("set_driving_cell")]
        if not drivers:
            raise ReadError(f"{sdc}: no port drivers")
        (out / f"{BLOCK}_{mode}_drivers.sdc").write_text("\n".join(drivers) + "\n")


#------------------------------------------------------------------------------
# Readers
#------------------------------------------------------------------------------

def port_clocks(sdc):
    """Clock sources, and the clock of each port's delay."""
    sources, clocks = set(), {}
    ports = re.compile(r"\[get_ports\s+\{([^}]*)\}\]\s*$")
    for statement in sdc_statements(read_text(sdc)):
        named = ports.search(statement)
        if statement.startswith("create_clock") and named:
            sources.update(named.group(1).split())
        elif statement.startswith(("set_input_delay", "set_output_delay")):
            if not named:
                raise ReadError(f"{sdc}: unparsed port delay '{statement[:80]}'")
            clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]", statement)
            for name in named.group(1).split():
                clocks.setdefault(name, clock.group(1) if clock else "no clock")
    return sources, clocks


def slack(value, path, number):
    if value == "INF":
        return None
    try:
        return float(value)
    except ValueError:
        raise ReadError(f"{path}:{number}: slack '{value}' is no number")


def read_session(path, single=()):
    """Lines written by flow/readback.tcl, by kind; the kinds in single once each."""
    found = collections.defaultdict(list)
    fields = {"units": 2, "core": 5, "grid": 5, "block": 9, "pin": 7, "port": 5, "latency_free": 5,
              "clock": 6, "case": 4, "constants": 2, "register": 6, "end": 1}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "legal":
            found[kind].append(words[1:])
        elif fields.get(kind) == len(words):
            found[kind].append(words[1:])
        else:
            raise ReadError(f"{path}:{number}: unknown line '{line[:80]}'")
    for kind in single:
        if len(found[kind]) != 1:
            raise ReadError(f"{path}: {len(found[kind])} '{kind}' lines where one was expected")
    timing = {}
    for number, (name, direction, setup, hold) in enumerate(found["port"], 1):
        timing[name] = (direction, slack(setup, path, number), slack(hold, path, number))
    return found, timing


def def_pins(path):
    """Die origin, DEF units and pin shapes of a DEF, read up to END PINS."""
    units = die = None
    statements, in_pins = [], False
    try:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                elif words[:2] == ["END", "PINS"]:
                    break
                elif in_pins:
                    statements.append(line)
            else:
                raise ReadError(f"{path}: no END PINS")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    if units is None or die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA ahead of PINS")

    pins = collections.defaultdict(collections.Counter)
    for statement in " ".join(statements).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ReadError(f"{path}: unparsed pin statement '{statement.strip()[:80]}'")
        name, shapes, at = words[1], [], 2
        while at < len(words):
            word = words[at]
            if word == "LAYER":
                layer, at = words[at + 1], at + 2
                while not re.fullmatch(r"-?\d+", words[at]):
                    if words[at] not in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        raise ReadError(f"{path}: pin {name}: unparsed layer option '{words[at]}'")
                    at += 2
                shapes.append((layer, *map(int, words[at:at + 4])))
                at += 4
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[at + 1]), int(words[at + 2]), words[at + 3]
                for layer, *box in shapes:
                    (x1, y1), (x2, y2) = (DEF_TRANSFORMS[orient](*corner) for corner in (box[:2], box[2:]))
                    pins[name][(layer, min(x1, x2) + x - die[0], min(y1, y2) + y - die[1],
                                max(x1, x2) + x - die[0], max(y1, y2) + y - die[1])] += 1
                shapes, at = [], at + 4
            elif word in ("POLYGON", "VIA"):
                raise ReadError(f"{path}: pin {name}: {word} shapes are not read")
            else:
                at += 1
        if shapes:
            raise ReadError(f"{path}: pin {name}: shapes without a placement")
    return units, die, pins


#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")


def check_block(found, die_size, corner, result):
    units = int(found["units"][0][0])
    core = list(map(int, found["core"][0]))
    grid_x, grid_y, site_width, row_height = map(int, found["grid"][0])
    inst, master, status, orient, *box = found["block"][0]
    box = list(map(int, box))
    faults = []
    if status != FIXED:
        faults.append(f"status {status}, not FIXED")
    if orient != "R0":
        faults.append(f"orientation {orient}")
    if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
        faults.append("outside the core")
    if (box[0] - grid_x) % site_width or (box[1] - grid_y) % row_height:
        faults.append("off the site grid")
    if (fractions.Fraction(box[2] - box[0], units), fractions.Fraction(box[3] - box[1], units)) != die_size:
        faults.append("size differs from the layout's die")
    if found["legal"][0][0] != "yes":
        faults.append("check_placement: " + " ".join(found["legal"][0][1:]))
    if faults:
        result.fail(f"placement {corner}: {inst} ({master}): " + "; ".join(faults))
    else:
        print(f"placement {corner}: {inst} ({master}) FIXED at ({box[0] / units:g}, {box[1] / units:g}) um, "
              f"inside the core, on the site grid, legal")


def shown(shapes, units):
    return ", ".join(f"{layer} ({', '.join(f'{float(value / units):g}' for value in box)})"
                     for layer, *box in shapes) or "none"


def check_pins(found, def_units, def_shapes, result):
    units = int(found["units"][0][0])
    scale = fractions.Fraction(def_units, units)
    abstract = collections.defaultdict(collections.Counter)
    for name, layer, *box in found["pin"]:
        abstract[name][(layer, *(int(value) * scale for value in box))] += 1

    only_abstract = sorted(set(abstract) - set(def_shapes))
    only_def = sorted(set(def_shapes) - set(abstract))
    differ = sorted(name for name in set(abstract) & set(def_shapes) if abstract[name] != def_shapes[name])
    for name in only_abstract:
        result.fail(f"pins: {name} only in the abstract")
    for name in only_def:
        result.fail(f"pins: {name} only in the DEF")
    for name in differ:
        extra = sorted((abstract[name] - def_shapes[name]).elements())[:2]
        missing = sorted((def_shapes[name] - abstract[name]).elements())[:2]
        result.fail(f"pins: {name} shapes differ, abstract {shown(extra, def_units)} "
                    f"against DEF {shown(missing, def_units)}")
    shapes = sum(sum(counter.values()) for counter in def_shapes.values())
    if not (only_abstract or only_def or differ):
        print(f"pins: {len(abstract)} pins with {shapes} shapes, equal in the abstract and the DEF")


def bus_ranges(names):
    """Port names with runs of bus bits joined, as in cp_dst[63:52]."""
    buses, single = collections.defaultdict(set), []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].add(int(match.group(2)))
        else:
            single.append(name)
    words = sorted(single)
    for bus in sorted(buses):
        bits = sorted(buses[bus], reverse=True)
        runs = [[bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][-1] - 1:
                runs[-1].append(bit)
            else:
                runs.append([bit])
        words += [f"{bus}[{run[0]}:{run[-1]}]" if len(run) > 1 else f"{bus}[{run[0]}]" for run in runs]
    return ", ".join(words) or "none"


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(word.ljust(width) if column in (0, 1, 2, 8, 9) else word.rjust(width)
                        for column, (word, width) in enumerate(zip(row, widths))).rstrip())
    print()


def compare_timing(top, flat, sources, clocks, result):
    rows, untimed, clock_ports, untimed_names = [], collections.Counter(), set(), set()
    for corner in CORNERS:
        for name in sorted(set(top[corner]) ^ set(flat[corner])):
            side = "the top" if name in top[corner] else "the flat layout"
            result.fail(f"timing {corner}: {name} is a port of {side} only")
        groups = collections.defaultdict(list)
        for name in sorted(set(top[corner]) & set(flat[corner])):
            direction = top[corner][name][0]
            if name in sources:
                clock_ports.add(name)
                continue
            group = f"{clocks.get(name, 'no clock')} {direction}s"
            for check, index in CHECKS:
                model, layout = top[corner][name][1 + index], flat[corner][name][1 + index]
                if model is None and layout is None:
                    untimed[(group, corner, check)] += 1
                    untimed_names.add(name)
                elif model is None or layout is None:
                    side = "the top" if layout is None else "the flat layout"
                    result.fail(f"timing {corner}: {name} {check} is timed at {side} only")
                else:
                    groups[(group, check)].append((name, model, layout))
                    if abs(model - layout) > TOLERANCE_PS:
                        result.fail(f"timing {corner}: {name} {check} model {model:.1f} flat {layout:.1f} ps, "
                                    f"{model - layout:+.1f} ps")
        order = [check for check, _ in CHECKS]
        for (group, check), ports in sorted(groups.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
            name, model, layout = max(ports, key=lambda port: abs(port[1] - port[2]))
            faults = sum(abs(port[1] - port[2]) > TOLERANCE_PS for port in ports)
            rows.append((group, corner, check, str(len(ports)), str(untimed[(group, corner, check)]),
                         f"{min(p[1] for p in ports):.1f}", f"{min(p[2] for p in ports):.1f}",
                         f"{model - layout:+.1f}", name, "FAIL" if faults else "pass"))

    print_table(("port group", "corner", "check", "ports", "untimed", "model ps", "flat ps", "worst diff ps",
                 "at port", "result"), rows)
    print(f"timing: tolerance {TOLERANCE_PS:g} ps; clock ports {', '.join(sorted(clock_ports))} not compared")
    print(f"timing: untimed on both sides in some check: {bus_ranges(untimed_names)}")


#------------------------------------------------------------------------------
# SDC of each mode
#------------------------------------------------------------------------------

MODES = ("func", "shift")


def log_messages(log):
    try:
        lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    except OSError as error:
        return [f"cannot read {log}: {error.strerror}"]
    return [line.strip()[:200] for line in lines if re.search(r"ERROR|WARNING|Error", line)]


def read_mode(folder, mode, corner, result):
    """Both sessions of a mode and corner, or None where one did not read cleanly.

    The hand-off session must also leave no warning in its log, since a
    dropped constraint may only warn."""
    sessions = []
    for step, side in ((f"{mode}_views", "hand-off"), (f"{mode}_layout", "reference")):
        path = folder / f"{step}_{corner}.txt"
        messages = log_messages(folder / f"{step}_{corner}.log")
        finished = path.exists() and read_text(path).splitlines()[-1:] == ["end"]
        shown = " | ".join(messages[:3]) or "no message in the log"
        untimed = sorted(set(re.findall(r"master (\S+) has no liberty cell", "\n".join(messages))))
        fault = None
        if side == "hand-off" and untimed:
            fault = f"the hand-off netlist holds {', '.join(untimed)}, which has no timing view"
        elif any(f"{BLOCK}_{mode}_{corner}.sdc" in message for message in messages):
            fault = f"the hand-off SDC does not read cleanly: {shown}"
        elif not finished:
            fault = f"the {side} session stopped: {shown}"
        elif side == "hand-off" and messages:
            fault = f"the hand-off views read with messages: {shown}"
        if fault:
            result.fail(f"{mode} {corner}: {fault}")
            return None
        sessions.append(read_session(path, ("constants", "end")))
    return sessions


def reference_pins(sdc):
    """Register clock pins from which each clock's port delays count."""
    pins = collections.defaultdict(set)
    reference = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\].*-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
    for statement in sdc_statements(read_text(sdc)):
        match = reference.search(statement)
        if match:
            pins[match.group(1)].add(match.group(2))
    return pins


def compare_constraints(mode, corner, views, layout, result):
    """Clocks and constants of the two sessions; True where they agree."""
    faults = len(result.failures)
    clocks = []
    for found in (views, layout):
        clocks.append({name: (float(period), [float(edge) for edge in waveform.split(",")], set(sources.split(",")),
                              propagated) for name, period, waveform, sources, propagated in found["clock"]})
    for name in sorted(set(clocks[0]) ^ set(clocks[1])):
        side = "the hand-off SDC" if name in clocks[0] else "the reference"
        result.fail(f"{mode} {corner}: clock {name} only in {side}")
    for name in sorted(set(clocks[0]) & set(clocks[1])):
        (period, waveform, sources, propagated), (period_ref, waveform_ref, sources_ref, propagated_ref) = \
            clocks[0][name], clocks[1][name]
        if abs(period - period_ref) > 1e-3:
            result.fail(f"{mode} {corner}: clock {name} period {period:g} ps, reference {period_ref:g} ps")
        if len(waveform) != len(waveform_ref) or any(abs(a - b) > 1e-3 for a, b in zip(waveform, waveform_ref)):
            result.fail(f"{mode} {corner}: clock {name} waveform {{{' '.join(f'{edge:g}' for edge in waveform)}}} ps, "
                        f"reference {{{' '.join(f'{edge:g}' for edge in waveform_ref)}}} ps")
        if sources != sources_ref:
            result.fail(f"{mode} {corner}: clock {name} sources {', '.join(sorted(sources))}, "
                        f"reference {', '.join(sorted(sources_ref))}")
        if propagated != propagated_ref:
            result.fail(f"{mode} {corner}: clock {name} propagated {propagated}, reference {propagated_ref}")

    def shown(value):
        if value is None:
            return "none"
        return value[0] if value[0] != "X" else f"logic {value[1]}"

    cases = [{pin: (case, logic) for pin, case, logic in found["case"]} for found in (views, layout)]
    for pin in sorted(set(cases[0]) | set(cases[1])):
        if cases[0].get(pin) != cases[1].get(pin):
            result.fail(f"{mode} {corner}: case analysis on {pin}: hand-off {shown(cases[0].get(pin))}, "
                        f"reference {shown(cases[1].get(pin))}")
    constants = [found["constants"][0][0] for found in (views, layout)]
    if len(result.failures) == faults and constants[0] != constants[1]:
        result.fail(f"{mode} {corner}: constants reach {constants[0]} pins, {constants[1]} in the reference")
    if len(result.failures) == faults:
        print(f"{mode} {corner}: clocks {', '.join(sorted(clocks[0]))} and case analysis on "
              f"{', '.join(sorted(cases[0])) or 'no pin'} equal, constants on {constants[0]} pins")
    return len(result.failures) == faults


def compare_mode(folder, views, mode, result):
    rows, untimed_names, worst = [], set(), []
    order = [check for check, _ in CHECKS]
    for corner in CORNERS:
        handoff_pins = reference_pins(pathlib.Path(views) / f"{BLOCK}_{mode}_{corner}.sdc")
        sessions = read_mode(folder, mode, corner, result)
        if sessions is None:
            continue
        (views_found, views_timing), (layout_found, layout_timing) = sessions
        reference_sdc = folder / f"{mode}_layout_{corner}.sdc"
        layout_pins = reference_pins(reference_sdc)
        for clock in sorted(set(handoff_pins) | set(layout_pins)):
            handoff, layout = ", ".join(sorted(handoff_pins[clock])), ", ".join(sorted(layout_pins[clock]))
            if handoff == layout:
                print(f"{mode} {corner}: {clock} port delays count from {handoff or 'the clock port'} on both sides")
            else:
                print(f"{mode} {corner}: {clock} port delays count from {handoff or 'the clock port'} in the "
                      f"hand-off SDC and from {layout or 'the clock port'} in the reference")
        agree = compare_constraints(mode, corner, views_found, layout_found, result)

        sources, clocks = port_clocks(reference_sdc)
        items, faults, untimed = [], [], collections.Counter()
        for name in sorted(set(views_timing) ^ set(layout_timing)):
            side = "the hand-off netlist" if name in views_timing else "the layout"
            result.fail(f"{mode} {corner}: {name} is a port of {side} only")
        for name in sorted(set(views_timing) & set(layout_timing)):
            direction = views_timing[name][0]
            group = "clock ports" if name in sources else f"{clocks.get(name, 'no clock')} {direction}s"
            for check, index in CHECKS:
                items.append((group, check, name, views_timing[name][1 + index], layout_timing[name][1 + index]))
        registers = [{(clock, check): (slack(value, clock, 0), endpoint) for clock, check, value, endpoint, _ in
                      found["register"]} for found in (views_found, layout_found)]
        for (clock, check) in sorted(set(registers[0]) | set(registers[1])):
            (handoff, endpoint), (layout, _) = (side.get((clock, check), (None, "-")) for side in registers)
            items.append((f"{clock} registers", check, endpoint, handoff, layout))

        groups = collections.defaultdict(list)
        for group, check, name, handoff, layout in items:
            if handoff is None and layout is None:
                untimed[(group, check)] += 1
                untimed_names.add(name)
            elif handoff is None or layout is None:
                side = "the reference" if handoff is None else "the hand-off"
                faults.append(f"{mode} {corner}: {name} {check} is timed in {side} only")
            else:
                groups[(group, check)].append((name, handoff, layout))
                if abs(handoff - layout) > TOLERANCE_PS:
                    faults.append(f"{mode} {corner}: {name} {check} hand-off {handoff:.1f} reference {layout:.1f} ps, "
                                  f"{handoff - layout:+.1f} ps")
        if agree:
            for fault in faults:
                result.fail(fault)
        else:
            print(f"{mode} {corner}: timing not judged, since the constraints differ "
                  f"({len(faults)} checks beyond {TOLERANCE_PS:g} ps)")

        compared = [(abs(h - l), h - l, name, check) for (_, check), ends in groups.items() for name, h, l in ends]
        if compared and max(compared)[0] == 0:
            worst.append(f"{mode} {corner}: no difference in any of {len(compared)} checks")
        elif compared:
            _, difference, name, check = max(compared)
            worst.append(f"{mode} {corner}: worst difference {difference:+.1f} ps, {name} {check}")
        for (group, check), ends in sorted(groups.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
            name, handoff, layout = max(ends, key=lambda end: abs(end[1] - end[2]))
            over = sum(abs(end[1] - end[2]) > TOLERANCE_PS for end in ends)
            rows.append((group, corner, check, str(len(ends)), str(untimed[(group, check)]),
                         f"{min(end[1] for end in ends):.1f}", f"{min(end[2] for end in ends):.1f}",
                         f"{handoff - layout:+.1f}", name, ("FAIL" if over else "pass") if agree else "not judged"))

    if rows:
        print_table((f"{mode} group", "corner", "check", "ends", "untimed", "hand-off ps", "reference ps",
                     "worst diff ps", "at", "result"), rows)
    for line in worst:
        print(line)
    print(f"{mode}: tolerance {TOLERANCE_PS:g} ps; untimed on both sides in some check: {bus_ranges(untimed_names)}")


def compare(args):
    result = Result()
    folder = pathlib.Path(args.dir)
    top, flat, found, latency_free = {}, {}, {}, []
    for corner in CORNERS:
        found[corner], top[corner] = read_session(folder / f"top_{corner}.txt",
                                                  ("units", "core", "grid", "block", "legal"))
        flat_found, flat[corner] = read_session(folder / f"flat_{corner}.txt")
        latency_free += sorted({(corner, *line) for line in flat_found["latency_free"]})
    def_units, die, def_shapes = def_pins(args.def_file)
    sources, clocks = port_clocks(folder / f"{TOP}_slow.sdc")

    print(f"readback: views {args.views}, layout {args.def_file}")
    print(f"readback: flat figures from a flat session a corner ({args.flat_source}). Sign-off's sta.tsv is "
          f"not used: it keeps only the worst path of each endpoint, which gives no figure for an input port, "
          f"and counts port delays from a register inside the block")
    print("readback: port delays count from the clock edge at the clock port on both sides, where sign-off counts "
          "them from the mean clock arrival, so the slacks below lie about one clock latency from sign-off's")
    for corner, name, side, register, latency in latency_free:
        print(f"latency-free bound {corner}: {name} {side} through {register}, "
              f"flat figure given {float(latency):.1f} ps of clock latency")
    die_size = (fractions.Fraction(die[2] - die[0], def_units), fractions.Fraction(die[3] - die[1], def_units))
    for corner in CORNERS:
        check_block(found[corner], die_size, corner, result)
    check_pins(found["slow"], def_units, def_shapes, result)
    compare_timing(top, flat, sources, clocks, result)

    for mode, source in zip(MODES, (args.flat_source, args.shift_source)):
        print(f"readback: {mode} mode from the hand-off netlist, SPEF and {mode} SDC of each corner, against "
              f"{source}, one corner a session")
        compare_mode(folder, args.views, mode, result)

    if result.failures:
        print(f"readback: FAIL ({len(result.failures)} faults)")
        return 1
    print("readback: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Top level of the hand-off views and its comparison with the layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top", help="write the top's Verilog and constraints, and each mode's drivers")
    top.add_argument("--views", required=True, help="folder of the hand-off views")
    top.add_argument("--functional-sdc", required=True, help="SDC whose port drivers the top and func sessions take")
    top.add_argument("--shift-sdc", required=True, help="SDC whose port drivers the shift sessions take")
    top.add_argument("--out", required=True, help="folder for the top's files")
    check = commands.add_parser("compare", help="compare the top's sessions with the flat ones and the DEF")
    check.add_argument("--dir", required=True, help="folder of the sessions' outputs")
    check.add_argument("--views", required=True, help="folder of the hand-off views, for the log")
    check.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    check.add_argument("--flat-source", required=True, help="database, parasitics and SDC of the flat and func sessions")
    check.add_argument("--shift-source", required=True, help="database, parasitics and SDC of the shift reference")
    args = parser.parse_args()
    try:
        if args.command == "top":
            write_top(args)
            return 0
        return compare(args)
    except (ReadError, KeyError, IndexError, ValueError) as error:
        print(f"readback: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
