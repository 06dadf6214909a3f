# Alnair-ROB

Alnair-ROB is the receive ordering and reorder-buffer block of one port of a
400GbE RoCEv2 NIC, in ASAP7 at 1.1 GHz. It checks the ICRC of every packet,
classifies it against its queue pair's expected sequence number, and writes
the payload either to its placement (in order) or to a per-QP staging ring
in host memory (out of order, within a 256-packet window). When the missing
packet arrives, the run of staged packets behind it is handed to the DMA
copy engine as copy commands. The block is flat, about 48,000 instances with
fourteen SRAM macros, and carries the transmit path's 576-bit pass-through
bus on its own clock. The same function has a layout at 1.2 GHz (the speed
grade) and one at 1.1 GHz for less power and area (the recovery, which goes
forward in place of release 1.4's). The window-128 derivative, with a
reorder window of 128 packets, twelve macros and a smaller outline, has a
layout of its own for a NIC that carries two of it.

![Routed layout of run 067, cells coloured by unit](doc/images/alnair_rob_layout.png)

Routed layout of run 067 (current kit), drawn by `flow/picture.tcl` with the
standard cells coloured by unit.

## Results

Six sign-off configurations in [signoff/](signoff/) judge the six layouts
against their locked limits (`signoff/*.limits.toml`). Release 1.10 mends
the payload FIFO so that beats skipped while a read word is held are freed
together with it (specification, section 10.5), and lays every layout out
again with it. Each figure below comes from run 067, the whole sign-off
command on each layout with `--record`, which run 068 repeated with the
release bars on a clean checkout. Power and IR drop include the
specification's macro power on the SRAMs' typical-only views, so they are
estimates. The release history, the full table, the detail of each layout,
the hand-off views and the repository's contents are given in
[doc/releases.rst](doc/releases.rst).

| Configuration | Layout | Run | Setup, func at SS | Hold at FF | Instances of the function | IR drop, VDD and VSS | Power at TT | Standard-cell power | Standard-cell area | Die area | Sign-off |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Target | | | at least 0 | at least 0 | about 48,000 (43,000 for the derivative) | at most 3% | (estimate) | at most 40.8 mW (recovery) | at most 7,600 um2 (recovery) | 31,250 to 31,300 um2 (derivative 24,990 to 25,040) | SIGNOFF PASS |
| `alnair_rob` | current kit | 067 | +30.3 ps | +8.9 ps | 50,866 (+6.0%) | 2.11%, 2.00% | 68.3 mW | 42.16 mW | 7,778.9 um2 | 31,274.4 um2 | SIGNOFF PASS |
| `alnair_rob_eco` | kit-update ECO, updated kit | 067 | +11.0 ps | +9.3 ps | 50,866 (+6.0%) | 2.14%, 2.05% | 69.7 mW | 43.37 mW | 7,778.9 um2 | 31,274.4 um2 | SIGNOFF PASS |
| `alnair_rob_metal_eco` | metal-only change of release 1.4 | 067 | +11.1 ps | +9.3 ps | 50,866 (+6.0%) | 2.14%, 2.05% | 69.7 mW | 43.37 mW | 7,778.9 um2 | 31,274.4 um2 | not signed off, equivalence undecided (tool) |
| `alnair_rob_1200` | 1,200 MHz grade | 067 | +32.9 ps at 0.833 ns | +8.9 ps | 52,483 (+9.3%) | 2.25%, 2.27% | 75.6 mW | 46.83 mW | 7,919.2 um2 | 31,274.4 um2 | SIGNOFF PASS |
| `alnair_rob_lp` | 1,100 MHz power and area recovery | 067 | +37.5 ps | +12.4 ps | 48,071 (+0.1%) | 2.13%, 2.17% | 67.7 mW | 41.42 mW, open | 7,574.6 um2 | 31,274.4 um2 | not signed off, power goal open |
| `alnair_rob_w128` | window-128 derivative | 067 | +41.5 ps | +11.0 ps | 42,095 (−2.1%) | 1.93%, 2.29% | 61.3 mW | 40.54 mW (no goal) | 6,829.0 um2 | 25,015.1 um2 | SIGNOFF PASS |

In every configuration the bench gives 500 headers per 1,000 cycles over
many QPs (at least 500), 250 for one QP (at least 250), 1000 beats of long
packets (at least 1000) and 7 cycles from header to write command (at most
8). Every layout has no router violation, no DRC error beyond the stock ones
and a clean LVS, and rebuilds byte for byte.

## Status

What is closed: the specification and interface, the review table, both
protocol models, the RTL with its two changes after the freeze, the release
1.4 change as a patch on it, the testbench with its figures, coverage and
mutants, the constraints of both modes, the derived kit with its QA, the
spare cells with their list and check in every layout, and six sets of
hand-off views with their read-back. The whole sign-off command is closed
on the current-kit layout (sixteen stitched scan chains, both clock trees),
the ECO, the grade and the derivative (ECO stages, own checks, and the
derivative's RTL and bench), on the metal-only change apart from the
command's equivalence check (plan, record and mask check), and on the
recovery apart from its power goal.

What is open:

- The recovery's standard-cell power goal, 41.42 mW against at most 40.8 mW
  after four attempts, stays open in [signoff/pending](signoff/pending), so
  **the recovery is not signed off**. Release 1.8's layout drew 40.94 mW on
  the RTL before the FIFO changes, release 1.9's 41.73 mW (specification,
  section 21.11). Every other check passes on its layout, as does every own
  check.
- The sign-off command's equivalence check leaves ICRC registers of the
  metal-only change undecided against the changed RTL's own synthesis (113
  in run 067 and 5 in run 068 on the same netlist, two in run 066), a fault of the command that stands open in
  [signoff/pending](signoff/pending), so **the metal-only change is not
  signed off** by the command. The project's own equivalence run proves the
  changed layout's whole netlist equal to the changed RTL from reset, and
  every other check of the command passes on it.
- The global routes leave gcell edges over their adjusted capacity before
  detailed routing (17 in the current kit, 19 in the grade, 10 in the
  recovery and 5 in the derivative), so the aim of zero is not met
  (specification, section 22.18). Detailed routing ends with no violation.
- Fault coverage is not measured, since no ATPG here finishes at this size.
- The classifier branch for hlen 62 or 63 with a one- or two-byte last beat
  is reached by no run of the derivative's bench ([tb/README.rst](tb/README.rst)).
- Mutant 102 of the drain unit can be reached by no test, and the
  equivalence checker could neither prove nor refute it in 1200 s (run 017,
  [tb/README.rst](tb/README.rst)).

The metal-only change was made again on the new kit-update ECO layout, on
points that `scripts/find_points.py` (`make metal-points`) found again by
their function. Its earlier gate lists stay in the tree outside the build
and CI: `flow/hard_share_run066.eco` runs as `flow/hard_share.eco` at commit
8962e6c (release 1.9), and `flow/hard_share_run034.eco` at commit 22f6ff4
(release 1.8), which also rebuilds the layouts of releases 1.3 to 1.8.

## Release

Release 1.10 is commit a1a4766 (flow, settings and records) with the
documents that follow it, and its figures come from runs 067 and 068.

Run 068 ran the targets and steps of `make signoff` with
`SIGNOFF_ARGS=--release` from a clean checkout of a1a4766 made beside the
locked limits, with an empty build folder and home folder, in 80 minutes:
the layouts and views by `make -j3`, then the steps in two groups side by
side, so it was not one `make signoff` call. The current-kit layout, the
ECO, the grade and the derivative ended in **SIGNOFF PASS** with the release
bars. The metal-only change ended in SIGNOFF FAIL on its equivalence check
alone (30 passed) and the recovery on its power goal alone (29 passed),
both open items. 79 of 81 steps passed, every own check among them, the
twelve layout files equal `runs/layout_hashes.txt`, and every figure equals
run 067's. CI on a clean clone of d92e233, which adds only documents and
log excerpts to the release commit, with an empty home folder passed 55 of 55 steps in 17
minutes. Earlier releases and their runs are listed in
[doc/releases.rst](doc/releases.rst).

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, its lock, design and bench checks on the
changed RTL of release 1.4, the bad cases of the project's own checks, the
derived kit's QA, then the flow through placement with its stage checks, the
floorplan check with the spare plan and its bad case, the design, four-state
and scan shift checks on the placed layout, equivalence of the placed netlist
with the RTL, the sign-off command's early run on the placed layout, and the
flow to the final stage for the floorplan check with its die-boundary test on
the final DEF and the bad cases of the boundary, banned-cell, macro, tree and
layout hash checks. For the 1,200 MHz grade it runs the sign-off command's
lock, design and bench checks at 0.833 ns, the check of the grade's RTL
against the release 1.4 change with its bad case, and the grade's flow through
placement with the floorplan check, equivalence of the placed netlist with the
grade's RTL and the early run. For the recovery it runs the sign-off command's
lock, design and bench checks on its configuration, and its flow through
placement with the floorplan check, equivalence of the placed netlist with the
RTL and the early run. It prints one line per step and closes with the count
of steps passed and failed. For the window-128 derivative it runs the sign-off
command's lock, design, bench, coverage and mutant checks on its
configuration, the check of its units against the release 1.4 function's with
its bad case, the pin plan's bad case, its flow through placement with the
floorplan check and the bad cases of the pass-through slots and the pin table,
equivalence of the placed netlist with the RTL and the early run, the bench
run that sign-off's list of twelve leaves out, with its bad case on the
release 1.4 function's RTL, and its flow through the ECO stage with the design
(size and scan) check on the routed layout, since its plan of 43,000 instances
is for that layout. These steps run beside the others, after a prelude that
builds the derived kit, the macro views and the release 1.4 copies that both
groups read. `.ci/run` installs what it needs and calls it. CI leaves to `make
signoff` the grade's and the recovery's trees (and scan order along them),
routing and ECO stages, the three layouts' GDS and views, the whole sign-off
command on each, the recovery's and the derivative's power booking, and the
own checks on their routed layouts (design, which CI runs for the derivative,
scan shift, four-state reset, equivalence and its bad case, floorplan with the
views, banned cells, tree, read-back, the derivative's pin table, and hashes).

The main targets are listed below, and every other one in
[doc/releases.rst](doc/releases.rst). The own checks are described in
[tests/README.rst](tests/README.rst).

| Target | Does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | the six configurations from the layout to GDS, their views, the whole sign-off command on each, and every own check; `SIGNOFF_ARGS=--release` adds the release bars |
| `make synth floorplan place cts route final gds` | the flow stages of the current-kit layout, each redone only when its inputs change |
| `make kit eco` | the updated kit derived from the installed one (`build/kit/`), and the kit-update ECO on the signed-off database (`build/eco/`) |
| `make metal-eco metal-gds` | the metal-only change on the kit-update ECO's routed database, its record, DEF, GDS and netlist |
| `make grade-eco-gds lp-eco-gds w128-eco-gds` | the layouts of the grade, the recovery and the derivative to their ECO stage, in `build/g1200/`, `build/lp/` and `build/w128/` |
| `make handoff handoff-eco handoff-metal grade-handoff lp-handoff w128-handoff` | the views of the six layouts, in `build/handoff/`, `build/handoff-eco/`, `build/handoff-metal/`, `build/handoff-1200/`, `build/handoff-lp/` and `build/handoff-w128/` |
| `make readback` | the views read back at a small top level and in flat timing |
| `make layout-hashes` | the SHA-256 list of the six layouts' DEF and GDS (`runs/layout_hashes.txt`), which `make signoff` checks |

## Tools

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), plus the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. Only a `SIGNOFF PASS` from the sign-off command counts as
signed off.
