#!/usr/bin/env python3
#------------------------------------------------------------------------------
# power_book.py
# Standard-cell power of a layout booked by cause and unit
#------------------------------------------------------------------------------
"""Book sign-off's per-instance power by cause and by unit.

Reads the per-instance power report of sign-off's power check
(power/instances.tsv: instance, cell, internal, switching, leakage and total
power in W) and the layout's DEF, whose nets give each instance's role. The
causes are:

  clock buffers     the trees' buffers, the clock port buffers and the SRAM
                    clock buffers (cells that drive a clock net)
  clock gates       the ICG cells
  registers         flip-flops and lockup latches of the function, by unit
  hold cells        the cells that hold repair added (hold*), by class:
                    scan links (the path ends on an SI pin), macro pins,
                    port paths (it starts at an input port's buffer or ends at
                    an output port's buffer) and functional paths
  repair cells      the cells that design and setup repair added (rebuffer*,
                    remap*, load_slew*, split*, wire*, and net*-named cells
                    without a unit), by the unit that they serve
  spare cells       the spare clusters, with the spare flip-flops apart
  port buffers      the buffers between the ports and the logic
  combinational     every other cell, by unit

A cell without a unit in its name takes the unit of the cell that drives its
first input, followed back through other cells without a unit.

Sign-off's power figure books the switching of the nets into the macros'
pins to the macros; the per-instance report books it to their drivers. With
--figures (sign-off's report.json), the difference between the report's sum
and power_mw - macro_power_mw is listed on a line of its own, and the script
fails if the two do not agree within it.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

UNIT = re.compile(r"^(u_[a-z_]+?)(?:\.|$)")
REPAIR = re.compile(r"^(rebuffer|remap|load_slew|split|wire|net|clone|gate_clone|buffer)\d+$")
HOLD = re.compile(r"^hold\d+$")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
REG = re.compile(r"^(SDF|DFF|DHL|DLL)")


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise SystemExit(f"power_book: {path} has the columns {header}, not {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_book: {path} line {number} has {len(fields)} fields")
            name, cell, internal, switching, leakage, total = fields
            rows[name.replace("\\", "")] = (cell, float(internal), float(switching), float(leakage), float(total))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--figures", help="sign-off's report.json, for power_mw and macro_power_mw")
    parser.add_argument("--label", default="", help="the run that made the layout, for the heading")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tsv", help="the booking as cause, unit, instances, mW rows")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the area of each cause")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    sizes = read_lef_sizes(args.lef)[0] if args.lef else {}
    design = read_def(args.def_path)
    masters = {c["name"]: c["master"] for c in design["components"]}
    missing = [name for name in masters if name not in rows and not masters[name].startswith(("FILLER", "TAPCELL"))]
    if missing:
        raise SystemExit(f"power_book: {len(missing)} instances of the DEF have no power row, e.g. {missing[:3]}")

    # Connectivity: each instance's input and output nets
    net_pins = design["net_pins"]
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    driver = {}
    output_pins = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
    for net, pins in net_pins.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in output_pins or pin.startswith("rd_out") or pin.startswith("rdata") or pin.startswith("dout"):
                outputs[inst].append(net)
                driver[net] = (inst, pin)
            else:
                inputs[inst].append((net, pin))
    port_nets = {net for net, pins in net_pins.items() if any(inst == "PIN" for inst, _ in pins)}
    clock_nets = design["clock_nets"]

    def loads(net):
        return [(inst, pin) for inst, pin in net_pins.get(net, []) if inst != "PIN" and (inst, pin) not in [driver.get(net)]]

    port_buffers = set()
    for net in port_nets:
        for inst, pin in net_pins[net]:
            if inst != "PIN" and masters.get(inst, "").startswith("BUFx2_") and \
                    not HOLD.match(inst) and not REPAIR.match(inst):
                port_buffers.add(inst)

    unit_cache = {}

    def unit_of(inst, depth=0):
        if inst in unit_cache:
            return unit_cache[inst]
        match = UNIT.match(inst)
        if match:
            unit = match.group(1)
            if unit in ("u_core_reset_sync", "u_tx_reset_sync"):
                unit = "reset synchronizers"
        elif depth > 40:
            unit = "top"
        else:
            unit = "top"
            for net, _ in sorted(inputs.get(inst, [])):
                source = driver.get(net)
                if source and source[0] in masters:
                    unit = unit_of(source[0], depth + 1)
                    break
                if net in port_nets:
                    unit = "top"
                    break
        unit_cache[inst] = unit
        return unit

    def hold_class(inst):
        """Follow the hold chain forward to its loads and back to its source"""
        seen = set()
        frontier = [inst]
        ends = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in outputs.get(current, []):
                if net in port_nets:
                    ends.add("port")
                for load, pin in loads(net):
                    if HOLD.match(load):
                        frontier.append(load)
                    elif masters.get(load, "").startswith("fake"):
                        ends.add("macro")
                    elif pin == "SI":
                        ends.add("scan")
                    elif load in port_buffers:
                        ends.add("port")
                    else:
                        ends.add("func")
        # back to the source
        current = inst
        for _ in range(64):
            nets = [net for net, pin in inputs.get(current, [])]
            if not nets:
                break
            source = driver.get(nets[0])
            if source is None:
                if nets[0] in port_nets:
                    ends.add("port")
                break
            if not HOLD.match(source[0]):
                if source[0] in port_buffers:
                    ends.add("port")
                elif masters.get(source[0], "").startswith("fake"):
                    ends.add("macro")
                break
            current = source[0]
        for kind in ("scan", "macro", "port"):
            if kind in ends:
                return kind
        return "func"

    book = defaultdict(lambda: [0, 0.0, 0.0])   # (cause, unit) -> count, mW, area-free
    totals = [0.0, 0.0, 0.0, 0.0]
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if cell.startswith(("FILLER", "TAPCELL")) or cell.startswith("fake"):
            if total != 0.0 and not cell.startswith("fake"):
                raise SystemExit(f"power_book: {name} ({cell}) draws {total} W")
            continue
        if name not in masters:
            raise SystemExit(f"power_book: {name} of the power report is not in the DEF")
        totals[0] += internal
        totals[1] += switching
        totals[2] += leakage
        totals[3] += total
        if name.startswith("spare_"):
            cause, unit = ("spare flip-flops" if "_dff_" in name else "spare gates"), "spare"
        elif cell.startswith("ICG"):
            cause, unit = "clock gates", unit_of(name)
        elif any(net in clock_nets for net in outputs.get(name, [])) and not REG.match(cell):
            cause, unit = "clock buffers", "tree"
        elif REG.match(cell):
            cause, unit = "registers", ("scan lockup" if name.startswith("scan_lockup") else unit_of(name))
        elif HOLD.match(name):
            cause, unit = "hold cells", hold_class(name)
        elif name in port_buffers:
            cause, unit = "port buffers", "ports"
        elif REPAIR.match(name):
            cause, unit = "repair cells", unit_of(name)
        else:
            cause, unit = "combinational", unit_of(name)
        entry = book[(cause, unit)]
        entry[0] += 1
        entry[1] += total * 1e3
        if sizes:
            if cell not in sizes:
                raise SystemExit(f"power_book: no LEF size for {cell}")
            entry[2] += sizes[cell][0] * sizes[cell][1]

    causes = ["clock buffers", "clock gates", "registers", "combinational", "hold cells", "repair cells",
              "port buffers", "spare flip-flops", "spare gates"]
    lines = []
    title = "Standard-cell power by cause and unit" + (f", {args.label}" if args.label else "")
    lines.append(title)
    lines.append("(written by scripts/power_book.py from sign-off's power/instances.tsv and the layout's DEF)")
    lines.append("")
    lines.append(f"{'cause':18s} {'unit':22s} {'cells':>7s} {'mW':>8s} {'share':>7s} {'um2':>8s}")
    sum_mw = totals[3] * 1e3
    cause_totals = {}
    tsv = []
    for cause in causes:
        entries = sorted(((unit, v) for (c, unit), v in book.items() if c == cause), key=lambda item: -item[1][1])
        count = sum(v[0] for _, v in entries)
        mw = sum(v[1] for _, v in entries)
        area = sum(v[2] for _, v in entries)
        cause_totals[cause] = (count, mw, area)
        lines.append(f"{cause:18s} {'(all)':22s} {count:7d} {mw:8.3f} {100 * mw / sum_mw:6.1f}% {area:8.1f}")
        tsv.append((cause, "all", count, mw, area))
        if len(entries) > 1 or (entries and entries[0][0] not in ("tree", "ports", "spare")):
            for unit, (n, m, a) in entries:
                lines.append(f"{'':18s} {unit:22s} {n:7d} {m:8.3f} {100 * m / sum_mw:6.1f}% {a:8.1f}")
                tsv.append((cause, unit, n, m, a))
    unknown = {c for c, _ in book} - set(causes)
    if unknown:
        raise SystemExit(f"power_book: causes without a line: {sorted(unknown)}")
    lines.append("")
    lines.append(f"{'sum of the report':41s} {sum(v[0] for v in cause_totals.values()):7d} {sum_mw:8.3f} "
                 f"{'':7s} {sum(v[2] for v in cause_totals.values()):8.1f}")
    lines.append(f"  internal {totals[0] * 1e3:.3f} mW, switching {totals[1] * 1e3:.3f} mW, leakage {totals[2] * 1e3:.3f} mW")
    if args.figures:
        figures = json.load(open(args.figures))["figures"]
        cell_mw = figures["power_mw"] - figures["macro_power_mw"]
        into_macros = sum_mw - cell_mw
        lines.append(f"{'nets into macro pins (booked to macros)':41s} {'':7s} {-into_macros:8.3f}")
        lines.append(f"{'power_mw - macro_power_mw':41s} {'':7s} {cell_mw:8.3f}")
        lines.append(f"  sign-off: power {figures['power_mw']:.3f} mW, macros {figures['macro_power_mw']:.3f} mW, "
                     f"clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
                     f"combinational {figures['combinational_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.3f}, "
                     + (f"cell area {figures['cell_area_um2']:.1f} um2" if "cell_area_um2" in figures
                        else "cell area not in this run's figures (no placement check)"))
        # The two sums agree to rounding where no net into a macro is booked
        if not -1e-6 <= into_macros < 0.1 * cell_mw:
            raise SystemExit(f"power_book: the report's sum {sum_mw:.3f} mW and sign-off's cell power "
                             f"{cell_mw:.3f} mW differ by {into_macros:.3f} mW")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("cause\tunit\tcells\tmw\tum2\n")
            for cause, unit, n, m, a in tsv:
                handle.write(f"{cause}\t{unit}\t{n}\t{m:.4f}\t{a:.2f}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
