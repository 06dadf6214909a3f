# Alnair-ROB

Alnair-ROB is the receive ordering and reorder-buffer block of one port of a
400GbE RoCEv2 NIC, in ASAP7 at 1.1 GHz. It checks the ICRC of every packet,
classifies each packet against its queue pair's expected sequence number, and
writes the payload either to its placement (in order) or to a per-QP staging
ring in host memory (out of order, within a 256-packet window). When the
missing packet arrives, the run of staged packets behind it is handed to the
DMA copy engine as copy commands. The block is flat, about 48,000 instances
with fourteen SRAM macros, and carries the transmit path's 576-bit
pass-through bus on its own clock. A second speed grade runs the same
function at 1.2 GHz on a layout of its own, and a third layout of the same
function at 1.1 GHz, the power and area recovery, goes forward in place of
release 1.4's. The window-128 derivative, with a reorder window of 128
packets, twelve macros and a smaller outline, has a layout of its own for a
NIC that carries two of it.

![Routed layout of run 033, cells coloured by unit](doc/images/alnair_rob_layout.png)

The picture shows the routed layout of run 033, drawn by `flow/picture.tcl`
with the standard cells coloured by unit (legend below the die). The eight
FIFO macros of the payload band stand in the north half, and the six 256x128
macros of the header band along the south edge, in three facing pairs (low
bitmap halves, context, high bitmap halves). The grey bands along the north
edge and across the middle are the two pass-through fences, and the hatched
strips are the channels between facing macros. The port buffers stand in
grey along the edges beside their pins, and the 227 clusters of spare cells
in purple on their lattice. Wiring, supply, fill and tap cells are left out.
The specification's floorplan section shows the same layout with its signal
wiring, and `doc/images/clk_core_tree.svg` the clk_core tree by level.

## Status

**Release 1.7** adds the window-128 derivative: the release 1.4 function
with the window and the reorder span at 128 PSNs, which the requirements
allow, two bitmap macros instead of four (twelve in all), on the updated
kit at 1,100 MHz in an outline of its own, for a NIC that instantiates it
twice (specification, section 22; interface specification, section 7;
integration notes, section 14). Its RTL is `rtl128/` (bitmap, classifier,
drain and package) beside the release 1.4 function's units, frozen at
commit db642c2, its bench the release 1.4 bench with
`eco/window128_tb.patch`, and `make w128-eco-gds` builds its layout in
`build/w128/`, from synthesis to the ECO stage. The outline of its first
synthesis, 180.954 x 138.24 um (25,015.1 um2), is a locked goal, and its
ports, pins, pin order and outline are held by sign-off's frozen check. Its
layout (run 058) ends in **SIGNOFF PASS** with setup +47.7 ps at SS and hold
+9.7 ps at FF in both modes, 42,303 instances of the function against the
plan of 43,000, 61.21 mW at TT on the workload window (40.46 mW in standard
cells) and a drop of 1.86% on VDD and 2.15% on VSS. Its closure took three
causes at their source: the router's crosstalk cures on the pass-through
bus, which had 701 ps of slack, are left out, the 218 txp_out pins below
the header macros are driven from the stage 2 fence above them instead of
from the channels, and the clock tree's leaves hold 40 sinks. That took
the pass-through's repair cells from 2.37 to 0.18 mW and the standard
cells from 42.10 to 40.46 mW against the trial of run 052 (runs 055 to
058). Global routing still leaves 4 gcell edges over their adjusted
capacity, 2 after repair, each by one or two tracks with free tracks left
(15 and 5 in the trial), so the aim of zero is not met (specification,
section 22.18).

![The derivative's signed layout of run 058, cells coloured by unit](doc/images/alnair_rob_w128.png)

The picture shows the derivative's layout of run 058, drawn by
`flow/picture.tcl` in the style of the first picture. The four header
macros stand along the south edge in two facing pairs, bitmap and context,
with the bitmap's word logic (yellow) and the classifier (magenta) in the
context channel, and the egress (green) fills the header band's east end
under the FIFO row, which stands closed up near the east edge. Its worst
setup paths at SS run inside the ICRC cone of the ingress, from
`u_ingress.beat_keep[56]` into `u_ingress.u_icrc.stage1_partial[22]` (+47.7
ps), and from the bitmap's rotated word into the pool's occupancy (+55.3
ps). Its worst hold endpoints at FF are the pass-through inputs into their
first stage (`txp_in_data[51]`, +9.7 ps).

From a clean checkout of the release commit made beside the locked limits,
with an empty build folder and home folder, `make signoff
SIGNOFF_ARGS=--release` (run 059) rebuilds all six layouts and their views,
and runs the whole sign-off command on each with the release bars and every
own check. Release 1.7 is commit 6c837e7. In run 059 the lock was compared
and passed in all six configurations; the four of releases 1.3 to 1.5 and
the derivative's ended in **SIGNOFF PASS** with the release bars (the
derivative's with 30 passed, its figures those of run 058), and the
recovery's ended in SIGNOFF FAIL on its open power goal alone, its figures
repeating run 047. Every own check passed (80 of 81 steps, the recovery's
sign-off step the one failed), and the twelve layout files equal
`runs/layout_hashes.txt`. CI on a clean clone of 6c837e7 with an empty home
folder passed 55 of 55 steps in 21 minutes, run beside the release run.

**Release 1.6** lays the release 1.4 function out again on the updated kit
at 1,100 MHz, in the outline and with the pins of release 1.4, for less
power and cell area (specification, section 21), and its layout goes
forward in place of release 1.4's changed layout. `make lp-eco-gds` builds
it in `build/lp/`, from synthesis of the RTL in `rtl1200/` and `rtl/` to the
ECO stage, which repairs setup up to 31.2 ps and then recovers power and
area down to it. Against release 1.4's layout (run 037) the scan chains
follow the clock trees, hold repair alone takes the HB delay cells, the
timed placement keeps none of its own repair's buffers, and the gated
clock branches are rooted on BUFx8 cells. The layout of run 047 meets the
area goal with 7,521.0 um2 of standard cells (8,011.6 in run 037, goal at
most 7,600) and 47,733 instances of the function (0.6% under 48,000). It
misses the power goal: the standard cells draw 42.47 mW (45.40 in run 037,
goal at most 40.8). That goal stays open in `signoff/pending` after three
attempts (runs 044 to 046), so **the recovery is not signed off** on it;
every other check of the sign-off command passes (run 047), as does every
own check. What remains is partly the switching of the data paths, which
the pins, the bench's data and the kit's scan flip-flop set, and partly two
causes that were not tried: the repair cells (4.92 mW in run 047 against
3.88 mW in run 037 and 4.73 mW in the 1,200 MHz grade) and the clk_core
tree (760 buffers in 7 to 8 levels, 288.5 ps of insertion at SS against
275.7 ps) (section 21.9). The
layouts of releases 1.3, 1.4 and 1.5 stay as they are and still build byte
for byte. From a clean checkout of the release commit made beside the locked
limits, with an empty build folder and home folder, `make signoff
SIGNOFF_ARGS=--release` (run 048) rebuilds all five layouts and their views,
and runs the whole sign-off command on each with the release bars and every
own check. Release 1.6 is commit e8a10ba. In run 048 the lock was compared
and passed in all five configurations, the four of releases 1.3 to 1.5
ended in **SIGNOFF PASS** with the release bars, and the recovery's ended in
SIGNOFF FAIL on its open power goal alone, since the release bars let no
item stand open; its figures repeated run 047. Every own check passed (64 of
65 steps, the recovery's sign-off step the one failed), and the ten layout
files equal `runs/layout_hashes.txt`. CI on a clean clone of e8a10ba with an
empty home folder passed 37 of 37 steps in 22 minutes.

![The recovery's layout of run 047, cells coloured by unit](doc/images/alnair_rob_lp.png)

The picture shows the recovery's layout of run 047, drawn by
`flow/picture.tcl` in the style of the first picture, with release 1.3's
uniform lattice of spare clusters (purple). Its worst setup paths at SS run
from the `wcmd_ready` port into the egress command counter (+37.2 ps) and,
inside the ICRC cone west of the payload band, from `u_ingress.beat_keep`
into `u_ingress.u_icrc.stage1_partial` (+42.5 to +44.6 ps). Its worst hold
endpoints at FF are the bitmap's write data into an SRAM macro (+9.9 ps)
and the pass-through inputs into their first stage (+11.1 ps).

**Release 1.5** adds the 1,200 MHz grade: the release 1.4 function with
clk_core at 0.833 ns, laid out anew on the updated kit in the outline and
with the pins of release 1.4 (specification, section 20). Its RTL is the
frozen RTL with the release 1.4 change, kept as source in `rtl1200/`, and
`make grade-eco-gds` builds its layout in `build/g1200/`, from synthesis on the
derived kit to an ECO stage on the routed database (`build/g1200/eco/`).
The grade keeps release 1.3's floorplan, thins the spare lattice over the
ICRC cone, and lets hold repair alone take the HB delay cells. Its layout
(run 041) ends in **SIGNOFF PASS** with setup +32.6 ps and hold +9.0 ps,
with no RTL change for timing, and 51,377 instances of the function. The
1,100 MHz layouts of releases 1.3 and 1.4 stay as they are and still build
byte for byte. Release 1.5 is commit 586e6c3. From a clean checkout of it,
with an empty build folder and home folder, `make signoff
SIGNOFF_ARGS=--release` (run 042) rebuilt all four layouts and their views
in 85 minutes, each of the four configurations ended in **SIGNOFF PASS**
with the release bars, every own check passed (54 of 54 steps), and the DEF
and GDS of all four layouts equal the hashes in `runs/layout_hashes.txt`.

![The 1,200 MHz grade's signed-off layout of run 041, cells coloured by unit](doc/images/alnair_rob_1200.png)

The picture shows the grade's layout of run 041, drawn by `flow/picture.tcl`
in the style of the first picture. The clusters of spare cells (purple)
stand a quarter as dense over the ICRC cone of the ingress unit (cyan, west
of the payload band). The grade's worst setup paths run inside that cone,
from `u_ingress.beat_keep` into `u_ingress.u_icrc.stage1_partial` (+32.6 to
+42.1 ps at SS), and elsewhere from the egress job pointer into the FIFO's
free list (+35.3 ps) and from the bitmap's run length into the classifier's
update register (+36.9 ps). The worst hold endpoints are scan links in the egress
unit (+9.0 ps at FF).

**Release 1.4** is commit 119ad32. It adds limit register 3, POOL_MODE,
whose bit 0 HARD_SHARE applies the pool's share rule at every occupancy
(specification, sections 7 and 8.2), and makes that change in metal only,
through 16 of the 2,724 spare cells, on the updated-kit layout of run 034
(specification, section 18.3). That changed layout carries release 1.4 and
is the one that goes forward. The current-kit layout of run 033 and the
kit-update ECO of run 034 stay at release 1.3, with no POOL_MODE, and still
build byte for byte from the frozen RTL (commit 001d660). The changed RTL
is the frozen RTL with `eco/hard_share.patch`, and its bench the frozen
bench with `eco/hard_share_tb.patch`; make applies both to copies under
`build/metal_eco`. From a clean checkout of the release commit, with an
empty build folder and home folder, `make signoff SIGNOFF_ARGS=--release`
(run 039) rebuilt all three layouts and their views, and each of the three
configurations ended in **SIGNOFF PASS** with the release bars. Every own
check passed, and the DEF and GDS of all three layouts equal the hashes in
`runs/layout_hashes.txt` (runs 033, 034 and 037).

![The metal-only change of run 037, used spares and their new wires marked](doc/images/alnair_rob_metal_change.png)

The picture shows the part of the changed layout of run 037 that the change
touches, drawn by `flow/picture.tcl` (style `change`): the 16 used spares
in red, their new wires in yellow, free spares in purple, the macros in
blue and the other cells in grey. The used spares stand in the channel
between the header band's third pair of macros and beside it, and the
longest new nets run north to the payload band, where the decode signals
are re-driven.

The eight releases are summarized below.

| Release | Commit | Run | Current kit | After the ECO | Change |
|---|---|---|---|---|---|
| 1.0 | 8112d85 | 019 | SIGNOFF PASS, setup +47.4 ps, hold +9.6 ps | SIGNOFF PASS, setup +30.7 ps, hold +9.8 ps | first release |
| 1.1 | 3593908 | 023 | SIGNOFF PASS, setup +40.0 ps, hold +7.4 ps | frozen open (tool), setup +14.2 ps, hold +8.2 ps | core inset, port buffers beside their pins, shift SDC at each corner |
| 1.2 | 199bd11 | 028 | SIGNOFF PASS, setup +57.7 ps, hold +9.0 ps | SIGNOFF PASS, setup +31.2 ps, hold +8.8 ps | banned cells kept as dont_use and ECO frozen against the signed-off layout, clock trees of seven and four levels, M5 straps over the edge columns, func SDC at each corner, GDS without time stamps |
| 1.3 | 04b0ea6 | 035 | SIGNOFF PASS, setup +35.9 ps, hold +7.5 ps | SIGNOFF PASS, setup +12.5 ps, hold +7.5 ps | 227 spare clusters (2,724 cells) with their list and check, clock trees on clusters of sinks |
| 1.4 | 119ad32 | 039 | as 1.3, SIGNOFF PASS, setup +35.9 ps, hold +7.5 ps | as 1.3, SIGNOFF PASS, setup +12.5 ps, hold +7.5 ps | POOL_MODE (hard share) in metal on the updated-kit layout: SIGNOFF PASS, setup +12.5 ps, hold +7.4 ps, 16 spares used, 13 routing layers changed, no base layer |
| 1.5 | 586e6c3 | 042 | as 1.3 | as 1.4 | the 1,200 MHz grade on the updated kit: SIGNOFF PASS, setup +32.6 ps, hold +9.0 ps at 0.833 ns, 51,377 instances, POOL_MODE scanned |
| 1.6 | e8a10ba | 048 | as 1.3 | as 1.4 | the recovery at 1,100 MHz on the updated kit, going forward in place of 1.4's layout: area goal met (7,521.0 um2), power goal open (42.47 mW against 40.8), every other check passing, setup +37.2 ps, hold +9.9 ps |
| 1.7 | 6c837e7 | 059 | as 1.3 | as 1.4 | the window-128 derivative at 1,100 MHz on the updated kit, in an outline of its own with twelve macros: SIGNOFF PASS, setup +47.7 ps, hold +9.7 ps, 42,303 instances, 61.21 mW |

Six configurations judge the six layouts. `signoff/alnair_rob.toml`
judges the current-kit layout of run 033, and `signoff/alnair_rob_eco.toml`
the kit-update ECO of run 034 on the derived kit. The third,
`signoff/alnair_rob_metal_eco.toml`, judges the changed layout of run 037 on
the derived kit, against the changed RTL and its synthesis, with its frozen
check against run 034's DEF (ports, pins, pin order, outline, placement,
clock tree and base layers kept; V7, M8, V8 and M9 held unchanged). The
fourth, `signoff/alnair_rob_1200.toml`, judges the 1,200 MHz grade's layout
of run 041 on the derived kit, with its own locked limits
(`signoff/alnair_rob_1200.limits.toml`), its design description
(`design_1200.json`, period 0.833 ns, the release 1.4 bench) and a frozen
check of ports, pins, pin order and outline against release 1.4's DEF. The
fifth, `signoff/alnair_rob_lp.toml`, judges the recovery's layout of run 047
on the derived kit, with the recovery's locked limits
(`signoff/alnair_rob_lp.limits.toml`: every 1,100 MHz bar and the two goals
of power and area), its design description (`design_lp.json`, period 0.909
ns, the release 1.4 bench) and the same frozen check. The sixth,
`signoff/alnair_rob_w128.toml`, judges the derivative's layout of run 058
on the derived kit, with its own locked limits
(`signoff/alnair_rob_w128.limits.toml`: every 1,100 MHz bar and the goal
on its die area), its design description (`design_w128.json`, period 0.909
ns, the derivative's bench) and a frozen check of ports, pins, pin order
and outline against the DEF of its RTL freeze
(`signoff/alnair_rob_w128.frozen.def`, written by `scripts/frozen_def.py`).
The table holds each target against the measured figure of each
configuration; the first three columns are those of run 039, the grade's
those of run 041, which run 042 repeated, the recovery's those of run 047,
which run 048 repeated, and the derivative's those of run 058.
The command's figures stand in `runs/signoff.csv`.

| Target | Goal | Current kit | After the ECO | Metal change (1.4) | 1,200 MHz grade (1.5) | Recovery (1.6) | Window-128 (1.7) |
|---|---|---|---|---|---|---| --- |
| Headers per 1,000 cycles, many QPs | at least 500 | 500 | 500 | 500 | 500 at 0.833 ns | 500 | 500 |
| Headers per 1,000 cycles, one QP | at least 250 | 250 | 250 | 250 | 250 | 250 | 250 |
| Beats per 1,000 cycles, long packets | at least 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 |
| Header to write command | at most 8 cycles | 7 | 7 | 7 | 7 | 7 | 7 |
| Coverage, lines and branches | at least 90% | 99.8% and 99.5% | 99.8% and 99.5% | 99.9% and 99.8% with the two runs of the change; the release 1.3 suite alone 99.8% and 99.5%, the same two points uncovered | 99.9% and 99.8% (the release 1.4 runs included) | 99.9% and 99.8% (the release 1.4 runs included) | 99.9% and 99.8% (one classifier branch that no run reaches) |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20, with or without the change's runs; faults in the new logic 5 of 5 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 (one of each proved equivalent) |
| Setup slack, func at SS | at least 0 | +35.9 ps | +12.5 ps | +12.5 ps | +32.6 ps at 0.833 ns | +37.2 ps, above the 31.2 ps that the spare reach needs | +47.7 ps, which gives two hops of wire 17.0 um |
| Hold slack, func and shift at FF | at least 0 | +7.5 ps | +7.5 ps | +7.4 ps | +9.0 ps | +9.9 ps | +9.7 ps |
| Instances of the function | about 48,000 | 52,747 routed (+9.9%) | 52,747 (+9.9%) | 52,747 (+9.9%), the change on spares | 51,377 routed (+7.0%) | 47,733 routed (−0.6%) | 42,303 routed (−1.6% of 43,000) |
| Spare cells | 40 gates and 4 flip-flops within reach of every unit | 227 clusters, 2,724 cells, 4.9% of 55,471 instances and 4.1% of the standard-cell area; a spare of each kind within 11.29 um of every logic cell (worst 11.21 um) | the same cells, unchanged | 16 used (10 gates, 5 BUFx4, 1 flip-flop; 1 tie), 2,708 free | 215 clusters, 2,580 cells, 4.8% of 53,957 instances; pitch 17.28 um over the ICRC cone, 8.64 um elsewhere; worst reach 11.02 um against 11.29 um | 227 clusters, 2,724 cells on release 1.3's lattice, 5.4% of 50,457 instances; worst reach 11.20 um against 11.29 um | 179 clusters, 2,148 cells, 4.8% of 44,451 instances, uniform lattice; worst reach 11.15 um against 11.29 um |
| Utilization with spares | (reported) | 60.7% of the core, 59.7% of the die | unchanged | unchanged | 60.6% of the core | 59.7% of the core | 60.3% of the core |
| Banned instances (xp33, SLVT flip-flops) | 0 after the ECO | 34 SLVT flip-flops | 0 | 0 | 0 | 0 | 0 |
| SLVT share | at most 32% | 7.0% | 7.0% | 7.0% | 9.1% | 4.4% | 3.3% |
| Static IR drop per rail | at most 3% | 2.15% VDD, 2.27% VSS | 2.19% VDD, 2.34% VSS | 2.19% VDD, 2.34% VSS | 2.22% VDD, 2.19% VSS | 2.35% VDD, 2.11% VSS | 1.86% VDD, 2.15% VSS, on the package grid less its fourth VSS column |
| Total power at TT, workload window | (estimate) | 70.3 mW | 71.7 mW | 71.7 mW | 74.2 mW | 68.8 mW | 61.2 mW |
| Clock trees | as release 1.2 | clk_core 7 levels, clk_tx 4, mean arrival 268.0 and 165.5 ps at SS | unchanged, 275.7 and 170.2 ps at SS | unchanged, 275.7 and 170.2 ps at SS | clk_core 7 levels, clk_tx 4, mean arrival 268.4 and 168.6 ps at SS; skew 34.9 ps against 37.3 ps in run 034; 5,702 hold cells against 7,511 | clk_core 7 to 8 levels, clk_tx 4, mean arrival 288.5 and 167.8 ps at SS; skew 36.0 ps against 37.3 ps in run 037; 2,976 hold cells against 7,511 | clk_core leaves of 40 sinks, 535 buffers, clk_tx 4 levels; mean arrival 265.2 ps at SS; skew 30.7 ps (flow's spread 28.4 ps); 3,449 hold cells |
| Frozen against the signed-off layout | nothing but the ECO's cells | (start) | 34 cells swapped and 1 resized, none added, removed or moved | against run 034: no cell added, removed, resized or moved, 36 nets routed again | against release 1.4: ports, pins, pin order and outline kept | against release 1.4: ports, pins, pin order and outline kept | against its RTL freeze: ports, pins, pin order and outline kept |
| Mask layers against run 034 | routing layers only | (start) | (start) | M1 (pin access) to M7 and V1 to V6 differ; no base layer, no V7 to M9 | (new layout) | (new layout) | (new layout) |
| Router violations, DRC, LVS | clean | 0, 0 beyond stock, clean | 0, 0 beyond stock, clean | 0, 0 beyond stock, clean | 0, 0 beyond stock, clean | 0, 0 beyond stock, clean | 0, 0 beyond stock, clean |
| Utilization at freeze | 52% | 52.2% of the die, 53.0% of the core | (frozen) | (frozen) | 52.3% of the die, 53.1% of the core | 52.2% of the die, 53.0% of the core | 52.0% of the die, 52.9% of the core |
| Outline | width 1.3 x height | die 201.10 x 155.52 um, core inset 2.16 um at the south and 0.27 um at the north | unchanged | unchanged | as release 1.4 | as release 1.4 | die 180.954 x 138.24 um (25,015.1 um2, goal 24,990 to 25,040), core from y = 2.16 um |
| Shapes outside the die | none | none in the DEF, GDS or abstract | none | none | none in the DEF, GDS or abstract | none in the DEF, GDS or abstract | none in the DEF, GDS or abstract |
| Port buffer to pin | within 10 um, or listed | worst 4.3 um; 196 listed south pins below macros, up to 21.8 um | unchanged | unchanged | none beyond 10 um but the 196 listed south pins; port nets held after placement | none beyond 10 um but the 196 listed south pins; port nets held after placement | none beyond 10 um but the 218 listed txp_out pins below the header macros, buffered from the stage 2 fence (up to 89.0 um) |
| Scan chains | 16, balanced | 16 of 584 to 585 flops, shift clean, no spare in a chain | the same | the same; the POOL_MODE flip-flop is on no chain | 16 of 584 to 585 flops, shift clean, POOL_MODE on a chain | 16 of 584 to 585 flops along the clock trees, shift clean, POOL_MODE on a chain | 16 of 550 to 551 flops along the clock trees, shift clean |
| Control outputs after reset | never unknown | known in every cycle | known in every cycle | known in every cycle | known in every cycle | known in every cycle | known in every cycle |
| Pin edges, bit order, macro orientation | as planned | every pin on its edge and where release 1.0 put it, 14 macros R0 or MY | pins, pin order and macros unchanged | unchanged | as release 1.4 | as release 1.4 | every pin as its table gives it, pass-through at 16.576 + 0.256 k um on both edges, 12 macros R0 or MY |
| Hand-off views read back | within 10 ps of flat | pins equal, models within 8.9 ps, func and shift SDC exact at SS and FF | pins equal, models within 9.5 ps, func and shift SDC exact at SS and FF | pins equal, models within 9.5 ps, func and shift SDC exact at SS and FF | pins equal, models within 9.8 ps, func and shift SDC exact at SS and FF | pins equal, models within 6.1 ps, func and shift SDC exact at SS and FF | pins equal, models within 8.0 ps, func and shift SDC exact at SS and FF; pin table equal |
| Layout rebuilt | byte for byte | DEF and GDS equal to run 033 | DEF and GDS equal to run 034 | DEF and GDS equal to run 037 | DEF and GDS equal to run 041 | DEF and GDS equal to run 047 | DEF and GDS equal to run 058 |
| Standard-cell power at TT, workload window | at most 40.8 mW (recovery) | 44.2 mW | 45.40 mW | 45.40 mW | 45.40 mW at 1,200 MHz | 42.47 mW, open after three attempts | 40.46 mW (no goal) |
| Standard-cell area, spares included | at most 7,600 um2 (recovery) | 8,011.6 um2 | 8,011.6 um2 | 8,011.6 um2 | 7,799.8 um2 | 7,521.0 um2 | 6,820.2 um2 |

Every figure of the table comes from run 039 at commit 119ad32, which
repeated the sign-off figures of runs 033, 034 and 037. A first release
run of the change (run 038) passed every configuration but failed one own
check, the hash list's bad case, whose expectation was written for four
layout files; it was fixed before run 039. CI on a clean clone of 119ad32
with an empty home folder passed 24 of 24 steps. The grade's column
comes from run 041, the whole sign-off command with `--record` and every
own check on the grade's layout, and run 042 at commit 586e6c3 repeated
every figure of all four columns. CI with the grade's steps, on a clean
clone of 9e83001 with an empty home folder, passed 32 of 32 steps in 15
minutes. Power and IR include the specification's
macro power on the SRAMs' typical-only views, so they are estimates. The
recovery's column comes from run 047, the whole sign-off command with
`--record` and every own check on the recovery's layout. Its goal rows are the recovery's own limits; the
other columns show the same figures for comparison. The derivative's
column comes from run 058, the whole sign-off command with `--record` and
every own check on the derivative's layout; its plan is 43,000 instances,
and it has no power or area goal.

Runs 029 to 034 explain what moved in release 1.3 against release 1.2. The
logic moved around the spares, which cost 21.8 ps of setup on the current
kit and 18.7 ps after the ECO, and the function gained 1,117 hold and repair
cells, which leaves its instance count 53 below the target's 10%. The spare
reach was derived from the ECO's margin of release 1.2 (+31.2 ps), and at
release 1.3's +12.5 ps two hops of wire reach only 4.6 um on the worst path
(runs 031 and 034).

The change needed ten gates, one flip-flop and five re-drive buffers, of
the spare plan's 40 gates and 4 flip-flops. It moved no sign-off figure by
more than 1 ps, and every path through it keeps over 60 ps of setup at SS
and 50 ps of hold at FF in the layout flow's timing (integration notes,
section 11.7). Its nets run up to 71.6 um, against the spare reach of 11.29
um: that reach bounds the distance from any logic cell to its nearest
spare, and a change whose signals come from three units needs re-drive
buffers at its sources, which is the first measured figure for the reach
that release 1.2's margin gave. The POOL_MODE flip-flop is a spare without
a scan twin, so its 38 pins of new logic, 76 stuck-at faults, are not
observed by scan (specification, section 17). In the 1,200 MHz grade
POOL_MODE is an ordinary scan flip-flop (`u_pool.hard_share`) on a chain,
so that logic lies between scan flip-flops; no ATPG is run here, so the
grade's fault coverage is not measured. The own equivalence run
proves the changed netlist equal to the changed RTL from reset. Its bad
case compares the changed netlist one to one with run 034's netlist, which
`equivalence-eco` proves equal to the frozen RTL, and must find the nine
points of the change and no other: the comparison with the frozen RTL
itself gave no answer from reset, and no verdict pair by pair (run 037).

The command's comparison of the routed netlist with the RTL (its `rtl`
check) leaves 128 of its 31,650 compare points on 20,000 random cycles
rather than a proof, and its note names them: the ICRC's first-stage
partial registers (`u_ingress.u_icrc.stage1_partial`), listed in
`build/signoff/rtl/points.txt`.
The project's own equivalence runs prove the whole netlist from reset in
functional mode (scan_en held low): `equivalence-final` on the routed
netlist of the current kit, `equivalence-eco` on the ECO's netlist and
`equivalence-metal` on the changed netlist, all found equivalent in run
039, and `grade-equivalence-final` on the grade's netlist after its ECO
stage, found equivalent in run 041. Its bad case swaps the D nets of two
pass-through flip-flops in the grade's routed netlist, which must differ
from the RTL at those bits; two swapped ICRC keep flip-flops gave no
answer in 903 s (run 041). The spare flip-flops, which no RTL register matches, have their D
tied and no load, and every comparison passes with them in the netlist;
in the changed netlist the used one is named as the RTL's POOL_MODE
register.

What is closed: the specification and interface, the review table, both
protocol models, the full RTL (frozen) and the change as a patch on it, the
testbench with its figures, coverage and mutants, the constraints of both
modes, the layout to GDS with sixteen stitched scan chains and both clock
trees, the whole sign-off command on it, the derived kit with its QA, the
ECO with its whole sign-off, the spare cells with their list and check in
every layout, the metal-only change with its plan, record, mask check and
whole sign-off, the 1,200 MHz grade with its layout, ECO stage, whole
sign-off and own checks, the recovery, the window-128 derivative with its
RTL, bench, layout, ECO stage, whole sign-off and own checks, and six sets
of hand-off views with their read-back.
What is open: the recovery's power goal (42.47 mW against 40.8 mW,
`signoff/pending`), which three attempts missed (runs 044 to 046,
specification section 21.9), so the recovery's sign-off ends open on it;
the recovery's pass-through carries 2.73 mW of the router's crosstalk cures,
the cause that the derivative removed (specification, section 22.20), and
its released layout is left as it is; the derivative's global route, which
leaves 2 gcell edges over their adjusted capacity before detailed routing
against the aim of zero, after three attempts (specification, section
22.18); fault coverage, which is not measured, since no ATPG here finishes
at this size; the classifier branch for hlen 62 or 63 with a one- or
two-byte last beat, which no run of the derivative's bench reaches
(`tb/README.rst`); and mutant 102 of the drain unit, which no
test can reach and which the equivalence tool could neither prove nor
refute in 1200 s (run 017, `tb/README.rst`). The sign-off macro power of
26.1 mW is the locked 24.6 mW plus 1.5 mW of switching power on the nets
that the FIFO macros' read data drives, which the power report books to the
driving macro (run 013); the changed layout's 26.3 mW is the same on the
updated kit, and the grade's 28.8 mW is the locked 26.9 mW plus 1.9 mW of
the same kind. In release 1.4's layout the function's instance count stands 53 below
the target's 10% (the recovery's stands 0.6% under 48,000), and the spare reach was derived from release 1.2's
margin; the change gives the first measured figure for it (above). In
release 1.4 the POOL_MODE register is not scannable. The reach to the
spares left free after the change is now measured on run 037's layout by
the floorplan check: 16.52 um at worst, from
`u_egress.coarse_data[308]` to its nearest free BUFx4, against the plan's
11.29 um, which bounds the layout before a change. The spare flip-flop's
QN net of the change runs 11.7 um, past the 9.2 um that the plan allows a
flip-flop's hop, and its paths keep over 290 ps of setup. In the grade the
routed spread of the clk_core register arrivals at SS in the flow's own
report is 40.1 ps, 9.3 ps over run 034's, while sign-off's skew figure is
2.4 ps under it (specification, section 20.6).

## Hand-off views

`make handoff` writes the current kit's views into `build/handoff/` from the
signed-off layout, `make handoff-eco` the updated kit's into
`build/handoff-eco/` from the ECO's layout and the derived kit, and `make
handoff-metal` those of release 1.4's changed layout into
`build/handoff-metal/`, for the updated kit. `make grade-handoff` writes
those of the 1,200 MHz grade into `build/handoff-1200/` from the layout of
its ECO stage, for the updated kit, and `make lp-handoff` those of the
recovery into `build/handoff-lp/`, also from the layout of its ECO stage.
`make w128-handoff` writes those of the window-128 derivative into
`build/handoff-w128/` from the layout of its ECO stage, with its pin table
beside them. The six folders hold the same files,
listed below; the changed layout's spare list adds a `use` column.
`doc/integration.rst` says what the chip team needs beside them (section 11
for release 1.4: the register map, the masks that change and the spares used
and left; section 12 for the grade: its clocks, budgets, power and drop,
and what differs from the 1,100 MHz layout; section 13 for the recovery:
its power and drop, and what differs from release 1.4's layout; section 14
for the derivative: what an integrator of release 1.4 changes, its views,
its timing at the ports, its power and the feed points of its drop). The ECO, derivation and change scripts (`flow/eco.tcl`,
`scripts/derive_kit.py`, `flow/metal_eco.tcl`, `scripts/eco_plan.py`) ship in
the repository.

| View | File |
|---|---|
| GDS | `alnair_rob.gds` (the SRAMs as empty cells, no time stamps) |
| Netlist | `alnair_rob.v` (without tap and fill cells) |
| Abstract | `alnair_rob.lef` |
| Timing models at SS and FF | `alnair_rob_slow.lib`, `alnair_rob_fast.lib` |
| Parasitics | `alnair_rob.spef` |
| Constraints, func, at SS and FF | `alnair_rob_func_slow.sdc`, `alnair_rob_func_fast.sdc` |
| Constraints, shift, at SS and FF | `alnair_rob_shift_slow.sdc`, `alnair_rob_shift_fast.sdc` |
| Spare cells | `alnair_rob_spares.txt` (instance, master, x, y, region; in the changed layout's list also use: `free` or the function given) |
| Pin table, derivative only | `alnair_rob_pins.txt` (port, layer, status and rectangle of every signal pin, each pass-through bit's x among them, written from the signed DEF and held equal to `flow/pins_w128.txt`) |

Each SDC counts its port delays from the register nearest the mean clock
arrival at its own corner, so each is for its corner only. `make readback`
reads the abstract, both timing models and the func SDC of each corner back
at a small top level, and each SDC with the netlist and the SPEF in flat
timing at its corner, against the project's own constraints. The netlist
leaves out the tap and fill cells, as a timing netlist does, and the
read-back fails on any cell without a timing view. The GDS is written again
without time stamps, so a rebuild of the same layout gives the same file,
and the floorplan check holds it and the abstract inside the die. The
abstract's SIZE box equals the die.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, its lock, design and bench checks on the
changed RTL of release 1.4, the bad cases of the project's own checks,
the derived kit's QA, then the flow through placement with its stage checks,
the floorplan check with the spare plan and its bad case, the design,
four-state and scan shift checks on the placed layout, equivalence of the placed netlist with the RTL, the sign-off
command's early run on the placed layout, and the flow to the final stage
for the floorplan check with its die-boundary test on the final DEF and the
bad cases of the boundary, banned-cell, macro, tree and layout hash checks.
For the 1,200 MHz grade it runs the sign-off command's lock, design and
bench checks at 0.833 ns, the check of the grade's RTL against the release
1.4 change with its bad case, and the grade's flow through placement with
the floorplan check, equivalence of the placed netlist with the grade's RTL
and the early run. For the recovery it runs the sign-off command's lock,
design and bench checks on its configuration, and its flow through
placement with the floorplan check, equivalence of the placed netlist with
the RTL and the early run. It prints one line per step and closes with the
count of steps passed and failed. For the window-128 derivative it runs the
sign-off command's lock, design, bench, coverage and mutant checks on its
configuration, the check of its units against the release 1.4 function's
with its bad case, the pin plan's bad case, its flow through placement
with the floorplan check and the bad cases of the pass-through slots and
the pin table, equivalence of the placed netlist with the RTL and the
early run, the bench run that sign-off's list of twelve leaves out, with
its bad case on the release 1.4 function's RTL, and its flow through the
ECO stage with the design (size and scan) check on the routed layout, since
its plan of 43,000 instances is for that layout. These steps run beside the
others, after a prelude
that builds the derived kit, the macro views and the release 1.4 copies
that both groups read. `.ci/run` installs what it needs and calls it.
CI leaves to `make signoff` the grade's and the recovery's trees (and scan
order along them), routing and ECO stages, the three layouts' GDS and
views, the whole sign-off command on each, the recovery's and the
derivative's power booking, and the own checks on their routed layouts
(design, which CI runs for the derivative, scan shift, four-state reset,
equivalence and its bad case, floorplan with the views, banned cells, tree,
read-back, the derivative's pin table, and hashes).

| Target | Does |
|---|---|
| `make ci` | the checks above |
| `make model` | the two protocol models (installs rumur when missing) |
| `make synth floorplan place cts route final gds` | the flow stages, each redone only when its inputs change |
| `make check-floorplan` | the placed layout against the floorplan targets |
| `make check-spares-bad` | the floorplan check on a placed layout with a spare cluster lost, an input untied and a spare resized, which must fail |
| `make check-floorplan-final` | the routed layout against them, with every shape inside the die and every port buffer beside its pin |
| `make equivalence` | the placed netlist against the RTL |
| `make kit` | the updated kit derived from the installed one, in `build/kit/` |
| `make eco` | the kit-update ECO on the signed-off database, in `build/eco/` |
| `make handoff` | the current kit's views in `build/handoff/` |
| `make handoff-eco` | the updated kit's views in `build/handoff-eco/` |
| `make readback` | the views read back at a small top level and in flat timing |
| `make tree-picture` | the clock trees by level, drawn over the die (`doc/images/clk_core_tree.svg`, `clk_tx_tree.svg`) |
| `make metal-rtl` | the changed RTL and bench of release 1.4, the frozen files with `eco/hard_share.patch` and `eco/hard_share_tb.patch`, in `build/metal_eco/` |
| `make metal-synth` | synthesis of the changed RTL with the frozen design's script and settings |
| `make metal-plan` | the plan of the change: gates, spares, nets and planned timing (`build/metal_eco/6_metal.plan.txt`) |
| `make metal-eco metal-gds` | the metal-only change on run 034's routed database, its record, DEF, GDS and netlist |
| `make handoff-metal` | the changed layout's views in `build/handoff-metal/` |
| `make equivalence-metal equivalence-metal-bad` | the changed netlist against the changed RTL, and its bad case, which must differ from run 034's netlist at the change's points alone |
| `make check-masks` | the changed GDS against run 034's, layer by layer; only routing layers may differ |
| `make gatesim-metal` | the release 1.4 runs on the changed routed netlist, four-state |
| `make signoff-metal-suite13` | the sign-off command's design, bench, coverage and mutant checks on the changed RTL with the release 1.3 suite alone, whose figures release 1.4 must repeat |
| `make grade-TARGET` | TARGET with the 1,200 MHz grade's settings (`flow/grade_1200.mk`, `flow/grade_1200.tcl`), in `build/g1200/`: `grade-gds` for its routed layout and `grade-eco-gds` for the layout of its ECO stage, `grade-handoff` for its views in `build/handoff-1200/`, and `grade-check-design-final` and the like for its checks |
| `make lp-TARGET` | TARGET with the recovery's settings (`flow/grade_lp.mk`, `flow/grade_lp.tcl`), in `build/lp/`: `lp-eco-gds` for its signed layout, `lp-handoff` for its views in `build/handoff-lp/`, and `lp-check-design-final` and the like for its checks |
| `make w128-TARGET` | TARGET with the window-128 derivative's settings (`flow/grade_w128.mk`, `flow/grade_w128.tcl`), in `build/w128/`: `w128-eco-gds` for its signed layout, `w128-handoff` for its views in `build/handoff-w128/`, `w128-power-book` for its power by cause, `w128-pin-plan` and `w128-far-ports` to generate its pin table and far ports list again, `w128-check-design-final`, `w128-pin-table` and the like for its checks |
| `make w128-bench-rest w128-bench-rest-bad` | the derivative's bench run that sign-off's list leaves out, on its RTL, and on the release 1.4 function's RTL, where it must fail |
| `make regions-w128` | densities and the worst drop of each rail by region of the derivative's signed layout |
| `make w128-tb signoff-w128-ci` | the derivative's bench (`build/w128/tb`) and the sign-off command's lock, design, bench, coverage and mutant checks on it |
| `make check-w128-rtl check-w128-rtl-bad` | the derivative's units outside `rtl128/` against the release 1.4 function's, and a changed unit that must fail |
| `make lp-power-book` | the recovery's sign-off power booked by cause and unit, and its clock gating and data activity (`build/lp/power/`) |
| `make check-grade-rtl check-grade-rtl-bad` | the grade's units in `rtl1200/` against the frozen units with `eco/hard_share.patch`, and a changed copy that must fail |
| `make check-tree check-tree-bad` | the routed clock trees against the limits of the layout settings, and a bad report that must fail |
| `make layout-hashes` | the SHA-256 list of the six layouts' DEF and GDS (`runs/layout_hashes.txt`), which `make signoff` checks |
| `make signoff` | the six configurations from the layout to GDS, their views, the whole sign-off command on each, and every own check; `SIGNOFF_ARGS=--release` adds the release bars |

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
| `rtl1200/` | the units of the release 1.4 function that differ from the frozen RTL (the release 1.4 change), one module per file, for the 1,200 MHz grade and the recovery |
| `models/` | simulation models of the macros and the clock-gate cell |
| `rtl128/` | the window-128 derivative's units that differ from the release 1.4 function, one module per file |
| `tb/` | the self-checking testbench and its reference model |
| `eco/` | the release 1.4 change as patches on the frozen RTL and bench, with its reason, and the derivative's bench patch |
| `model/` | the protocol models |
| `constraints/` | the SDC of the func and shift modes, and the 1,200 MHz grade's func SDC (`func_1200.sdc`) |
| `flow/` | the layout scripts and settings, with the 1,200 MHz grade's in `grade_1200.mk` and `grade_1200.tcl`, the recovery's in `grade_lp.mk` and `grade_lp.tcl`, and the window-128 derivative's in `grade_w128.mk`, `grade_w128.tcl`, `window128.mk`, `floorplan_w128.tcl`, `pins_w128.txt` and `far_ports_w128.txt` |
| `scripts/` | the project's own checks and flow utilities |
| `tools/` | the tool bindings and their versions |
| `signoff/` | the six sign-off configurations, the locked limits, the derivative's frozen outline and pins, and the list of open items (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must reject |
