#!/usr/bin/env python3
#------------------------------------------------------------------------------
# worst_paths.py
# Worst endpoints from the sign-off timing facts
#------------------------------------------------------------------------------

import argparse
import os
import re
import sys


def fail(message):
    sys.exit("worst_paths: " + message)


def unit(name):
    if name is None or name == "":
        return "-"
    if "/" not in name:
        return "port"
    instance = name.rsplit("/", 1)[0]
    match = re.match(r"(u_[a-z_]+)[.\\]", instance)
    return match.group(1) if match else "top"


# One folder of the sign-off run: slack rows, clock sinks and port clocks
def read_facts(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    slacks = []
    sink_clock = {}
    port_clock = {}
    worst = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) < 6:
                    fail("%s: short slack row: %s" % (path, line.strip()))
                side, role, is_port, slack, end = fields[1:6]
                start = fields[6] if len(fields) > 6 else ""
                slacks.append((side, role, float(slack), end, start))
            elif kind == "sink":
                sink_clock[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif kind == "sdc" and fields[1] in ("set_output_delay", "set_input_delay"):
                clock = [f for f in fields if f.startswith("clocks:")]
                ports = [f for f in fields if f.startswith("ports:")]
                for port in ports:
                    for name in port[len("ports:"):].split():
                        if clock:
                            port_clock[name] = clock[0][len("clocks:"):]
            elif kind == "worst":
                worst[fields[1]] = float(fields[2])
    if not slacks:
        fail("%s holds no slack rows" % path)
    if set(worst) != {"max", "min"}:
        fail("%s has no worst setup and hold rows" % path)
    return slacks, sink_clock, port_clock, worst


def clock_of(name, sink_clock, port_clock):
    if "/" not in name:
        return port_clock.get(name, "-")
    return sink_clock.get(name.rsplit("/", 1)[0], "-")


def rows(slacks, side, roles, count, sink_clock, port_clock, limit=None):
    chosen = [s for s in slacks if s[0] == side and s[1] in roles]
    chosen.sort(key=lambda s: (s[2], s[3]))
    if limit is not None:
        chosen = [s for s in chosen if s[2] * 1000 < limit]
    else:
        chosen = chosen[:count]
    table = []
    for _, role, slack, end, start in chosen:
        table.append((role, "%.1f" % (slack * 1000), clock_of(end, sink_clock, port_clock),
                      start, end, "%s > %s" % (unit(start), unit(end))))
    return table


def print_table(title, header, table, out):
    out.write("%s\n%s\n\n" % (title, "-" * len(title)))
    if not table:
        out.write("(none)\n\n")
        return
    widths = [max(len(str(r[i])) for r in table + [header]) for i in range(len(header))]
    for row in [header] + table:
        out.write("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() + "\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="out folder of a sign-off run")
    parser.add_argument("--hold-window-ps", type=float, default=15.0)
    parser.add_argument("--window-file", help="every endpoint inside the hold window goes here")
    args = parser.parse_args()

    timing = os.path.join(args.signoff_dir, "timing")
    header = ("check", "slack_ps", "clock", "startpoint", "endpoint", "units")
    out = sys.stdout

    facts = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            facts[(mode, corner)] = read_facts(os.path.join(timing, mode, corner, "sta.tsv"))

    for (mode, corner), (_, _, _, worst) in sorted(facts.items()):
        out.write("worst %s %s: setup %.1f ps, hold %.1f ps\n" % (mode, corner, worst["max"] * 1000, worst["min"] * 1000))
    out.write("\n")

    slacks, sinks, ports, _ = facts[("func", "SS")]
    print_table("Setup, func, SS: ten worst endpoints", header,
                rows(slacks, "max", ("setup", "output setup", "latch setup"), 10, sinks, ports), out)
    for mode in ("func", "shift"):
        slacks, sinks, ports, _ = facts[(mode, "FF")]
        print_table("Hold, %s, FF: ten worst endpoints" % mode, header,
                    rows(slacks, "min", ("hold", "output hold"), 10, sinks, ports), out)

    recovery = []
    for (mode, corner), (slacks, sinks, ports, _) in sorted(facts.items()):
        for side, role in (("max", "recovery"), ("min", "removal")):
            found = rows(slacks, side, (role,), 1, sinks, ports)
            if found:
                recovery.append((mode, corner) + found[0])
    print_table("Recovery and removal: worst of each mode and corner",
                ("mode", "corner") + header, recovery, out)

    window = []
    for (mode, corner), (slacks, sinks, ports, _) in sorted(facts.items()):
        for row in rows(slacks, "min", ("hold", "output hold", "removal"), 0, sinks, ports,
                        limit=args.hold_window_ps):
            window.append((mode, corner) + row)
    if args.window_file:
        with open(args.window_file, "w") as listing:
            listing.write("# Written by scripts/worst_paths.py from %s\n\n" % timing)
            print_table("Hold and removal within %.0f ps" % args.hold_window_ps,
                        ("mode", "corner") + header, window, listing)

    counts = {}
    for row in window:
        key = (row[0], row[1], row[4], row[7].split(" > ")[1])
        counts[key] = counts.get(key, 0) + 1
    summary = [key + (number,) for key, number in sorted(counts.items())]
    print_table("Hold and removal within %.0f ps, by clock and endpoint unit" % args.hold_window_ps,
                ("mode", "corner", "clock", "unit", "endpoints"), summary, out)


if __name__ == "__main__":
    main()
