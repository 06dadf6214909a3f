#!/usr/bin/env python3
#------------------------------------------------------------------------------
# bad_boundary.py
# Writes layout inputs that the boundary check must reject
#------------------------------------------------------------------------------
"""Writes into OUTDIR a small DEF whose VSS rail runs 1 um past the east edge
and whose port far_in has its buffer 18 um away, a list of far ports that
names near_out (whose buffer is beside its pin), an abstract with one M2
obstruction 0.5 um past its SIZE box, and a GDS with one M2 box 0.5 um past
the north edge. The cells are real ASAP7 cells, whose sizes come from the
LEF files given."""

import argparse
import pathlib
import sys

BLOCK = "alnair_rob"
UNITS = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
ROWS = 8
SITES = 400
DIE = (0, 0, SITES * SITE_WIDTH, (ROWS + 2) * ROW_HEIGHT)
RAIL_WIDTH = 18
RAIL_OVERRUN = 1000
OBS_OVERRUN_UM = 0.5
GDS_OVERRUN = 500

# Instance, master, site, row
CELLS = [
    ("u_ok_buf", "BUFx2_ASAP7_75t_R", 0, 1),
    ("u_flop_a", "DFFHQNx1_ASAP7_75t_R", 10, 1),
    ("u_flop_b", "DFFHQNx1_ASAP7_75t_R", 10, 4),
    ("u_inv", "INVx1_ASAP7_75t_R", 300, 4),
    ("u_far_buf", "BUFx2_ASAP7_75t_R", 333, 4),
    ("u_near_buf", "BUFx2_ASAP7_75t_R", 394, 4),
]

# Port, direction, edge, y in DEF units
PORTS = [
    ("clk", "INPUT", "west", 588),
    ("ok_in", "INPUT", "west", 396),
    ("far_in", "INPUT", "west", 1356),
    ("near_out", "OUTPUT", "east", 1356),
]

NETS = [
    ("clk", ["PIN clk", "u_flop_a CLK", "u_flop_b CLK"]),
    ("ok_in", ["PIN ok_in", "u_ok_buf A"]),
    ("ok_buf_y", ["u_ok_buf Y", "u_flop_a D"]),
    ("far_in", ["PIN far_in", "u_far_buf A"]),
    ("far_buf_y", ["u_far_buf Y", "u_inv A"]),
    ("inv_y", ["u_inv Y", "u_flop_b D"]),
    ("flop_b_qn", ["u_flop_b QN", "u_near_buf A"]),
    ("near_out", ["u_near_buf Y", "PIN near_out"]),
]

FAR_PORTS = """\
# Ports allowed far from their buffer, or without one
clk        unbuffered, clock root of both flops
near_out   left over from an earlier floorplan
"""


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * UNITS), round(float(words[3]) * UNITS))
    return sizes


def row_y(row):
    return (row + 1) * ROW_HEIGHT


def row_orient(row):
    return "FS" if row % 2 == 0 else "N"


def write_def(path, sizes):
    x1, y1, x2, y2 = DIE
    lines = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {BLOCK} ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;",
    ]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row_y(row)} {row_orient(row)} "
                     f"DO {SITES} BY 1 STEP {SITE_WIDTH} 0 ;")

    lines.append(f"COMPONENTS {len(CELLS)} ;")
    for name, master, site, row in CELLS:
        if site * SITE_WIDTH + sizes[master][0] > x2:
            sys.exit(f"bad_boundary: {name} does not fit in its row")
        lines.append(f"    - {name} {master} + PLACED ( {site * SITE_WIDTH} {row_y(row)} ) {row_orient(row)} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(PORTS)} ;")
    for name, direction, edge, y in PORTS:
        x = x1 + 42 if edge == "west" else x2 - 42
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT",
                  "        + LAYER M4 ( -42 -12 ) ( 42 12 )",
                  f"        + PLACED ( {x} {y} ) N ;"]
    lines.append("END PINS")

    # Rails on every row edge; the one at the middle of the block runs past
    # the east edge.
    lines.append("SPECIALNETS 2 ;")
    for net, use, first in (("VSS", "GROUND", 0), ("VDD", "POWER", 1)):
        rails = []
        for edge in range(first, ROWS + 1, 2):
            y = row_y(edge)
            end = x2 + RAIL_OVERRUN if edge == ROWS // 2 else x2
            rails.append(f"M1 {RAIL_WIDTH} + SHAPE FOLLOWPIN ( {x1} {y} ) ( {end} {y} )")
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines.append("      + ROUTED " + "\n      NEW ".join(rails) + " ;")
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(NETS)} ;")
    for net, pins in NETS:
        lines.append(f"    - {net} " + " ".join(f"( {pin} )" for pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def write_abstract(path):
    width, height = DIE[2] / UNITS, DIE[3] / UNITS
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {BLOCK}", f"  FOREIGN {BLOCK} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {width:g} BY {height:g} ;"]
    for name, direction, edge, y in PORTS:
        left = 0 if edge == "west" else width - 0.084
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT  {left:g} {(y - 12) / UNITS:g} {left + 0.084:g} {(y + 12) / UNITS:g} ;",
                  "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"     RECT  0 0 {width:g} {height:g} ;",
              "    LAYER M2 ;", f"     RECT  0 0 {width + OBS_OVERRUN_UM:g} {height:g} ;",
              "  END", f"END {BLOCK}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 1 / UNITS
    top = layout.create_cell(BLOCK)
    metal1 = layout.layer(19, 0)
    metal2 = layout.layer(20, 0)
    x1, y1, x2, y2 = DIE
    for edge in range(ROWS + 1):
        y = row_y(edge)
        top.shapes(metal1).insert(db.Box(x1, y - RAIL_WIDTH // 2, x2, y + RAIL_WIDTH // 2))
    top.shapes(metal2).insert(db.Box(10000, y2 - 1000, 10100, y2 + GDS_OVERRUN))

    # Without timestamps the file is the same on every run.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = BLOCK
    layout.write(str(path), options)


def main():
    parser = argparse.ArgumentParser(description="Write inputs that check_boundary.py must reject.")
    parser.add_argument("outdir", help="folder for the bad inputs")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    missing = sorted({master for _, master, _, _ in CELLS} - set(sizes))
    if missing:
        sys.exit(f"bad_boundary: no LEF size for {', '.join(missing)}")

    out = pathlib.Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)
    write_def(out / "bad_boundary.def", sizes)
    (out / "bad_boundary_far_ports.txt").write_text(FAR_PORTS)
    write_abstract(out / "bad_boundary.lef")
    write_gds(out / "bad_boundary.gds")
    print(f"bad_boundary: {out}")


if __name__ == "__main__":
    main()
