#!/usr/bin/env python3
#------------------------------------------------------------------------------
# pin_plan.py
# Pin table of the window-128 derivative's outline
#------------------------------------------------------------------------------
"""Write the derivative's signal pin table, in the format that the floorplan
reads (flow/pins.txt): one line per pin with its name, layer, status and
rectangle in database units. The outline comes from the settings as the
floorplan computes it, and the ports and their edges from release 1.4's
table. West and east pins stand at one pitch per group, alternately on M4
and M6, each centred on a track of its layer. The pass-through pins stand
on M7 at four tracks, bit i at the same x on the north and south edges."""

import argparse
import math
import re
import sys

DBU = 1000
TRACK = {"M4": (12, 48), "M6": (16, 64), "M7": (16, 64)}      # offset, pitch
DEPTH = {"M4": 84, "M6": 69, "M7": 70}
HALF_WIDTH = {"M4": 12, "M6": 16, "M7": 16}
SAME_LAYER_TRACKS = {"M4": 3, "M6": 2}
SLOT_TRACKS = 4


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match and not match.group(2).startswith(("[", "{", "$")):
                settings[match.group(1)] = match.group(2)
    return settings


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def ports(table):
    """Ports of release 1.4's table, by name, in bit order."""
    names = []
    for line in open(table):
        if line.startswith("#") or not line.strip():
            continue
        names.append(line.split()[0])
    return set(names)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def interleave_bytes(keep, data):
    names = []
    for byte in range(64):
        names.append(f"{keep}[{byte}]")
        names.extend(f"{data}[{8 * byte + bit}]" for bit in range(8))
    return names


def snap(centre, layer):
    offset, pitch = TRACK[layer]
    return offset + round((centre - offset) / pitch) * pitch


def side_pins(names, low, high, x_edge, east, clocks):
    """Pins from low to high (um) along a west or east edge."""
    rows = []
    pitch = (high - low) / (len(names) - 1)
    last = {}
    for index, name in enumerate(names):
        layer = "M6" if name in clocks or index % 2 else "M4"
        centre = snap(round((low + index * pitch) * DBU), layer)
        if layer in last and centre - last[layer] < SAME_LAYER_TRACKS[layer] * TRACK[layer][1]:
            sys.exit(f"pin_plan: {name} on {layer} stands {centre - last[layer]} dbu from the last pin of its layer")
        last[layer] = centre
        x1, x2 = (x_edge - DEPTH[layer], x_edge) if east else (0, DEPTH[layer])
        rows.append((name, layer, "PLACED", x1, centre - HALF_WIDTH[layer], x2, centre + HALF_WIDTH[layer]))
    return rows, pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", action="append", required=True, help="layout settings, later files win")
    parser.add_argument("--lef", action="append", required=True, help="macro LEF files")
    parser.add_argument("--macro", action="append", required=True, help="MASTER=COUNT")
    parser.add_argument("--ports", required=True, help="release 1.4's pin table, for the ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = macro_sizes(args.lef)
    macro_area = 0.0
    for entry in args.macro:
        master, count = entry.split("=")
        width, height = sizes[master]
        macro_area += int(count) * width * height

    # Outline as the floorplan computes it
    cells = float(settings["synth_cell_area"])
    die_area = (cells + macro_area) / float(settings["target_utilization"])
    grid = float(settings["macro_y_grid"])
    site = float(settings["site_width"])
    height = round(math.sqrt(die_area / float(settings["aspect_ratio"])) / grid) * grid
    width = round(die_area / height / site) * site
    width_dbu = round(width * DBU)
    height_dbu = round(height * DBU)

    known = ports(args.ports)

    # West: scan, header and core clock along the header band, rx above
    west_low = [*bus("scan_in", 16), "scan_en", "scan_mode", "hdr_config", *bus("hdr_hlen", 6),
                *bus("hdr_psn", 24), *bus("hdr_qpn", 9), "hdr_valid", "hdr_ready", "rst_core_n", "clk_core"]
    west_rx = ["rx_tvalid", "rx_tready", "rx_tlast", *interleave_bytes("rx_tkeep", "rx_tdata")]
    rx_low, rx_high = float(settings["pin_rx_low"]), float(settings["pin_rx_high"])
    rows, west_pitch = side_pins(west_rx, rx_low, rx_high, 0, False, ())
    header_high = rx_low - 2 * west_pitch
    header_low = header_high - (len(west_low) - 1) * west_pitch
    header_rows, _ = side_pins(west_low, header_low, header_high, 0, False, ("clk_core",))
    rows = header_rows + rows

    # East: every east port along the header band, write data northmost
    east = [*bus("scan_out", 16), "evt_valid", "evt_ready", *bus("evt_data", 192),
            "cp_valid", "cp_ready", *bus("cp_count", 9), *bus("cp_size", 3), *bus("cp_qpn", 9),
            *bus("cp_src", 64), *bus("cp_dst", 64),
            "wcmd_valid", "wcmd_ready", *bus("wcmd_len", 13), *bus("wcmd_qpn", 9), *bus("wcmd_addr", 64),
            "wdat_valid", "wdat_ready", "wdat_last", *interleave_bytes("wdat_keep", "wdat_data")]
    east_rows, east_pitch = side_pins(east, float(settings["pin_east_low"]), float(settings["pin_east_high"]),
                                      width_dbu, True, ())
    rows += east_rows

    # North and south: pass-through slots, centred
    slots = [*bus("data", 288), "clk_tx", "rst_tx_n", *[f"data[{bit}]" for bit in range(288, 512)], *bus("ctrl", 64)]
    slot_pitch = SLOT_TRACKS * TRACK["M7"][1]
    span = (len(slots) - 1) * slot_pitch + 2 * HALF_WIDTH["M7"]
    first = round((width_dbu - span) / 2 / TRACK["M7"][1]) * TRACK["M7"][1]
    for index, slot in enumerate(slots):
        x1 = first + index * slot_pitch
        x2 = x1 + 2 * HALF_WIDTH["M7"]
        if slot in ("clk_tx", "rst_tx_n"):
            rows.append((slot, "M7", "FIXED", x1, height_dbu - DEPTH["M7"], x2, height_dbu))
            continue
        rows.append((f"txp_in_{slot}", "M7", "FIXED", x1, height_dbu - DEPTH["M7"], x2, height_dbu))
        rows.append((f"txp_out_{slot}", "M7", "FIXED", x1, 0, x2, DEPTH["M7"]))

    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        sys.exit("pin_plan: a port is drawn twice")
    if set(names) != known:
        missing = sorted(known - set(names))[:5]
        extra = sorted(set(names) - known)[:5]
        sys.exit(f"pin_plan: ports differ from release 1.4's, missing {missing}, extra {extra}")

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/pin_plan.py from the settings of flow/grade_w128.tcl"
                  f" (synthesized cells {cells} um2).\n")
        out.write(f"# Die {width:.3f} x {height:.2f} um. West pitch {west_pitch:.4f} um, east pitch "
                  f"{east_pitch:.4f} um, pass-through slot pitch {slot_pitch / DBU:.3f} um from x {first / DBU:.3f} um.\n")
        out.write("# Database units of 1000 per um. Columns: port, layer, status, x1, y1, x2, y2.\n")
        for row in sorted(rows):
            out.write("%-24s %-3s %-6s %7d %7d %7d %7d\n" % row)
    print(f"pin_plan: die {width:.3f} x {height:.2f} um, {len(rows)} pins written to {args.out}")
    print(f"pin_plan: west pitch {west_pitch:.4f} um, east pitch {east_pitch:.4f} um, "
          f"pass-through from x {first / DBU:.3f} um at {slot_pitch / DBU:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
