#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_design.py
# Instance count, Vt mix and scan chains of a layout
#------------------------------------------------------------------------------
"""Hold a placed or routed DEF to the design targets that sign-off does not
measure: the instance count, the SLVT share and the scan chains. One line is
printed per check, and the exit status is 1 if any check fails or anything
could not be read."""

import argparse
import re
import sys

PLANNED_INSTANCES = 48000
INSTANCE_TOLERANCE = 0.10
SLVT_LIMIT = 0.32
CHAINS = 16
SYNCHRONIZERS = ("u_core_reset_sync", "u_tx_reset_sync")
CLOCK_PORTS = ("clk_core", "clk_tx")
SPARE = re.compile(r"spare_\d+_")


class ReadError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, name, figure, passed, detail=""):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"{name:<22} {figure:<36} {verdict}" + (f"  {detail}" if detail else ""))

    def detail(self, text):
        print(f"{'':<22} {text}")


#------------------------------------------------------------------------------
# LEF and DEF
#------------------------------------------------------------------------------

def read_lef(paths):
    classes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise ReadError("no MACRO in the LEF files")
    return classes, directions


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;\s*$(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise ReadError(f"no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    components = {}
    for entry in def_section(text, "COMPONENTS").split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise ReadError(f"component entry not understood: {entry.strip()[:80]}")
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\b", rest) is not None
        components[unescape(name)] = {"master": master, "placed": placed}

    nets = {}
    for entry in def_section(text, "NETS").split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise ReadError(f"net entry not understood: {entry.strip()[:80]}")
        name, rest = match.groups()
        connections = re.split(r"\s\+\s", " " + rest + " ", maxsplit=1)[0]
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in pairs]
    return components, nets


#------------------------------------------------------------------------------
# Connectivity
#------------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, nets, directions):
        self.components = components
        self.pins = {name: {} for name in components}
        self.driver = {}
        for net, pairs in nets.items():
            for inst, pin in pairs:
                if inst == "PIN":
                    self.pins.setdefault("PIN", {})[pin] = net
                    continue
                if inst not in components:
                    raise ReadError(f"net {net} names instance {inst}, which is not a component")
                master = components[inst]["master"]
                if pin not in directions.get(master, {}):
                    raise ReadError(f"no direction for pin {pin} of {master}")
                self.pins[inst][pin] = net
                if directions[master][pin] == "OUTPUT":
                    self.driver[net] = (inst, pin)
            # An input port drives its net.
            for inst, pin in pairs:
                if inst == "PIN" and net not in self.driver:
                    self.driver[net] = ("PIN", pin)

    def master(self, inst):
        return self.components[inst]["master"]

    def source(self, net):
        """Follow a net back through buffers and inverters to the cell or
        port that drives it, counting the inversions on the way."""
        inversions = 0
        for _ in range(64):
            if net not in self.driver:
                return None, None, inversions
            inst, pin = self.driver[net]
            if inst == "PIN":
                return "PIN", pin, inversions
            master = self.master(inst)
            if re.match(r"(BUF|HB\d)", master):
                net = self.pins[inst].get("A")
            elif re.match(r"(INV|CKINV)", master):
                net = self.pins[inst].get("A")
                inversions += 1
            else:
                return inst, pin, inversions
        return None, None, inversions

    def clock_port(self, inst):
        """Clock port that reaches a register through clock gates and buffers."""
        net = self.pins[inst].get("CLK")
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            driver, pin = self.driver[net]
            if driver == "PIN":
                return pin
            inputs = self.pins[driver]
            net = inputs.get("CLK", inputs.get("A"))
        return None


#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

def is_flop(master):
    return master.startswith("SDF")


def is_lockup(master):
    return master.startswith("DLL")


def check_cells(components, classes, report, planned=PLANNED_INSTANCES):
    cells = []
    spares = []
    unplaced = 0
    for name, component in components.items():
        kind = classes.get(component["master"])
        if kind is None:
            raise ReadError(f"master {component['master']} of {name} is in no LEF file")
        if kind.startswith("BLOCK") or kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            continue
        if not component["placed"]:
            unplaced += 1
        if SPARE.match(name):
            spares.append(component["master"])
        else:
            cells.append(component["master"])

    count = len(cells)
    offset = count / planned - 1
    report.line("instances", f"{count} ({offset:+.1%} of {planned})",
                abs(offset) <= INSTANCE_TOLERANCE and unplaced == 0,
                f"{unplaced} unplaced" if unplaced else "")

    # Spares are counted apart from the function's instances, and the
    # floorplan check holds them to their plan.
    report.line("spares", f"{len(spares)} ({len(spares) / (count + len(spares)):.1%} of {count + len(spares)})"
                if count + len(spares) else "0", len(spares) > 0,
                "" if spares else "no spare cells")

    slvt = sum(1 for master in cells + spares if master.endswith("_SL"))
    total = count + len(spares)
    share = slvt / total if total else 1.0
    report.line("slvt_share", f"{share:.1%} ({slvt} of {total})", total > 0 and share <= SLVT_LIMIT)


def trace_chains(netlist, report):
    """Walk each chain back from its scan_out port to its scan_in port."""
    chains = []
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = netlist.pins.get("PIN", {}).get(port)
        members = []
        inversions = 0
        problem = None if net else f"port {port} is not connected"
        while problem is None:
            inst, pin, flips = netlist.source(net)
            inversions += flips
            if inst is None:
                problem = f"net {net} has no driver"
            elif inst == "PIN":
                if pin != f"scan_in[{chain}]":
                    problem = f"starts at port {pin}"
                break
            elif is_flop(netlist.master(inst)) and pin == "QN":
                members.append(inst)
                inversions += 1
                net = netlist.pins[inst].get("SI")
            elif is_lockup(netlist.master(inst)) and pin == "Q":
                members.append(inst)
                net = netlist.pins[inst].get("D")
            else:
                problem = f"reaches {inst} ({netlist.master(inst)}) pin {pin}"
            if net is None and problem is None:
                problem = f"{members[-1]} has an open scan input"
            if len(members) > len(netlist.components):
                problem = "loops"
        members.reverse()
        chains.append({"members": members, "inversions": inversions, "problem": problem})
    return chains


def check_chains(netlist, chains, report):
    broken = [(index, chain["problem"]) for index, chain in enumerate(chains) if chain["problem"]]
    report.line("chains", f"{CHAINS - len(broken)} of {CHAINS} traced", not broken)
    for index, problem in broken[:8]:
        report.detail(f"chain {index} {problem}")

    lengths = [sum(1 for m in chain["members"] if is_flop(netlist.master(m))) for chain in chains]
    spread = max(lengths) - min(lengths)
    report.line("chain_balance", f"{min(lengths)} to {max(lengths)} flops", spread <= 1 and not broken)

    # Every scan flop must sit in exactly one chain.
    flops = [name for name, c in netlist.components.items() if is_flop(c["master"])]
    seen = {}
    for index, chain in enumerate(chains):
        for member in chain["members"]:
            seen.setdefault(member, []).append(index)
    missing = [name for name in flops if name not in seen]
    repeated = [name for name, where in seen.items() if len(where) > 1]
    report.line("chain_coverage", f"{len(flops) - len(missing)} of {len(flops)} scan flops",
                not missing and not repeated and len(flops) > 0,
                f"such as {missing[0]}" if missing else "")
    if repeated:
        report.detail(f"{len(repeated)} registers sit in more than one chain, such as {repeated[0]}")

    # Scan enable through its buffer tree
    wrong = []
    for name in flops:
        net = netlist.pins[name].get("SE")
        inst, pin, flips = netlist.source(net) if net else (None, None, 0)
        if inst != "PIN" or pin != "scan_en" or flips % 2:
            wrong.append(name)
    report.line("scan_enable", f"{len(flops) - len(wrong)} of {len(flops)} on scan_en",
                not wrong and len(flops) > 0, f"such as {wrong[0]}" if wrong else "")

    # Synchronizer flops stay out of the chains.
    synchronizers = [name for name in netlist.components
                     if re.match(r"(%s)[./]" % "|".join(SYNCHRONIZERS), name)
                     and netlist.master(name).startswith(("DFF", "SDF"))]
    chained = [name for name in synchronizers if name in seen]
    report.line("synchronizers", f"{len(chained)} of {len(synchronizers)} in a chain",
                not chained and len(synchronizers) == 2 * len(SYNCHRONIZERS),
                f"such as {chained[0]}" if chained else "")

    # A chain that passes between the clocks does so through a lockup latch
    # on the launching clock.
    lockups = 0
    unlatched = []
    for index, chain in enumerate(chains):
        previous = None
        latch = None
        for member in chain["members"]:
            domain = netlist.clock_port(member)
            if domain not in CLOCK_PORTS:
                unlatched.append(f"{member} is clocked by no clock port")
                continue
            if is_lockup(netlist.master(member)):
                latch = domain
                lockups += 1
                continue
            if previous and domain != previous and latch != previous:
                unlatched.append(f"chain {index} passes from {previous} to {domain} at {member}")
            previous = domain
            latch = None
    report.line("lockups", f"{lockups} latches, {len(unlatched)} unlatched crossings", not unlatched)
    for text in unlatched[:4]:
        report.detail(text)
    return lengths


def write_chain_list(path, chains, lengths):
    with open(path, "w") as out:
        out.write("# chain  flops  inverting\n")
        for index, chain in enumerate(chains):
            out.write(f"{index:7d}  {lengths[index]:5d}  {chain['inversions'] % 2:9d}\n")


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--planned", type=int, default=PLANNED_INSTANCES,
                        help="planned instances of the function, held within 10%%")
    parser.add_argument("--chain-list", help="write each chain's flop count and inversion to this file")
    args = parser.parse_args()

    print(f"check_design: {args.def_file}")
    report = Report()
    try:
        classes, directions = read_lef(args.lef)
        components, nets = read_def(args.def_file)
        check_cells(components, classes, report, args.planned)
        netlist = Netlist(components, nets, directions)
        chains = trace_chains(netlist, report)
        lengths = check_chains(netlist, chains, report)
        if args.chain_list:
            if any(chain["problem"] for chain in chains):
                raise ReadError("no chain list is written while a chain is broken")
            write_chain_list(args.chain_list, chains, lengths)
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"check_design: FAIL, could not read the design: {error}")
        sys.exit(2)

    if report.failures:
        print(f"check_design: FAIL, {report.failures} checks failed")
        sys.exit(1)
    print("check_design: PASS")


if __name__ == "__main__":
    main()
