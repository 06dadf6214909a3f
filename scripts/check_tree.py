#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_tree.py
# Clock tree skew and insertion delay against their limits
#------------------------------------------------------------------------------
"""Read the clock report of a layout stage (flow/report.tcl, report_clocks)
and hold each clock at each functional corner to the limits of the layout
settings: the spread of the register arrivals (skew), their mean (insertion
delay) and the port registers' largest distance from that mean."""

import argparse
import re
import sys

LINE = re.compile(r"^(\S+)\s+(\S+)\s+clock pins\s+(\d+)\s+latency\s+([-\d.]+)\s+to\s+([-\d.]+)\s+mean\s+([-\d.]+)"
                  r"\s+skew\s+([-\d.]+)\s+port registers\s+(\d+)\s+spread\s+([-\d.]+)\s*(\S*)$")


def read_limits(paths):
    """clock_tree_limits of config.tcl, or of a grade's settings read after
    it: clock, corner, skew, mean latency and port spread in ps."""
    text = "\n".join(open(path).read() for path in paths)
    matches = list(re.finditer(r"^\s*set\s+clock_tree_limits\s+\{(.*?)\}", text, re.M | re.S))
    if not matches:
        sys.exit(f"check_tree: no clock_tree_limits in {', '.join(paths)}")
    words = matches[-1].group(1).split()
    if not words or len(words) % 5:
        sys.exit("check_tree: clock_tree_limits must hold clock, corner, skew, latency and spread for each entry")
    return {(words[i], words[i + 1]): tuple(float(word) for word in words[i + 2:i + 5])
            for i in range(0, len(words), 5)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock report of a stage, such as build/flow/6_final.clocks.txt")
    parser.add_argument("--config", action="append", required=True,
                        help="flow/config.tcl, then any grade's settings, which win")
    args = parser.parse_args()

    limits = read_limits(args.config)
    found = {}
    misses = 0
    for number, line in enumerate(open(args.report), 1):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            print(f"MISS  unparsed line {number}: {line.strip()}")
            misses += 1
            continue
        corner, clock = match.group(1), match.group(2)
        found[(clock, corner)] = (float(match.group(7)), float(match.group(6)), float(match.group(9)),
                                  float(match.group(4)), float(match.group(5)), match.group(10))

    for (clock, corner), (skew_limit, latency_limit, spread_limit) in sorted(limits.items()):
        if (clock, corner) not in found:
            print(f"MISS  {clock} at {corner}: not in {args.report}")
            misses += 1
            continue
        skew, mean, spread, low, high, worst = found[(clock, corner)]
        for name, value, limit in (("skew", skew, skew_limit), ("mean latency", mean, latency_limit),
                                   ("port spread", spread, spread_limit)):
            verdict = "PASS" if value <= limit else "MISS"
            misses += verdict == "MISS"
            print(f"{verdict}  {clock} at {corner}: {name} {value:.1f} ps, limit {limit:.1f} ps"
                  + (f" (latency {low:.1f} to {high:.1f} ps)" if name == "skew" else "")
                  + (f" ({worst})" if name == "port spread" and worst else ""))

    if misses:
        print(f"check_tree: FAIL, {misses} misses in {args.report}")
        sys.exit(1)
    print(f"check_tree: PASS, {args.report}")


if __name__ == "__main__":
    main()
