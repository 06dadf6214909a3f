#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gate_activity.py
# Clock gating of a layout's registers and their activity in the workload
#------------------------------------------------------------------------------
"""The registers behind a clock gate, and how often gates open and data moves.

Reads the layout's DEF and the pin activity that sign-off's power check
annotated (activity/activity.tcl: transition density per second and duty
of every pin, from the workload window). For each unit it gives the
function's registers, the share behind a clock gate (an ICG on the way
from the clock pin back to the clock port), the share of cycles in which the unit's gates are open (the
gate output's transitions over the clock's, weighted by the registers
behind each gate), and the share of cycles in which a register's output
changes, for gated and ungated registers. A register group (a name without
its bit index) is listed with its data activity, which shows the registers
that load in most cycles.

A pin that the activity file does not hold fails the script.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_def  # noqa: E402

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REG = re.compile(r"^(SDF|DFF)")


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # The entries end where the file's code that applies them begins.
            if line.startswith("foreach {objects setter}"):
                break
            match = ENTRY.match(line)
            if not match:
                raise SystemExit(f"gate_activity: {path} line {number} is not an activity entry: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def clock_root(net, driver, masters, depth=0):
    """The clock port whose tree drives a net"""
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return net
        inst, _ = source
        master = masters.get(inst, "")
        pin = "CLK" if master.startswith("ICG") else "A"
        nets = [n for n, p in INPUTS[inst] if p == pin]
        if not nets:
            return None
        net = nets[0]
    return None


INPUTS = defaultdict(list)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--label", default="")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_path)
    activity = read_activity(args.activity)
    masters = {c["name"]: c["master"] for c in design["components"]}
    driver = {}
    clock_pin = {}
    for net, pins in design["net_pins"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("Y", "GCLK", "QN", "Q"):
                driver[net] = (inst, pin)
            else:
                INPUTS[inst].append((net, pin))
            if pin == "CLK":
                clock_pin[inst] = net
    port_of = {}
    for net, pins in design["net_pins"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_of[net] = pin

    clocks = {}
    for port in ("clk_core", "clk_tx"):
        if port not in activity:
            raise SystemExit(f"gate_activity: no activity for the clock port {port}")
        clocks[port] = activity[port][0]

    def pin_activity(name):
        if name not in activity:
            raise SystemExit(f"gate_activity: no activity for {name}")
        return activity[name][0]

    units = defaultdict(lambda: {"regs": 0, "gated": 0, "open": 0.0, "gated_data": 0.0, "free_data": 0.0,
                                 "gates": set()})
    groups = defaultdict(lambda: [0, 0, 0.0, ""])
    for inst, master in masters.items():
        if not REG.match(master) or inst.startswith("spare_") or "reset_sync" in inst:
            continue
        unit = inst.split(".")[0]
        net = clock_pin.get(inst)
        if net is None:
            raise SystemExit(f"gate_activity: {inst} has no clock net")
        root = clock_root(net, driver, masters)
        port = port_of.get(root)
        if port not in clocks:
            raise SystemExit(f"gate_activity: the clock of {inst} comes from no clock port ({root})")
        # A clock makes two transitions a cycle, and so does an open gate.
        rate = clocks[port]
        cycles = rate / 2
        # The tree builder buffers the gated branches too, so the gate is
        # the first ICG on the way back to the port.
        gate = None
        trace = net
        for _ in range(64):
            source = driver.get(trace)
            if source is None:
                break
            if masters.get(source[0], "").startswith("ICG"):
                gate = source
                break
            nets = [n for n, p in INPUTS[source[0]] if p == "A"]
            if not nets:
                break
            trace = nets[0]
        gated = gate is not None
        out = "QN" if master.startswith("SDF") or "QN" in master else "Q"
        data = pin_activity(f"{inst}.{out}") / cycles
        entry = units[unit]
        entry["regs"] += 1
        if gated:
            entry["gated"] += 1
            entry["open"] += pin_activity(f"{gate[0]}.GCLK") / rate
            entry["gated_data"] += data
            entry["gates"].add(gate[0])
        else:
            entry["free_data"] += data
        base = re.sub(r"\[\d+\]", "", inst.split("$")[0])
        group = groups[(base, gated)]
        group[0] += 1
        group[1] += pin_activity(f"{gate[0]}.GCLK") / rate if gated else 1.0
        group[2] += data
        group[3] = port

    lines = []
    lines.append("Clock gating and register activity in the workload window" + (f", {args.label}" if args.label else ""))
    lines.append("(written by scripts/gate_activity.py from the layout's DEF and sign-off's pin activity)")
    lines.append("")
    lines.append("Open: share of cycles in which the unit's gates pass the clock, weighted by the registers behind each.")
    lines.append("Data: transitions of a register's output per clock cycle, the share of cycles in which it changes.")
    lines.append("")
    lines.append(f"{'unit':18s} {'registers':>9s} {'gated':>7s} {'share':>6s} {'gates':>6s} {'open':>7s} "
                 f"{'data gated':>10s} {'data free':>10s}")
    total = [0, 0]
    for unit in sorted(units):
        e = units[unit]
        total[0] += e["regs"]
        total[1] += e["gated"]
        gated = e["gated"]
        free = e["regs"] - gated
        open_share = f"{100 * e['open'] / gated:6.1f}%" if gated else "     -"
        data_gated = f"{100 * e['gated_data'] / gated:9.1f}%" if gated else "         -"
        data_free = f"{100 * e['free_data'] / free:9.1f}%" if free else "         -"
        lines.append(f"{unit:18s} {e['regs']:9d} {gated:7d} {100 * gated / e['regs']:5.1f}% {len(e['gates']):6d} "
                     f"{open_share} {data_gated} {data_free}")
    lines.append(f"{'all':18s} {total[0]:9d} {total[1]:7d} {100 * total[1] / total[0]:5.1f}%")
    lines.append("")
    lines.append(f"Register groups by data activity (the first {args.groups})")
    lines.append(f"{'group':52s} {'clock':8s} {'gated':6s} {'bits':>5s} {'open':>7s} {'data':>7s}")
    ranked = sorted(groups.items(), key=lambda kv: -kv[1][2])
    for (base, gated), (count, opened, data, port) in ranked[:args.groups]:
        lines.append(f"{base:52s} {port:8s} {'yes' if gated else 'no':6s} {count:5d} "
                     f"{100 * opened / count:6.1f}% {100 * data / count:6.1f}%")
    lines.append("")
    lines.append("Ungated registers outside the pass-through stages")
    lines.append(f"{'group':52s} {'clock':8s} {'bits':>5s} {'data':>7s}")
    for (base, gated), (count, opened, data, port) in sorted(groups.items()):
        if not gated and not base.startswith("u_passthru."):
            lines.append(f"{base:52s} {port:8s} {count:5d} {100 * data / count:6.1f}%")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
