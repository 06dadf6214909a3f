# Alnair-ROB

Alnair-ROB is the receive ordering and reorder-buffer block of one port of a
400GbE RoCEv2 NIC, in ASAP7 at 1.1 GHz. It checks the ICRC of every packet,
classifies each packet against its queue pair's expected sequence number, and
writes the payload either to its placement (in order) or to a per-QP staging
ring in host memory (out of order, within a 256-packet window). When the
missing packet arrives, the run of staged packets behind it is handed to the
DMA copy engine as copy commands. The block is flat, about 48,000 instances
with fourteen SRAM macros, and carries the transmit path's 576-bit
pass-through bus on its own clock.

![Routed layout of run 013, cells coloured by unit](doc/images/alnair_rob_layout.png)

The picture shows the routed layout of run 013, drawn by `flow/picture.tcl`
with the standard cells coloured by unit (legend below the die). The eight
FIFO macros of the payload band stand in the north half, and the six 256x128
macros of the header band along the south edge, in three facing pairs (low
bitmap halves, context, high bitmap halves). The grey bands along the north
edge and across the middle are the two pass-through fences, and the hatched
strips are the channels between facing macros. Wiring, supply, fill and tap
cells are left out. The specification's floorplan section shows the same
layout with its signal wiring.

## Status

**Release 1.0** is commit 8112d85. From a clean checkout of that
commit, `make signoff SIGNOFF_ARGS=--release` (run 019) rebuilt the
current-kit layout, derived the updated kit, ran the kit-update ECO, built
both sets of hand-off views, and ended in **SIGNOFF PASS** for both
configurations with the release bars, with every own check passing. The
RTL is frozen at commit 001d660, with the die and core at 201.10 x 155.52 um
(31,274 um2, inside the locked 31,250 to 31,300 um2) and 52.2% utilization
at freeze.

The current-kit configuration (`signoff/alnair_rob.toml`) judges the
layout of run 013, which every later run has rebuilt byte for byte. The ECO
configuration (`signoff/alnair_rob_eco.toml`) judges the same layout after
the kit-update ECO of run 018 on the derived kit: 34 SLVT flip-flops swapped
to LVT and one port buffer resized in place for slew, with outline, pins,
ports, placement, clock tree and macros frozen. The table holds each target
against the measured figure of each configuration. The command's figures
stand in `runs/signoff.csv`.

| Target | Goal | Current kit | After the ECO |
|---|---|---|---|
| Headers per 1,000 cycles, many QPs | at least 500 | 500 | 500 |
| Headers per 1,000 cycles, one QP | at least 250 | 250 | 250 |
| Beats per 1,000 cycles, long packets | at least 1000 | 1000 | 1000 |
| Header to write command | at most 8 cycles | 7 | 7 |
| Coverage, lines and branches | at least 90% | 99.8% and 99.5% | 99.8% and 99.5% |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Setup slack, func at SS | at least 0 | +47.4 ps | +30.7 ps |
| Hold slack, func and shift at FF | at least 0 | +9.6 ps | +9.8 ps |
| Instances | about 48,000 | 51,250 routed (+6.8%) | 51,250 (+6.8%) |
| Banned instances (xp33, SLVT flip-flops) | 0 after the ECO | 34 SLVT flip-flops | 0 |
| SLVT share | at most 32% | 7.4% | 7.3% |
| Static IR drop per rail | at most 3% | 2.27% VDD, 2.44% VSS | 2.31% VDD, 2.50% VSS |
| Total power at TT, workload window | (estimate) | 68.4 mW | 69.7 mW |
| Router violations, DRC, LVS | clean | 0, 0 beyond stock, clean | 0, 0 beyond stock, clean |
| Utilization at freeze | 52% | 52.2% | (frozen) |
| Outline | width 1.3 x height | 201.10 x 155.52 um, die and core | unchanged |
| Scan chains | 16, balanced | 16 of 584 to 585 flops, shift clean | the same |
| Control outputs after reset | never unknown | known in every cycle | known in every cycle |
| Pin edges, bit order, macro orientation | as planned | every pin on its edge, 14 macros R0 or MY | pins, pin order and macros unchanged |
| Hand-off views read back | within 10 ps of flat | pins equal, worst 6.6 ps | pins equal, worst 6.9 ps |

The current-kit figures come from run 016 (`--release` on the layout of run
013, commit 1fe1db1) and the ECO figures from run 018 (commit 054568c); the
own checks' figures and the read-back come from run 019 (commit
8112d85), which repeated both. Power and IR include the
specification's macro power on the SRAMs' typical-only views, so they are
estimates.

What is closed: the specification and interface, the review table, both
protocol models, the full RTL (frozen), the testbench with its figures,
coverage and mutants, the constraints of both modes, the layout to GDS with
sixteen stitched scan chains and both clock trees, the whole sign-off
command on it, the derived kit with its QA, the ECO with its sign-off, and
both sets of hand-off views with their read-back. What is open: the
window-128 count (estimated, not synthesized; specification, section 13.4),
and mutant 102 of the drain unit, which no test can reach and which the
equivalence tool could neither prove nor refute in 1200 s (run 017,
`tb/README.rst`). The sign-off macro power of 26.1 mW is the locked 24.6 mW
plus 1.5 mW of switching power on the nets that the FIFO macros' read data
drives, which the power report books to the driving macro (run 013).

## Hand-off views

`make handoff` writes the current kit's views into `build/handoff/` from the
layout of run 013, and `make handoff-eco` the updated kit's into
`build/handoff-eco/` from the ECO's layout and the derived kit. Both folders
hold the same files, listed below. `doc/integration.rst` says what the chip
team needs beside them. The ECO and derivation scripts (`flow/eco.tcl`,
`scripts/derive_kit.py`) ship in the repository.

| View | File |
|---|---|
| GDS | `alnair_rob.gds` (the SRAMs as empty cells) |
| Netlist | `alnair_rob.v` |
| Abstract | `alnair_rob.lef` |
| Timing models at SS and FF | `alnair_rob_slow.lib`, `alnair_rob_fast.lib` |
| Parasitics | `alnair_rob.spef` |
| Constraints, func and shift | `alnair_rob.sdc`, `alnair_rob_shift.sdc` |

`make readback` reads the abstract, both timing models, the func SDC and the
netlist's ports back at a small top level. The GDS and the SPEF are copies
of the files that the sign-off command and the read-back's flat session read
from the layout, and are not read back at a top level themselves. The shift
SDC is read back by nothing and stays unchecked.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, the bad cases of the project's own checks,
the derived kit's QA, then the flow through placement with its stage checks,
the floorplan, design, four-state and scan shift checks on the placed
layout, equivalence of the placed netlist with the RTL, the sign-off
command's early run on the placed layout, and the flow to the final stage
for the bad cases of the banned-cell and macro checks. It prints one line per step and closes with the count of steps
passed and failed. `.ci/run` installs what it needs and calls it.

| Target | Does |
|---|---|
| `make ci` | the checks above |
| `make model` | the two protocol models (installs rumur when missing) |
| `make synth floorplan place cts route final gds` | the flow stages, each redone only when its inputs change |
| `make check-floorplan` | the placed layout against the floorplan targets |
| `make equivalence` | the placed netlist against the RTL |
| `make kit` | the updated kit derived from the installed one, in `build/kit/` |
| `make eco` | the kit-update ECO on the signed-off database, in `build/eco/` |
| `make handoff` | the current kit's views in `build/handoff/` |
| `make handoff-eco` | the updated kit's views in `build/handoff-eco/` |
| `make readback` | the views read back at a small top level |
| `make signoff` | both configurations from the layout to GDS, their views, the whole sign-off command on each, and every own check; `SIGNOFF_ARGS=--release` adds the release bars |

The own checks are described in `tests/README.rst`.

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), plus the synthesis, layout, simulation and equivalence tools
listed in `tools/README.rst`, which also says which tool runs each step. Only
a `SIGNOFF PASS` from the sign-off command counts as signed off.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | the specification, the interface specification, the integration notes and the review table |
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the macros and the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the protocol models |
| `constraints/` | the SDC of the func and shift modes |
| `flow/` | the layout scripts and settings |
| `scripts/` | the project's own checks and flow utilities |
| `tools/` | the tool bindings and their versions |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must reject |
