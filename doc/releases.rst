.. ---------------------------------------------------------------------------
.. releases.rst
.. Alnair-ROB releases, layouts and sign-off results
.. ---------------------------------------------------------------------------

===================
Alnair-ROB Releases
===================

1. Releases
===========

Alnair-ROB is the receive ordering and reorder-buffer block of one port of a
400GbE RoCEv2 NIC, in ASAP7. Its function is released as six layouts, each
judged by a sign-off configuration of its own. Release 1.3 placed the
function around spare cells on the current kit and carried it to the updated
kit by the kit-update ECO. Release 1.4 changed the updated-kit layout in
metal only, release 1.5 added a 1,200 MHz grade, release 1.6 laid the
release 1.4 function out again at 1,100 MHz for less power and area,
release 1.7 added the window-128 derivative, and release 1.8 laid the
recovery out again for power. Release 1.9 mends the payload FIFO's read and
lays all six layouts out again with it, and release 1.10 does the same for
the freeing of beats skipped while a read word is held.

1.1 History
-----------

The eleven releases are summarized below, each with its commit and release
run, the sign-off of the current-kit layout and of the layout after the ECO,
and its change.

.. list-table::
   :header-rows: 1
   :widths: 7 9 6 22 22 34

   * - Release
     - Commit
     - Run
     - Current kit
     - After the ECO
     - Change
   * - 1.0
     - 8112d85
     - 019
     - SIGNOFF PASS, setup +47.4 ps, hold +9.6 ps
     - SIGNOFF PASS, setup +30.7 ps, hold +9.8 ps
     - first release
   * - 1.1
     - 3593908
     - 023
     - SIGNOFF PASS, setup +40.0 ps, hold +7.4 ps
     - frozen open (tool), setup +14.2 ps, hold +8.2 ps
     - core inset, port buffers beside their pins, shift SDC at each corner
   * - 1.2
     - 199bd11
     - 028
     - SIGNOFF PASS, setup +57.7 ps, hold +9.0 ps
     - SIGNOFF PASS, setup +31.2 ps, hold +8.8 ps
     - banned cells kept as dont_use and ECO frozen against the signed-off
       layout, clock trees of seven and four levels, M5 straps over the edge
       columns, func SDC at each corner, GDS without time stamps
   * - 1.3
     - 04b0ea6
     - 035
     - SIGNOFF PASS, setup +35.9 ps, hold +7.5 ps
     - SIGNOFF PASS, setup +12.5 ps, hold +7.5 ps
     - 227 spare clusters (2,724 cells) with their list and check, clock trees
       on clusters of sinks
   * - 1.4
     - 119ad32
     - 039
     - as 1.3, SIGNOFF PASS, setup +35.9 ps, hold +7.5 ps
     - as 1.3, SIGNOFF PASS, setup +12.5 ps, hold +7.5 ps
     - POOL_MODE (hard share) in metal on the updated-kit layout: SIGNOFF PASS,
       setup +12.5 ps, hold +7.4 ps, 16 spares used, 13 routing layers changed,
       no base layer
   * - 1.5
     - 586e6c3
     - 042
     - as 1.3
     - as 1.4
     - the 1,200 MHz grade on the updated kit: SIGNOFF PASS, setup +32.6 ps,
       hold +9.0 ps at 0.833 ns, 51,377 instances, POOL_MODE scanned
   * - 1.6
     - e8a10ba
     - 048
     - as 1.3
     - as 1.4
     - the recovery at 1,100 MHz on the updated kit, going forward in place of
       1.4's layout: area goal met (7,521.0 um2), power goal open (42.47 mW
       against 40.8), every other check passing, setup +37.2 ps, hold +9.9 ps
   * - 1.7
     - 6c837e7
     - 059
     - as 1.3
     - as 1.4
     - the window-128 derivative at 1,100 MHz on the updated kit, in an outline
       of its own with twelve macros: SIGNOFF PASS, setup +47.7 ps, hold +9.7
       ps, 42,303 instances, 61.21 mW
   * - 1.8
     - 8412ce2
     - 063
     - as 1.3
     - as 1.4
     - the recovery laid out again from its measured causes: power goal still
       open (40.94 mW against 40.8), every other check passing, setup
       +55.4 ps, hold +10.4 ps, 7,514.4 um2
   * - 1.9
     - 178c779
     - 066
     - SIGNOFF PASS, setup +19.5 ps, hold +10.5 ps
     - SIGNOFF PASS, setup +11.7 ps, hold +8.6 ps
     - the FIFO word read again while the egress is held, and every layout
       laid out again with it: the metal change made again on the new ECO
       layout (equivalence undecided by the command), the grade and the
       derivative SIGNOFF PASS, the recovery's power goal open at 41.73 mW
   * - 1.10
     - a1a4766
     - 068
     - SIGNOFF PASS, setup +30.3 ps, hold +8.9 ps
     - SIGNOFF PASS, setup +11.0 ps, hold +9.3 ps
     - beats skipped while a FIFO word is held freed together with it, and
       every layout laid out again with it: the metal change on points found
       again by script (equivalence undecided by the command), the grade and
       the derivative SIGNOFF PASS, the recovery's power goal open at
       41.42 mW

2. Sign-off Configurations and Results
======================================

2.1 Configurations
------------------

Six configurations judge the six layouts of release 1.10, all of them laid
out in run 067, as listed below. The command's figures stand in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 18 22

   * - Configuration
     - Layout
     - Limits
     - Design description
     - Frozen check
   * - ``signoff/alnair_rob.toml``
     - current-kit layout of run 067 (release 1.10)
     - ``signoff/alnair_rob.limits.toml``
     - ``design.json``
     - none, the signed-off layout that the ECO is held to
   * - ``signoff/alnair_rob_eco.toml``
     - kit-update ECO of run 067 (release 1.10), on the derived kit
     - ``signoff/alnair_rob.limits.toml``
     - ``design.json``
     - against the signed-off layout, nothing changed but the ECO's cells
   * - ``signoff/alnair_rob_metal_eco.toml``
     - metal-only change of release 1.4, made on the ECO's layout of run 067
       (release 1.10), on the derived kit, against the changed RTL and its
       synthesis
     - ``signoff/alnair_rob.limits.toml``
     - ``design_metal_eco.json``
     - against the kit-update ECO's DEF: ports, pins, pin order, outline,
       placement, clock tree and base layers kept, and V7, M8, V8 and M9 held
       unchanged
   * - ``signoff/alnair_rob_1200.toml``
     - 1,200 MHz grade of run 067 (release 1.10), on the derived kit
     - ``signoff/alnair_rob_1200.limits.toml``, its own
     - ``design_1200.json`` (period 0.833 ns, the release 1.4 bench)
     - against the metal change's DEF: ports, pins, pin order and outline
   * - ``signoff/alnair_rob_lp.toml``
     - power and area recovery of run 067 (release 1.10), on the derived kit
     - ``signoff/alnair_rob_lp.limits.toml`` (every 1,100 MHz bar and the two
       goals of power and area)
     - ``design_lp.json`` (period 0.909 ns, the release 1.4 bench)
     - the same as the grade's
   * - ``signoff/alnair_rob_w128.toml``
     - window-128 derivative of run 067 (release 1.10), on the derived kit
     - ``signoff/alnair_rob_w128.limits.toml`` (every 1,100 MHz bar and the
       goal on its die area)
     - ``design_w128.json`` (period 0.909 ns, the derivative's bench)
     - against the DEF of its RTL freeze
       (``signoff/alnair_rob_w128.frozen.def``, written by
       ``scripts/frozen_def.py``): ports, pins, pin order and outline

2.2 Targets and results
-----------------------

Each target is given below against the measured figure of each
configuration. A figure without a run number is one of run 067, and
section 2.3 gives the sources of the others. The last two rows are the
recovery's own goals, and the other columns show the same figures for
comparison.

.. list-table::
   :header-rows: 1
   :widths: 12 12 13 13 13 13 12 12

   * - Target
     - Goal
     - Current kit
     - After the ECO
     - Metal change
     - 1,200 MHz grade
     - Recovery
     - Window-128
   * - Headers per 1,000 cycles, many QPs
     - at least 500
     - 500
     - 500
     - 500
     - 500 at 0.833 ns
     - 500
     - 500
   * - Headers per 1,000 cycles, one QP
     - at least 250
     - 250
     - 250
     - 250
     - 250
     - 250
     - 250
   * - Beats per 1,000 cycles, long packets
     - at least 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
   * - Header to write command
     - at most 8 cycles
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - Coverage, lines and branches
     - at least 90%
     - 99.8% and 99.5%
     - 99.8% and 99.5%
     - 99.9% and 99.8% with the two runs of the change; the release 1.3 suite
       alone 99.8% and 99.5%, the same two points uncovered (run 039)
     - 99.9% and 99.8% (the release 1.4 runs included)
     - 99.9% and 99.8% (the release 1.4 runs included)
     - 99.9% and 99.8% (one classifier branch that no run reaches)
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20, and the same without the change's runs (run 039);
       faults in the new logic 5 of 5
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20 (one of each proved equivalent)
   * - Setup slack, func at SS
     - at least 0
     - +30.3 ps
     - +11.0 ps
     - +11.1 ps
     - +32.9 ps at 0.833 ns
     - +37.5 ps, above the 31.2 ps that the spare reach needs
     - +41.5 ps, above the 31.2 ps that the spare reach needs
   * - Hold slack, func and shift at FF
     - at least 0
     - +8.9 ps
     - +9.3 ps
     - +9.3 ps
     - +8.9 ps
     - +12.4 ps
     - +11.0 ps
   * - Instances of the function
     - about 48,000
     - 50,866 routed, +6.0%
     - 50,866, +6.0%
     - 50,866, +6.0%, the change on spares
     - 52,483 routed (+9.3%)
     - 48,071 routed, +0.1%
     - 42,095 routed (−2.1% of 43,000)
   * - Spare cells
     - 40 gates and 4 flip-flops within reach of every unit
     - 227 clusters, 2,724 cells; 4.9% of 55,471 instances and 4.1% of the
       standard-cell area, and a spare of each kind within 11.29 um of every
       logic cell, worst 11.21 um (run 039)
     - the same cells, unchanged
     - 16 used (10 gates, 5 BUFx4, 1 flip-flop; no tie), 2,708 free
     - 215 clusters, 2,580 cells, 4.8% of 54,229 instances and 4.0% of the
       standard-cell area; pitch 17.28 um over the ICRC cone, 8.64 um
       elsewhere; worst reach 11.20 um against 11.29 um (run 066)
     - 227 clusters, 2,724 cells on release 1.3's lattice; 5.4% of 50,457
       instances, worst reach 11.20 um against 11.29 um (run 047)
     - 179 clusters, 2,148 cells, 4.9% of 44,261 instances, uniform lattice;
       worst reach 11.15 um against 11.29 um (run 058)
   * - Utilization with spares
     - (reported)
     - 60.7% of the core, 59.7% of the die (run 039)
     - unchanged (run 039)
     - unchanged (run 039)
     - 60.8% of the core
     - 59.7% of the core (run 047)
     - 60.2% of the core
   * - Banned instances (xp33, SLVT flip-flops)
     - 0 after the ECO
     - 27 SLVT flip-flops, which the ECO swaps
     - 0
     - 0 (run 039)
     - 0 (run 041)
     - 0 (run 047)
     - 0 (run 058)
   * - SLVT share
     - at most 32%
     - 7.0% (run 039)
     - 7.0% (run 039)
     - 7.0% (run 039)
     - 9.0%
     - 4.4%
     - 3.3% (run 058)
   * - Static IR drop per rail
     - at most 3%
     - 2.11% VDD, 2.00% VSS
     - 2.14% VDD, 2.05% VSS
     - 2.14% VDD, 2.05% VSS
     - 2.25% VDD, 2.27% VSS
     - 2.13% VDD, 2.17% VSS
     - 1.93% VDD, 2.29% VSS, on the package grid less its fourth VSS column
   * - Total power at TT, workload window
     - (estimate)
     - 68.3 mW
     - 69.7 mW
     - 69.7 mW
     - 75.6 mW
     - 67.7 mW
     - 61.3 mW
   * - Clock trees
     - as release 1.2
     - clk_core 9 levels, clk_tx 4, 6,079 hold cells; mean arrival 268.0 and
       165.5 ps at SS (run 039)
     - unchanged; mean arrival 275.7 and 170.2 ps at SS (run 039)
     - unchanged; mean arrival 275.7 and 170.2 ps at SS (run 039)
     - clk_core 8 levels, clk_tx 4, mean arrival 302.6 and 174.0 ps at SS;
       skew 36.3 ps; 6,198 hold cells, hold margin 8 ps before the ECO stage
     - clk_core 9 levels, clk_tx 4, 3,991 hold cells; mean arrival 288.5 and
       167.8 ps at SS, skew 36.0 ps (run 047)
     - clk_core leaves of 40 sinks in 9 levels, clk_tx 4 levels; mean
       arrival 274.4 ps at SS; skew 29.1 ps; 2,778 hold cells
   * - Frozen against the signed-off layout
     - nothing but the ECO's cells
     - (start)
     - 27 SLVT flip-flops swapped, no cell added, resized, removed or
       moved
     - against the ECO's layout: no cell added, removed, resized or moved;
       36 nets routed again (run 039)
     - against the metal change: ports, pins, pin order and outline kept
     - against the metal change: ports, pins, pin order and outline kept
       (run 047)
     - against its RTL freeze: ports, pins, pin order and outline kept
   * - Mask layers against the ECO's layout
     - routing layers only
     - (start)
     - (start)
     - M1 (pin access) to M7 and V1 to V6 differ; no base layer, no V7 to M9
       (run 039, against run 034)
     - (new layout)
     - (new layout)
     - (new layout)
   * - Router violations, DRC, LVS
     - clean
     - 0, 0 beyond stock, clean (run 039)
     - 0, 0 beyond stock, clean (run 039)
     - 0, 0 beyond stock, clean (run 039)
     - 0, 0 beyond stock, clean
     - 0, 0 beyond stock, clean (run 047)
     - 0, 0 beyond stock, clean
   * - Utilization at freeze
     - 52%
     - 52.2% of the die, 53.0% of the core (run 039)
     - (frozen)
     - (frozen)
     - 52.3% of the die, 53.2% of the core (run 066)
     - 52.2% of the die, 53.0% of the core (run 047)
     - 52.0% of the die, 52.9% of the core (run 058)
   * - Outline
     - width 1.3 x height
     - die 201.10 x 155.52 um, core inset 2.16 um at the south and 0.27 um at
       the north
     - unchanged
     - unchanged
     - as release 1.4
     - as release 1.4
     - die 180.954 x 138.24 um (25,015.1 um2, goal 24,990 to 25,040), core from
       y = 2.16 um
   * - Shapes outside the die
     - none
     - none in the DEF, GDS or abstract (run 039)
     - none (run 039)
     - none (run 039)
     - none in the DEF, GDS or abstract (run 066)
     - none in the DEF, GDS or abstract (run 047)
     - none in the DEF, GDS or abstract (run 058)
   * - Port buffer to pin
     - within 10 um, or listed
     - worst 4.3 um; 196 listed south pins below macros, up to 21.8 um
       (run 039)
     - unchanged (run 039)
     - unchanged (run 039)
     - none beyond 10 um but the 196 listed south pins, up to 21.8 um; port
       nets held after placement (run 066)
     - none beyond 10 um but the 196 listed south pins; port nets held after
       placement (run 047)
     - none beyond 10 um but the 218 listed txp_out pins below the header
       macros, buffered from the stage 2 fence, up to 89.0 um (run 058)
   * - Scan chains
     - 16, balanced
     - 16 of 584 to 585 flops, shift clean, no spare in a chain (run 039)
     - the same (run 039)
     - the same; the POOL_MODE flip-flop is on no chain (run 039)
     - 16 of 584 to 585 flops (run 066); shift clean, POOL_MODE on a chain
       (run 041)
     - 16 of 584 to 585 flops along the clock trees; POOL_MODE on a chain and
       shift clean (run 047)
     - 16 of 551 flops along the clock trees; shift clean (run 058)
   * - Control outputs after reset
     - never unknown
     - known in every cycle (run 039)
     - known in every cycle (run 039)
     - known in every cycle (run 039)
     - known in every cycle (run 041)
     - known in every cycle (run 047)
     - known in every cycle (run 058)
   * - Pin edges, bit order, macro orientation
     - as planned
     - every pin on its edge and where release 1.0 put it, 14 macros R0 or MY
       (run 039)
     - pins, pin order and macros unchanged
     - unchanged (run 039)
     - as release 1.4
     - as release 1.4 (run 047)
     - every pin as its table gives it, pass-through at 16.576 + 0.256 k um on
       both edges, 12 macros R0 or MY (run 058)
   * - Hand-off views read back
     - within 10 ps of flat
     - pins equal, models within 8.9 ps, func and shift SDC exact at SS and FF
       (run 039)
     - pins equal, models within 9.5 ps, func and shift SDC exact at SS and FF
       (run 039)
     - pins equal, models within 9.5 ps, func and shift SDC exact at SS and FF
       (run 039)
     - pins equal, models within 9.8 ps, func and shift SDC exact at SS and FF
       (run 041)
     - pins equal, models within 6.1 ps, func and shift SDC exact at SS and FF
       (run 047)
     - pins equal, models within 8.0 ps, func and shift SDC exact at SS and FF;
       pin table equal (run 058)
   * - Layout rebuilt
     - byte for byte
     - DEF and GDS equal to run 067 (run 068)
     - DEF and GDS equal to run 067 (run 068)
     - DEF and GDS equal to run 067 (run 068)
     - DEF and GDS equal to run 067 (run 068)
     - DEF and GDS equal to run 067 (run 068)
     - DEF and GDS equal to run 067 (run 068)
   * - Standard-cell power at TT, workload window
     - at most 40.8 mW (recovery)
     - 42.16 mW
     - 43.37 mW
     - 43.37 mW
     - 46.83 mW at 1,200 MHz
     - 41.42 mW, open
     - 40.54 mW (no goal)
   * - Standard-cell area, spares included
     - at most 7,600 um2 (recovery)
     - 7,778.9 um2
     - 7,778.9 um2
     - 7,778.9 um2
     - 7,919.2 um2
     - 7,574.6 um2
     - 6,829.0 um2

2.3 Sources of the figures
--------------------------

The figures without a run number come from run 067 on the layouts whose DEF
and GDS stand in ``runs/layout_hashes.txt``: the whole sign-off command with
``--record`` on each layout, the project's own checks on the same layouts,
and the flow's reports of the tree levels and the ECO's changes. The hold
cells are counted in each layout's netlist, and the instances of the
function are the placed instances less the spare list. The derivative's
plan is 43,000 instances, and it has no power or area goal. Where a figure
needs a check that did not run again on these layouts, the table keeps the
figure of the earlier layout with its run, from run 039 in the first three
columns, run 041 for the grade, run 047 for the recovery and run 058 for
the derivative. The metal change's equivalence check leaves ICRC registers
undecided (113 in run 067 and 5 in run 068), which stands open in ``signoff/pending`` as a
fault of the command.

Run 068 is the targets and steps of ``make signoff`` with
``SIGNOFF_ARGS=--release`` from a clean checkout of a1a4766, with an empty
build folder and home folder (section 10.4). It rebuilt the twelve layout
files equal to ``runs/layout_hashes.txt``, and its record checks found the
figures of run 067 within 2%.

Power and IR drop include the specification's macro power on the SRAMs'
typical-only views, so they are estimates. The sign-off macro power of
26.1 mW is the locked 24.6 mW plus 1.5 mW of switching power on the nets
that the FIFO macros' read data drives, which the power report books to the
driving macro (run 013). The changed layout's 26.3 mW is made up the same
way on the updated kit, and the grade's 28.9 mW in run 065 is the locked
26.9 mW plus 2.0 mW of the same kind.

3. Release 1.3: Spare Cells and Kit-Update ECO
==============================================

3.1 Layout
----------

Release 1.3 is commit 04b0ea6, released by run 035. The current-kit layout
of run 033 and the kit-update ECO of run 034 carry release 1.3, with no
POOL_MODE, and still build byte for byte from the frozen RTL (commit
001d660). The routed current-kit layout of release 1.10 (run 067) is shown
below.

.. figure:: images/alnair_rob_layout.png
   :width: 100%

   Routed layout of run 067, cells coloured by unit.

The picture is drawn by ``flow/picture.tcl`` with the standard cells
coloured by unit (legend below the die). The eight FIFO macros of the
payload band stand in the north half, and the six 256x128 macros of the
header band along the south edge, in three facing pairs (low bitmap halves,
context, high bitmap halves). The grey bands along the north edge and across
the middle are the two pass-through fences, and the hatched strips are the
channels between facing macros. The port buffers stand in grey along the
edges beside their pins, and the 227 clusters of spare cells in purple on
their lattice. Wiring, supply, fill and tap cells are left out. The
specification, section 16, shows the same layout with its signal wiring,
and `clk_core_tree.svg <images/clk_core_tree.svg>`_ draws the clk_core tree
by level.

3.2 Changes against release 1.2
-------------------------------

Runs 029 to 034 explain what moved in release 1.3 against release 1.2. The
logic moved around the spares, which cost 21.8 ps of setup on the current
kit and 18.7 ps after the ECO, and the function gained 1,117 hold and repair
cells, which leaves its instance count 53 below the target's 10%. The spare
reach was derived from the ECO's margin of release 1.2 (+31.2 ps). At
release 1.3's +12.5 ps, two hops of wire reach only 4.6 um on the worst path
(runs 031 and 034).

4. Release 1.4: Metal-Only Change
=================================

4.1 Change
----------

Release 1.4 is commit 119ad32. It adds limit register 3, POOL_MODE, whose
bit 0 HARD_SHARE applies the pool's share rule at every occupancy
(specification, sections 7 and 8.2). The change is made in metal only,
through 16 of the 2,724 spare cells, on the updated-kit layout of run 034
(specification, section 18.3). That changed layout (run 037) carries
release 1.4 and is the one that goes forward, until the recovery of release
1.6 takes its place. The layouts of runs 033 and 034 stay at release 1.3.

The changed RTL is the frozen RTL with ``eco/hard_share.patch``, and its
bench the frozen bench with ``eco/hard_share_tb.patch``. Make applies both
to copies under ``build/metal_eco``.

4.2 Layout of the change
------------------------

The part of the changed layout of release 1.10 (run 067) that the change
touches is shown below.

.. figure:: images/alnair_rob_metal_change.png
   :width: 100%

   The metal-only change of run 067, used spares and their new wires marked.

The picture is drawn by ``flow/picture.tcl`` (style ``change``). The 16
used spares are red, their new wires yellow, the free spares purple, the
macros blue and the other cells grey. The used spares stand in the channel
between the header band's third pair of macros and beside it, and the
longest new nets run north to the payload band, where the decode signals
are re-driven.

4.3 Spares, reach and scan
--------------------------

The change needed ten gates, one flip-flop and five re-drive buffers, of
the spare plan's 40 gates and 4 flip-flops. It moved no sign-off figure by
more than 1 ps, and every path through it keeps over 60 ps of setup at SS
and 50 ps of hold at FF in the layout flow's timing (integration notes,
section 11.7). Its nets run up to 71.6 um, against the spare reach of 11.29
um. That reach bounds the distance from any logic cell to its nearest spare,
and a change whose signals come from three units needs re-drive buffers at
its sources. This is the first measured figure for the reach that release
1.2's margin gave. Made again in release 1.9 on the new kit-update ECO
layout, the change needs ten gates, one flip-flop and five re-drive
buffers, and its nets run up to 71 um (specification, section 18.3).

The reach to the spares left free after the change is measured on run 037's
layout by the floorplan check. It is 16.52 um at worst, from
``u_egress.coarse_data[308]`` to its nearest free BUFx4, against the plan's
11.29 um, which bounds the layout before a change. The spare flip-flop's QN
net of the change runs 11.7 um, past the 9.2 um that the plan allows a
flip-flop's hop, and its paths keep over 290 ps of setup. In release 1.4's
layout the function's instance count stands 53 below the target's 10% (the
recovery's stands 0.6% under 48,000).

The POOL_MODE flip-flop is a spare without a scan twin, so in release 1.4
the POOL_MODE register is not scannable. Its 38 pins of new logic, 76
stuck-at faults (40 and 80 in release 1.9's change), are not observed by
scan (specification, section 17). In
the 1,200 MHz grade POOL_MODE is an ordinary scan flip-flop
(``u_pool.hard_share``) on a chain, so that logic lies between scan
flip-flops. No ATPG is run here, so the grade's fault coverage is not
measured.

4.4 Release run
---------------

From a clean checkout of the release commit, with an empty build folder and
home folder, ``make signoff SIGNOFF_ARGS=--release`` (run 039) rebuilt all
three layouts and their views, and each of the three configurations ended in
**SIGNOFF PASS** with the release bars. Every own check passed, and the DEF
and GDS of all three layouts equal the hashes in ``runs/layout_hashes.txt``
(runs 033, 034 and 037). A first release run of the change (run 038) passed
every configuration but failed one own check, the hash list's bad case,
whose expectation was written for four layout files. It was fixed before
run 039. CI on a clean clone of 119ad32 with an empty home folder passed 24
of 24 steps.

5. Release 1.5: 1,200 MHz Grade
===============================

5.1 Layout
----------

Release 1.5 is commit 586e6c3. It adds the 1,200 MHz grade, the release 1.4
function with clk_core at 0.833 ns, laid out anew on the updated kit in the
outline and with the pins of release 1.4 (specification, section 20). Its
RTL is the frozen RTL with the release 1.4 change, kept as source in
``rtl1200/``, and ``make grade-eco-gds`` builds its layout in
``build/g1200/``, from synthesis on the derived kit to an ECO stage on the
routed database (``build/g1200/eco/``). The grade keeps release 1.3's
floorplan, thins the spare lattice over the ICRC cone, and lets hold repair
alone take the HB delay cells. Its layout (run 041) ends in **SIGNOFF PASS**
with setup +32.6 ps and hold +9.0 ps, with no RTL change for timing, and
51,377 instances of the function. The 1,100 MHz layouts of releases 1.3 and
1.4 stay as they are and still build byte for byte.

In the grade, the routed spread of the clk_core register arrivals at SS in
the flow's own report is 40.1 ps, 9.3 ps over run 034's, while sign-off's
skew figure is 2.4 ps under it (specification, section 20.6).

5.2 Picture
-----------

The grade's layout of release 1.10 (run 067) is shown below.

.. figure:: images/alnair_rob_1200.png
   :width: 100%

   The 1,200 MHz grade's signed-off layout of run 067, cells coloured by
   unit.

The picture is drawn by ``flow/picture.tcl`` in the style of the picture of
section 3.1. The clusters of spare cells (purple) stand a quarter as dense
over the ICRC cone of the ingress unit (cyan, west of the payload band). The
grade's worst setup paths run inside that cone, from ``u_ingress.beat_keep``
into ``u_ingress.u_icrc.stage1_partial`` (+32.6 to +42.1 ps at SS), and
elsewhere from the egress job pointer into the FIFO's free list (+35.3 ps)
and from the bitmap's run length into the classifier's update register
(+36.9 ps). The worst hold endpoints are scan links in the egress unit
(+9.0 ps at FF).

5.3 Release run
---------------

From a clean checkout of commit 586e6c3, with an empty build folder and home
folder, ``make signoff SIGNOFF_ARGS=--release`` (run 042) rebuilt all four
layouts and their views in 85 minutes. Each of the four configurations ended
in **SIGNOFF PASS** with the release bars, every own check passed (54 of 54
steps), and the DEF and GDS of all four layouts equal the hashes in
``runs/layout_hashes.txt``. CI with the grade's steps, on a clean clone of
9e83001 with an empty home folder, passed 32 of 32 steps in 15 minutes.

6. Release 1.6: Power and Area Recovery
=======================================

6.1 Layout
----------

Release 1.6 is commit e8a10ba. It lays the release 1.4 function out again on
the updated kit at 1,100 MHz, in the outline and with the pins of release
1.4, for less power and cell area (specification, section 21), and its
layout goes forward in place of release 1.4's changed layout. ``make
lp-eco-gds`` builds it in ``build/lp/``, from synthesis of the RTL in
``rtl1200/`` and ``rtl/`` to the ECO stage, which repairs setup up to
31.2 ps and then recovers power and area down to it. Against release 1.4's
layout (run 037) the scan chains follow the clock trees, hold repair alone
takes the HB delay cells, the timed placement keeps none of its own repair's
buffers, and the gated clock branches are rooted on BUFx8 cells. The layouts
of releases 1.3, 1.4 and 1.5 stay as they are and still build byte for byte.

6.2 Power and area goals
------------------------

The recovery's layout of run 047 is compared below with release 1.4's layout
of run 037 on the two goals and on the figures behind them.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Figure
     - Goal
     - Release 1.4, run 037
     - Recovery, run 047
   * - Standard-cell area, spares included
     - at most 7,600 um2
     - 8,011.6 um2
     - 7,521.0 um2, met
   * - Standard-cell power at TT, workload window
     - at most 40.8 mW
     - 45.40 mW
     - 42.47 mW, open
   * - Instances of the function
     - about 48,000
     - 52,747
     - 47,733 (0.6% under 48,000)
   * - Power of the repair cells
     - (no goal)
     - 3.88 mW
     - 4.92 mW (4.73 mW in the 1,200 MHz grade)
   * - clk_core insertion at SS
     - (no goal)
     - 275.7 ps
     - 288.5 ps, 760 buffers in 7 to 8 levels

The layout meets the area goal and misses the power goal. That goal stays
open in ``signoff/pending`` after the three attempts listed below, so **the
recovery is not signed off** on it. Every other check of the sign-off
command passes (run 047), as does every own check. Without the release bars
the command ends run 047 in SIGNOFF OPEN with 28 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 8 52 22 18

   * - Run
     - Attempt
     - Standard-cell power
     - Outcome
   * - 044
     - the grade's levers, with the scan chains ordered on the clock tree
     - 43.00 mW
     - first clean layout
   * - 045
     - timed placement without its own repair's buffers, and BUFx8 roots for
       the gated clock branches
     - 42.47 mW
     - kept, rebuilt byte for byte in run 047
   * - 046
     - placement and repair priced on the workload's port trace
     - 42.38 mW, for 72 um2 more
     - not kept

What remains is partly the switching of the data paths, which the pins, the
bench's data and the kit's scan flip-flop set, and partly two causes that
were not tried, the repair cells and the clk_core tree (specification,
section 21.9). Run 060 found that the 2.73 mW of repair cells on the
pass-through came from the placement's setup repair and the far port
drivers, not from the router's crosstalk cures, and release 1.8 takes them
out (section 8).

6.3 Picture
-----------

The recovery's layout of run 047 is shown below.

.. figure:: images/alnair_rob_lp_release_1_6.png
   :width: 100%

   The recovery's layout of run 047, cells coloured by unit.

The picture is drawn by ``flow/picture.tcl`` in the style of the picture of
section 3.1, with release 1.3's uniform lattice of spare clusters (purple).
Its worst setup paths at SS run from the ``wcmd_ready`` port into the egress
command counter (+37.2 ps) and, inside the ICRC cone west of the payload
band, from ``u_ingress.beat_keep`` into ``u_ingress.u_icrc.stage1_partial``
(+42.5 to +44.6 ps). Its worst hold endpoints at FF are the bitmap's write
data into an SRAM macro (+9.9 ps) and the pass-through inputs into their
first stage (+11.1 ps).

6.4 Release run
---------------

From a clean checkout of the release commit made beside the locked limits,
with an empty build folder and home folder, ``make signoff
SIGNOFF_ARGS=--release`` (run 048) rebuilds all five layouts and their
views, and runs the whole sign-off command on each with the release bars and
every own check. In run 048 the lock was compared and passed in all five
configurations. The four of releases 1.3 to 1.5 ended in **SIGNOFF PASS**
with the release bars, and the recovery's ended in SIGNOFF FAIL on its open
power goal alone, since the release bars let no item stand open. Its figures
repeated run 047. Every own check passed (64 of 65 steps, the recovery's
sign-off step the one failed), and the ten layout files equal
``runs/layout_hashes.txt``. CI on a clean clone of e8a10ba with an empty
home folder passed 37 of 37 steps in 22 minutes.

7. Release 1.7: Window-128 Derivative
=====================================

7.1 Design and layout
---------------------

Release 1.7 is commit 6c837e7. It adds the window-128 derivative, the
release 1.4 function with the window and the reorder span at 128 PSNs, which
the requirements allow, and two bitmap macros instead of four (twelve in
all). It is laid out on the updated kit at 1,100 MHz in an outline of its
own, for a NIC that instantiates it twice (specification, section 22,
interface specification, section 7, and integration notes, section 14).

Its RTL is ``rtl128/`` (bitmap, classifier, drain and package) beside the
release 1.4 function's units, frozen at commit db642c2, and its bench is the
release 1.4 bench with ``eco/window128_tb.patch``. ``make w128-eco-gds``
builds its layout in ``build/w128/``, from synthesis to the ECO stage. The
outline of its first synthesis, 180.954 x 138.24 um (25,015.1 um2), is a
locked goal, and its ports, pins, pin order and outline are held by
sign-off's frozen check.

Its layout (run 058) ends in **SIGNOFF PASS** with setup +47.7 ps at SS and
hold +9.7 ps at FF in both modes, 42,303 instances of the function against
the plan of 43,000, 61.21 mW at TT on the workload window (40.46 mW in
standard cells) and a drop of 1.86% on VDD and 2.15% on VSS.

7.2 Closure
-----------

The closure took three causes at their source. The router's crosstalk cures
on the pass-through bus, which had 701 ps of slack, are left out. The 218
``txp_out`` pins below the header macros are driven from the stage 2 fence
above them instead of from the channels. The clock tree's leaves hold 40
sinks. The figures of the signed layout against the trial of run 052 (runs
055 to 058) are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Trial, run 052
     - Signed layout, run 058
   * - Power of the pass-through's repair cells
     - 2.37 mW
     - 0.18 mW
   * - Standard-cell power at TT, workload window
     - 42.10 mW
     - 40.46 mW
   * - gcell edges over adjusted capacity after global routing
     - 15
     - 4
   * - gcell edges over adjusted capacity after repair
     - 5
     - 2

Each edge still over its adjusted capacity is over by one or two tracks,
with free tracks left. After three attempts, 2 gcell edges stay over their
adjusted capacity before detailed routing, so the aim of zero is not met
(specification, section 22.18).

7.3 Picture
-----------

The derivative's layout of release 1.10 (run 067) is shown below.

.. figure:: images/alnair_rob_w128.png
   :width: 100%

   The derivative's signed layout of run 067, cells coloured by unit.

The picture is drawn by ``flow/picture.tcl`` in the style of the picture of
section 3.1. The four header macros stand along the south edge in two facing
pairs, bitmap and context, with the bitmap's word logic (yellow) and the
classifier (magenta) in the context channel. The egress (green) fills the
header band's east end under the FIFO row, which stands closed up near the
east edge. Its worst setup paths at SS run inside the ICRC cone of the
ingress, from ``u_ingress.beat_keep[56]`` into
``u_ingress.u_icrc.stage1_partial[22]`` (+47.7 ps), and from the bitmap's
rotated word into the pool's occupancy (+55.3 ps). Its worst hold endpoints
at FF are the pass-through inputs into their first stage
(``txp_in_data[51]``, +9.7 ps).

7.4 Release run
---------------

From a clean checkout of the release commit made beside the locked limits,
with an empty build folder and home folder, ``make signoff
SIGNOFF_ARGS=--release`` (run 059) rebuilds all six layouts and their views,
and runs the whole sign-off command on each with the release bars and every
own check. Run 059 took 148 minutes. The lock was compared and passed in all
six configurations. The four of releases 1.3 to 1.5 and the derivative's
ended in **SIGNOFF PASS** with the release bars (the derivative's with 30
passed, its figures those of run 058), and the recovery's ended in SIGNOFF
FAIL on its open power goal alone, its figures repeating run 047. Every own
check passed (80 of 81 steps, the recovery's sign-off step the one failed),
and the twelve layout files equal ``runs/layout_hashes.txt``. CI on a clean
clone of 6c837e7 with an empty home folder passed 55 of 55 steps in 21
minutes, run beside the release run.

8. Release 1.8: Recovery Laid Out Again
=======================================

8.1 Layout
----------

Release 1.8 lays the recovery out again from the same RTL, limits, bench,
outline and pins, as a fourth attempt at its power goal (specification,
sections 21.10 and 21.11), and its layout of run 062 takes the place of
run 047's. ``make lp-eco-gds`` builds it in ``build/lp/`` with
``flow/grade_lp_respin.tcl`` over release 1.6's settings, and release 1.6's
layout still builds from its release commit e8a10ba. The layouts of
releases 1.3 to 1.5 and the derivative stay as they are and still build
byte for byte.

Run 060 read run 047's repair cells by the path each one serves and
measured four levers alone. Two were kept. The buffers of the 314 txp_out
pins below the header macros stand in the stage 2 fence above their pins,
which takes out the 181 buffers that drove them from the fence (0.90 mW).
The placement's setup repair leaves the pass-through's stage 1 nets alone,
which takes out 1,152 inverters on paths with about 700 ps of slack
(1.81 mW). The crosstalk cures left out and leaves of 40 sinks gained
nothing, and were not kept. Run 061 put the two levers together, and the
ECO stage now also repairs the scan_en tree's slew with the case analysis
lifted, which sign-off had failed on 16 pins.

8.2 Power and area goals
------------------------

The layout of run 062 is compared below with run 047 on the two goals and
the figures behind them.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Goal
     - Release 1.6, run 047
     - Release 1.8, run 062
   * - Standard-cell area, spares included
     - at most 7,600 um2
     - 7,521.0 um2, met
     - 7,514.4 um2, met
   * - Standard-cell power at TT, workload window
     - at most 40.8 mW
     - 42.47 mW, open
     - 40.94 mW, open
   * - Instances of the function
     - about 48,000
     - 47,733
     - 46,875 (2.3% under 48,000)
   * - Power of the repair cells
     - (no goal)
     - 4.92 mW
     - 2.19 mW
   * - Setup at SS, func
     - at least +31.2 ps (spare reach)
     - +37.2 ps
     - +55.4 ps
   * - Hold at FF
     - at least 0
     - +9.9 ps
     - +10.4 ps
   * - Static drop, VDD / VSS
     - at most 3%
     - 2.35% / 2.11%
     - 2.07% / 2.11%

The power goal is missed by 0.14 mW after four attempts and stays open in
``signoff/pending``, so **the recovery is not signed off**. The whole
sign-off command with ``--record`` (run 062) passed every other check once
the crossing entry of chain 0 named the new layout's last flop, and every
own check passed. What limits the figure now is the data's own switching
over the die, which moved to the drivers when the repair cells left
(specification, section 21.11).

8.3 Picture
-----------

The recovery's layout of release 1.10 (run 067) is shown below.

.. figure:: images/alnair_rob_lp.png
   :width: 100%

   The recovery's layout of run 067, cells coloured by unit.

The picture is drawn by ``flow/picture.tcl`` in the style of the picture of
section 3.1. The far txp_out port buffers stand in the stage 2 fence, the
grey band across the middle, above the header macros.

8.4 Release run
---------------

From a clean checkout of the release commit made beside the locked limits,
with an empty build folder and home folder, ``make signoff
SIGNOFF_ARGS=--release`` (run 063, 159 minutes) rebuilt all six layouts and
their views, and ran the whole sign-off command on each with the release
bars and every own check. The lock was compared and passed in all six
configurations. Releases 1.3 to 1.5 and the derivative ended in **SIGNOFF
PASS**, and the recovery in SIGNOFF FAIL on its open power goal alone, with
every other check passing and the figures of run 062. Every own check
passed (80 of 81 steps), and the twelve layout files equal
``runs/layout_hashes.txt``. CI on a clean clone of 8412ce2 with an empty
home folder passed 55 of 55 steps in 23 minutes. Release 1.6's layout was
not rebuilt from its release commit in this run.

9. Release 1.9: FIFO Read Mended
================================

9.1 Change
----------

The macros keep a read word for one cycle only, and the kit's models make
the read output unknown after every edge without an access. While the
output and skid registers of the egress are full, the payload FIFO now
reads the same entry again on every held cycle and frees it only when the
coarse register takes it (specification, sections 10.5, 12.2 and 13.3).
Rates and latencies are those of release 1.8. The simulation models of both
macros in ``models/`` drive unknown as the kit's do, so the bench, the
four-state run and the gate-level runs see a word taken too late. On the
RTL of release 1.8 with these models, six of the twelve bench runs fail
(run 064).

9.2 Layouts
-----------

Every layout was laid out once with the change, with its unchanged limits,
bench, outline and pins, and signed off again with its own checks and
views (run 065). The settings changed in seven places, each for a
sign-off, own-check or CI miss of the new layouts:

- the route stage and the ECO stage of every layout repair the slew of the
  scan_en tree with the case analysis lifted (0.338 ns against 0.32 in the
  current-kit layout without it);
- hold repair of the current-kit layout takes the HB delay cells, as the
  other layouts' already did, which keeps its function at 52,518 instances
  (+9.4%) instead of 53,258 (+11.0% of 48,000);
- the current-kit clock trees are built to a slew of 45 ps, since a gated
  branch spread over 69 um read 60.9 ps at TT on the updated kit with the
  target of 50 ps, against the limit of 60 ps;
- hold repair of every layout but the grade keeps off the nets between the
  ports and their buffers, where an HB cell had taken wcmd_ready's port
  buffer's place;
- the recovery's and the derivative's placement moves a cell beyond the
  spare reach towards its spare (one cell in the recovery, 11.50 um against
  11.29 um);
- the grade's ECO stage repairs hold below 5 ps (a miss of 1.2 ps at FF);
- the crossing entries of the recovery's and the derivative's chain ends
  name their new last flops, and the kit-update ECO's frozen check lists
  the one buffer that its setup repair sized and the legalizer moved.

The metal-only change of release 1.4 was made again on the new kit-update
ECO layout. Its points were found again on the new netlist, and it takes
fifteen gates and the spare flip-flop (specification, section 18.3). The
gate list against run 034's netlist stays as ``flow/hard_share_run034.eco``,
which no build reads. The layouts of releases 1.3 to 1.8 build from their
release commits, the last of them 22f6ff4.

9.3 Pictures
------------

The pictures of sections 3.1, 4.2, 5.2, 7.3 and 8.3 are drawn again from
the layouts of run 065 in the same styles, and their captions name that
run. Release 1.6's picture of run 047 in section 6.3 is kept as it was.

9.4 Release run
---------------

From a clean checkout of 178c779 made beside the locked limits, with an
empty build folder and home folder, run 066 ran the targets and steps of
``make signoff`` with ``SIGNOFF_ARGS=--release`` in 97 minutes, the layouts
by ``make -j3`` and the steps in two groups side by side. The current-kit
layout, the ECO, the grade and the derivative ended in **SIGNOFF PASS**.
The metal-only change ended in SIGNOFF FAIL on its equivalence check alone,
which leaves two ICRC registers undecided, and the recovery on its open
power goal alone (41.73 mW). 79 of 81 steps passed, every own check among
them, and the twelve layout files equal ``runs/layout_hashes.txt``. CI on a
clean clone of 178c779 passed 55 of 55 steps.

10. Release 1.10: Held FIFO Entry Mended
========================================

10.1 Change
-----------

While the egress is held with a FIFO word read, a dropped packet (or one
with L = 0) queued behind the held beat is still skipped. Its beats lie
after the held entry in the ring, and release 1.9 freed them at once, so a
write could reach the held entry before the repeated read was taken. The
FIFO now counts the beats skipped while a read entry is outstanding and
frees them together with it (specification, section 10.5). Rates,
latencies and the budget of section 13.3 of the specification are those of
release 1.9. The locked bench's held-beat case of test=backpressure fails
with both seeds on release 1.9's RTL in the benches of releases 1.3 and 1.4
and of the derivative, and passes with the change (run 067).

10.2 Layouts
------------

Every layout was laid out with the change, with its unchanged limits,
bench, outline and pins, and signed off again with its own checks and
views (run 067). The grade and the recovery were laid out a second time,
since their first layouts on release 1.9's settings missed an own check.
The settings and views changed in five places, each for a sign-off or
own-check miss of the new layouts:

- the metal change's points, which the new netlist renamed, were found
  again by ``scripts/find_points.py`` (``make metal-points``) from their
  function of the registers, and the planner's bad case names the new
  driver;
- the crossing entries name the new chain ends of every layout, and the
  kit-update ECO's frozen check lists no exception, since the ECO moves no
  cell now;
- hold repair of the grade keeps 8 ps of margin before its ECO stage, which
  holds its function at 52,483 instances (+9.3%) where 10 ps gave 52,960
  (+10.3%);
- the recovery's gated branches take BUFx12 roots, which keep the clk_core
  tree's mean latency at SS at 297.9 ps against the limit of 300 ps (301.1
  ps with BUFx8);
- the hand-off SDC's port-delay reference registers are picked by a
  session of each mode's whole SDC, and the views and their read-back time
  gate inputs one by one, as the sign-off timer does.

The gate list of release 1.9's metal change stays as
``flow/hard_share_run066.eco``, which no build reads, and runs as
``flow/hard_share.eco`` at commit 8962e6c.

10.3 Pictures
-------------

The pictures of sections 3.1, 4.2, 5.2, 7.3 and 8.3 are drawn again from
the layouts of run 067 in the same styles, and their captions name that
run. Release 1.6's picture of run 047 in section 6.3 is kept as it was.

10.4 Release run
----------------

From a clean checkout of a1a4766 made beside the locked limits, with an
empty build folder and home folder, run 068 ran the targets and steps of
``make signoff`` with ``SIGNOFF_ARGS=--release`` in 80 minutes, the layouts
by ``make -j3`` and the steps in two groups side by side. The current-kit
layout, the ECO, the grade and the derivative ended in **SIGNOFF PASS**.
The metal-only change ended in SIGNOFF FAIL on its equivalence check alone,
which left five ICRC registers undecided, and the recovery on its open
power goal alone (41.42 mW). 79 of 81 steps passed, every own check among
them, the twelve layout files equal ``runs/layout_hashes.txt``, and every
figure equals run 067's. CI on a clean clone of d92e233 passed 55
of 55 steps.

11. Equivalence
===============

The command's comparison of the routed netlist with the RTL (its ``rtl``
check) leaves 128 of its 31,650 compare points on 20,000 random cycles
rather than a proof. Its note names them as the ICRC's first-stage partial
registers (``u_ingress.u_icrc.stage1_partial``), listed in
``build/signoff/rtl/points.txt``.

The project's own equivalence runs prove the whole netlist from reset in
functional mode (scan_en held low). They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Target
     - Netlist
     - Result
   * - ``equivalence-final``
     - routed netlist of the current kit
     - equivalent (run 039)
   * - ``equivalence-eco``
     - the ECO's netlist
     - equivalent (run 039)
   * - ``equivalence-metal``
     - the changed netlist, against the changed RTL
     - equivalent (run 039)
   * - ``grade-equivalence-final``
     - the grade's netlist after its ECO stage
     - equivalent (run 041)

The bad case of ``grade-equivalence-final`` swaps the D nets of two
pass-through flip-flops in the grade's routed netlist, which must differ
from the RTL at those bits. Two swapped ICRC keep flip-flops gave no answer
in 903 s (run 041).

The bad case of ``equivalence-metal`` compares the changed netlist one to
one with run 034's netlist, which ``equivalence-eco`` proves equal to the
frozen RTL, and must find the nine points of the change and no other. The
comparison with the frozen RTL itself gave no answer from reset, and no
verdict pair by pair (run 037).

The spare flip-flops, which no RTL register matches, have their D tied and
no load, and every comparison passes with them in the netlist. In the
changed netlist the used one is named as the RTL's POOL_MODE register.

12. Hand-off Views
==================

12.1 Targets
------------

Each layout's views are written by a target of its own, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Target
     - Layout
     - Folder
   * - ``make handoff``
     - current kit, from the signed-off layout
     - ``build/handoff/``
   * - ``make handoff-eco``
     - updated kit, from the ECO's layout and the derived kit
     - ``build/handoff-eco/``
   * - ``make handoff-metal``
     - release 1.4's changed layout, for the updated kit
     - ``build/handoff-metal/``
   * - ``make grade-handoff``
     - 1,200 MHz grade, from the layout of its ECO stage, for the updated kit
     - ``build/handoff-1200/``
   * - ``make lp-handoff``
     - recovery, from the layout of its ECO stage
     - ``build/handoff-lp/``
   * - ``make w128-handoff``
     - window-128 derivative, from the layout of its ECO stage, with its pin
       table beside them
     - ``build/handoff-w128/``

The integration notes give what the chip team needs beside the views.
Section 11 covers release 1.4 (the register map, the masks that change and
the spares used and left), section 12 the grade (its clocks, budgets, power
and drop, and what differs from the 1,100 MHz layout), section 13 the
recovery (its power and drop, and what differs from release 1.4's layout),
and section 14 the derivative (what an integrator of release 1.4 changes,
its views, its timing at the ports, its power and the feed points of its
drop). The ECO, derivation and change scripts (``flow/eco.tcl``,
``scripts/derive_kit.py``, ``flow/metal_eco.tcl``, ``scripts/eco_plan.py``)
ship in the repository.

12.2 Files
----------

The six folders hold the same files, listed below. The changed layout's
spare list adds a ``use`` column.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - File
   * - GDS
     - ``alnair_rob.gds`` (the SRAMs as empty cells, no time stamps)
   * - Netlist
     - ``alnair_rob.v`` (without tap and fill cells)
   * - Abstract
     - ``alnair_rob.lef``
   * - Timing models at SS and FF
     - ``alnair_rob_slow.lib``, ``alnair_rob_fast.lib``
   * - Parasitics
     - ``alnair_rob.spef``
   * - Constraints, func, at SS and FF
     - ``alnair_rob_func_slow.sdc``, ``alnair_rob_func_fast.sdc``
   * - Constraints, shift, at SS and FF
     - ``alnair_rob_shift_slow.sdc``, ``alnair_rob_shift_fast.sdc``
   * - Spare cells
     - ``alnair_rob_spares.txt`` (instance, master, x, y, region; in the
       changed layout's list also use: ``free`` or the function given)
   * - Pin table, derivative only
     - ``alnair_rob_pins.txt`` (port, layer, status and rectangle of every
       signal pin, each pass-through bit's x among them, written from the
       signed DEF and held equal to ``flow/pins_w128.txt``)

12.3 Constraints and read-back
------------------------------

Each SDC counts its port delays from the register nearest the mean clock
arrival at its own corner, so each is for its corner only. ``make readback``
reads the abstract, both timing models and the func SDC of each corner back
at a small top level, and each SDC with the netlist and the SPEF in flat
timing at its corner, against the project's own constraints. The netlist
leaves out the tap and fill cells, as a timing netlist does, and the
read-back fails on any cell without a timing view. The GDS is written again
without time stamps, so a rebuild of the same layout gives the same file,
and the floorplan check holds it and the abstract inside the die. The
abstract's SIZE box equals the die.

13. Make Targets
================

Every make target of the project is listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Does
   * - ``make ci``
     - the checks that CI runs
   * - ``make model``
     - the two protocol models (installs rumur when missing)
   * - ``make synth floorplan place cts route final gds``
     - the flow stages, each redone only when its inputs change
   * - ``make check-floorplan``
     - the placed layout against the floorplan targets
   * - ``make check-spares-bad``
     - the floorplan check on a placed layout with a spare cluster lost, an
       input untied and a spare resized, which must fail
   * - ``make check-floorplan-final``
     - the routed layout against them, with every shape inside the die and
       every port buffer beside its pin
   * - ``make equivalence``
     - the placed netlist against the RTL
   * - ``make kit``
     - the updated kit derived from the installed one, in ``build/kit/``
   * - ``make eco``
     - the kit-update ECO on the signed-off database, in ``build/eco/``
   * - ``make handoff``
     - the current kit's views in ``build/handoff/``
   * - ``make handoff-eco``
     - the updated kit's views in ``build/handoff-eco/``
   * - ``make readback``
     - the views read back at a small top level and in flat timing
   * - ``make tree-picture``
     - the clock trees by level, drawn over the die
       (``doc/images/clk_core_tree.svg``, ``clk_tx_tree.svg``)
   * - ``make metal-rtl``
     - the changed RTL and bench of release 1.4, the frozen files with
       ``eco/hard_share.patch`` and ``eco/hard_share_tb.patch``, in
       ``build/metal_eco/``
   * - ``make metal-synth``
     - synthesis of the changed RTL with the frozen design's script and
       settings
   * - ``make metal-plan``
     - the plan of the change: gates, spares, nets and planned timing
       (``build/metal_eco/6_metal.plan.txt``)
   * - ``make metal-points POINTS_FROM=folder``
     - the change's points and moved pins found again on a new kit-update
       ECO layout from the netlist and DEF in the folder that the change was
       written for (``build/metal_eco/hard_share.found.eco``)
   * - ``make metal-eco metal-gds``
     - the metal-only change on the kit-update ECO's routed database, its
       record, DEF, GDS and netlist
   * - ``make handoff-metal``
     - the changed layout's views in ``build/handoff-metal/``
   * - ``make equivalence-metal equivalence-metal-bad``
     - the changed netlist against the changed RTL, and its bad case, which
       must differ from run 034's netlist at the change's points alone
   * - ``make check-masks``
     - the changed GDS against run 034's, layer by layer; only routing layers
       may differ
   * - ``make gatesim-metal``
     - the release 1.4 runs on the changed routed netlist, four-state
   * - ``make signoff-metal-suite13``
     - the sign-off command's design, bench, coverage and mutant checks on the
       changed RTL with the release 1.3 suite alone, whose figures release 1.4
       must repeat
   * - ``make grade-TARGET``
     - TARGET with the 1,200 MHz grade's settings (``flow/grade_1200.mk``,
       ``flow/grade_1200.tcl``), in ``build/g1200/``: ``grade-gds`` for its
       routed layout and ``grade-eco-gds`` for the layout of its ECO stage,
       ``grade-handoff`` for its views in ``build/handoff-1200/``, and
       ``grade-check-design-final`` and the like for its checks
   * - ``make lp-TARGET``
     - TARGET with the recovery's settings (``flow/grade_lp.mk``,
       ``flow/grade_lp_respin.tcl`` over ``flow/grade_lp.tcl``), in
       ``build/lp/``: ``lp-eco-gds`` for its signed layout, ``lp-handoff`` for
       its views in ``build/handoff-lp/``, ``lp-far-ports`` to generate its far
       ports list again, and ``lp-check-design-final`` and the like for its
       checks
   * - ``make w128-TARGET``
     - TARGET with the window-128 derivative's settings
       (``flow/grade_w128.mk``, ``flow/grade_w128.tcl``), in ``build/w128/``:
       ``w128-eco-gds`` for its signed layout, ``w128-handoff`` for its views
       in ``build/handoff-w128/``, ``w128-power-book`` for its power by cause,
       ``w128-pin-plan`` and ``w128-far-ports`` to generate its pin table and
       far ports list again, ``w128-check-design-final``, ``w128-pin-table``
       and the like for its checks
   * - ``make w128-bench-rest w128-bench-rest-bad``
     - the derivative's bench run that sign-off's list leaves out, on its RTL,
       and on the release 1.4 function's RTL, where it must fail
   * - ``make regions-w128``
     - densities and the worst drop of each rail by region of the derivative's
       signed layout
   * - ``make w128-tb signoff-w128-ci``
     - the derivative's bench (``build/w128/tb``) and the sign-off command's
       lock, design, bench, coverage and mutant checks on it
   * - ``make check-w128-rtl check-w128-rtl-bad``
     - the derivative's units outside ``rtl128/`` against the release 1.4
       function's, and a changed unit that must fail
   * - ``make lp-power-book``
     - the recovery's sign-off power booked by cause and unit, and its clock
       gating and data activity (``build/lp/power/``)
   * - ``make lp-repair-book``
     - the recovery's repair and hold cells with their paths
       (``flow/repair_cells.tcl``), booked by path on sign-off's power
       (``build/lp/power/repair_book.txt``)
   * - ``make lp-regions``
     - densities and the worst drop of each rail by region of the recovery's
       signed layout
   * - ``make check-grade-rtl check-grade-rtl-bad``
     - the grade's units in ``rtl1200/`` against the frozen units with
       ``eco/hard_share.patch``, and a changed copy that must fail
   * - ``make check-tree check-tree-bad``
     - the routed clock trees against the limits of the layout settings, and a
       bad report that must fail
   * - ``make layout-hashes``
     - the SHA-256 list of the six layouts' DEF and GDS
       (``runs/layout_hashes.txt``), which ``make signoff`` checks
   * - ``make signoff``
     - the six configurations from the layout to GDS, their views, the whole
       sign-off command on each, and every own check;
       ``SIGNOFF_ARGS=--release`` adds the release bars

14. Repository Contents
=======================

The folders of the repository are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Folder
     - Holds
   * - ``doc/``
     - the specification, the interface specification, the integration notes
       and the review table, and this release history
   * - ``rtl/``
     - the RTL, one module per file
   * - ``rtl1200/``
     - the units of the release 1.4 function that differ from the frozen RTL
       (the release 1.4 change), one module per file, for the 1,200 MHz grade
       and the recovery
   * - ``models/``
     - simulation models of the macros and the clock-gate cell
   * - ``rtl128/``
     - the window-128 derivative's units that differ from the release 1.4
       function, one module per file
   * - ``tb/``
     - the self-checking testbench and its reference model
   * - ``eco/``
     - the release 1.4 change as patches on the frozen RTL and bench, with its
       reason, and the derivative's bench patch
   * - ``model/``
     - the protocol models
   * - ``constraints/``
     - the SDC of the func and shift modes, and the 1,200 MHz grade's func SDC
       (``func_1200.sdc``)
   * - ``flow/``
     - the layout scripts and settings, with the 1,200 MHz grade's in
       ``grade_1200.mk`` and ``grade_1200.tcl``, the recovery's in
       ``grade_lp.mk``, ``grade_lp.tcl`` (release 1.6), ``grade_lp_respin.tcl``
       (release 1.8) and ``far_ports_lp.txt``, the read of repair cells in
       ``repair_cells.tcl``, and the window-128 derivative's in
       ``grade_w128.mk``, ``grade_w128.tcl``, ``window128.mk``,
       ``floorplan_w128.tcl``, ``pins_w128.txt`` and ``far_ports_w128.txt``,
       and the metal change's gate lists of earlier layouts
       (``hard_share_run034.eco``, ``hard_share_run066.eco``), which no build
       reads
   * - ``scripts/``
     - the project's own checks and flow utilities
   * - ``tools/``
     - the tool bindings and their versions
   * - ``signoff/``
     - the six sign-off configurations, the locked limits, the derivative's
       frozen outline and pins, and the list of open items (``pending``)
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``tests/cases/``
     - inputs that the project's own checks must reject
