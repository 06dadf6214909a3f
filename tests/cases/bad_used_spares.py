#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_used_spares.py
# Copies a routed DEF with spares wired in, well and badly
#------------------------------------------------------------------------------

import argparse
import os
import re
import sys

SPARE = re.compile(r"spare_\d+_")
SIMPLE = re.compile(r"[\w.]+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Nets:
    """The NETS section of a DEF, edited in place."""

    def __init__(self, text):
        start = re.search(r"^NETS\s+(\d+)\s*;\s*$", text, re.M)
        end = re.search(r"^END NETS\s*$", text, re.M)
        if not start or not end:
            sys.exit("bad_used_spares: the DEF has no NETS section")
        self.head = text[:start.start()]
        self.tail = text[end.start():]
        self.body = text[start.end():end.start()]
        self.count = int(start.group(1))
        self.added = {}

    def entries(self):
        for entry in self.body.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                connections = re.split(r"\s\+\s", entry[match.end():] + " ", maxsplit=1)[0]
                yield match.group(1), CONNECTION.findall(connections), "+ USE CLOCK" in entry

    def remove(self, inst, pin):
        self.body, count = re.subn(r"\(\s*%s\s+%s\s*\)" % (re.escape(inst), re.escape(pin)), "", self.body)
        if count != 1:
            sys.exit(f"bad_used_spares: {inst}/{pin} is on {count} nets, not one")

    def add(self, net, inst, pin):
        if net in self.added:
            self.added[net].append((inst, pin))
            return
        self.body, count = re.subn(r"(^\s*-\s+%s)(?=\s)" % re.escape(net), r"\1 ( %s %s )" % (inst, pin),
                                   self.body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"bad_used_spares: no net {net}")

    def move(self, inst, pin, net):
        self.remove(inst, pin)
        self.add(net, inst, pin)

    def create(self, net, connections):
        self.added[net] = list(connections)

    def text(self):
        added = "".join(f"    - {net} {' '.join(f'( {inst} {pin} )' for inst, pin in connections)} + USE SIGNAL ;\n"
                        for net, connections in self.added.items())
        return f"{self.head}NETS {self.count + len(self.added)} ;{self.body}{added}{self.tail}"


def signal_nets(nets, count):
    """Plain nets of logic cells, each driven at Y and with two loads or more,
    none of them a scan pin."""
    found = []
    for name, connections, clock in nets.entries():
        if clock or not SIMPLE.match(name) or SPARE.match(name) or len(connections) < 3:
            continue
        if any(inst == "PIN" or SPARE.match(inst) or not SIMPLE.match(inst) or pin in ("SI", "SE")
               for inst, pin in connections):
            continue
        drivers = [(inst, pin) for inst, pin in connections if pin == "Y"]
        if len(drivers) == 1:
            found.append((name, [c for c in connections if c != drivers[0]]))
            if len(found) == count:
                return found
    sys.exit(f"bad_used_spares: fewer than {count} plain nets in the DEF")


def wire(nets, record, name, master, function, inputs, output=None, kept=None):
    """Spare inputs onto the given nets, and its output onto a new net."""
    pins = dict(kept or {})
    for pin, net in inputs.items():
        nets.remove(name, pin)
        nets.add(net, name, pin)
        pins[pin] = net
    if output:
        pin, net, loads = output
        for inst, load_pin in loads:
            nets.remove(inst, load_pin)
        nets.create(net, [(name, pin)] + loads)
        pins[pin] = net
    record.append((name, master, function, pins))


def write_case(nets, record, spare_list, uses, prefix):
    with open(prefix + ".def", "w") as out:
        out.write(nets.text())
    with open(prefix + ".record", "w") as out:
        out.write("# Spare table of the ECO record\n")
        out.write(f"{'instance':<24} {'master':<24} {'function':<16} pins\n")
        for name, master, function, pins in record:
            out.write(f"{name:<24} {master:<24} {function:<16} "
                      f"{' '.join(f'{pin}={net}' for pin, net in sorted(pins.items()))}\n")
    with open(prefix + ".spares.txt", "w") as out:
        for line in open(spare_list):
            words = line.split()
            if not words:
                continue
            use = "use" if words[0] == "instance" else uses.get(words[0], "free")
            out.write(f"{line.rstrip()}  {use}\n")


def main():
    parser = argparse.ArgumentParser(description="Write a DEF with spares of cluster 012 wired in as a "
                                                 "metal-only change would, with its ECO record, and a bad copy "
                                                 "that also wires three spares of cluster 013 wrongly.")
    parser.add_argument("def_file", help="routed DEF with untouched spares")
    parser.add_argument("--spare-list", required=True, help="spare list of the same DEF")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    if "spare_012_tie_0_net" not in text or "spare_013_tie_0_net" not in text:
        sys.exit(f"bad_used_spares: {args.def_file} does not hold clusters 012 and 013")
    clock = re.search(r"\(\s*spare_012_dff_0\s+CLK\s*\)", text)
    nets = Nets(text)
    plain = signal_nets(nets, 10)
    clock_net = [name for name, connections, _ in nets.entries() if ("spare_012_dff_0", "CLK") in connections]
    if not clock or len(clock_net) != 1:
        sys.exit("bad_used_spares: spare_012_dff_0 takes no clock")
    os.makedirs(args.out_dir, exist_ok=True)

    # A NAND, a flop behind it and a tie of cluster 012
    record = []
    wire(nets, record, "spare_012_nand2_0", "NAND2x1_ASAP7_75t_R", "probe_nand",
         {"A": plain[0][0], "B": plain[1][0]}, ("Y", "eco_probe_nand", plain[2][1][:1]))
    wire(nets, record, "spare_012_dff_0", "DFFHQNx1_ASAP7_75t_R", "probe_flop",
         {"D": "eco_probe_nand"}, ("QN", "eco_probe_flop", plain[3][1][:1]), kept={"CLK": clock_net[0]})
    tied = plain[4][1][0]
    nets.move(tied[0], tied[1], "spare_012_tie_0_net")
    record.append(("spare_012_tie_0", "TIELOx1_ASAP7_75t_R", "tie_low", {"L": "spare_012_tie_0_net"}))
    uses = {name: function for name, _, function, _ in record}
    write_case(nets, record, args.spare_list, uses, os.path.join(args.out_dir, "used_spares_good"))

    # Cluster 013: an input left on the tie net, an open output, and a
    # record line that gives a pin another net than the DEF's
    wire(nets, record, "spare_013_nand2_0", "NAND2x1_ASAP7_75t_R", "bad_tied",
         {"A": plain[5][0]}, ("Y", "eco_bad_tied", plain[6][1][:1]), kept={"B": "spare_013_tie_0_net"})
    wire(nets, record, "spare_013_inv_0", "INVx1_ASAP7_75t_R", "bad_open",
         {"A": plain[7][0]}, ("Y", "eco_bad_open", []))
    wire(nets, record, "spare_013_xor2_0", "XOR2x1_ASAP7_75t_R", "bad_pin",
         {"A": plain[8][0], "B": plain[9][0]}, ("Y", "eco_bad_pin", plain[6][1][1:2]))
    record[-1][3]["A"] = plain[9][0]
    uses = {name: function for name, _, function, _ in record}
    write_case(nets, record, args.spare_list, uses, os.path.join(args.out_dir, "used_spares_bad"))
    with open(os.path.join(args.out_dir, "used_spares_bad.expected"), "w") as out:
        out.write("used spare input spare_013_nand2_0/B is still on tie net spare_013_tie_0_net\n")
        out.write("used spare output spare_013_inv_0/Y is open (net eco_bad_open)\n")
        out.write(f"used spare pin spare_013_xor2_0/A is on net {plain[8][0]}, the ECO record gives {plain[9][0]}\n")
    print(f"bad_used_spares: wrote the good and bad cases to {args.out_dir}")


if __name__ == "__main__":
    main()
