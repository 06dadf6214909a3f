.. ---------------------------------------------------------------------------
.. 025_clock_tree_edges.rst
.. Clock tree depth and edge drop of release 1.1
.. ---------------------------------------------------------------------------

==============================================
Run 025: clock tree depth and the edge columns
==============================================

Release 1.1 left two regressions without a cause. The clk_core tree had ten
levels against seven in release 1.0, with 345 to 364 ps of latency in the
tree builder's report (CTS-0901) against 289 to 302 ps, which took the ECO's
setup margin from +30.7 to +14.2 ps. The worst static drop sat at port
buffers in the west and east edge columns, outside the first and last M5
straps (VSS 2.77%, and 2.86% after the ECO).

1. Clock tree
=============

The tree was studied in trials on the placed databases of release 1.0 (run
019) and release 1.1 (run 021). Each trial set the clock port buffers up as
the flow does, built the trees with the flow's options, listed every tree
cell by level (``flow/tree_levels.tcl``) and timed the registers at SS, and
was then taken back. The trial session script is not part of the flow; the
flow run at the end of this section repeats the chosen trial's figures
exactly. The results are listed below (levels and latency from the tree
builder's CTS-0017 and CTS-0901, register latency at SS from
``report_clocks`` after the tree).

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 12 8 18 18

   * - Placement
     - Port buffer
     - Pin net
     - Root
     - Levels
     - Tree builder, ps
     - Registers at SS, ps
   * - 1.0
     - none
     - (tree root)
     - BUFx12
     - 7
     - 289.3 to 302.4
     - 262.5 to 279.2
   * - 1.0
     - BUFx12
     - open
     - BUFx12
     - 10
     - 324.0 to 346.3
     - 
   * - 1.1
     - none
     - (tree root)
     - BUFx12
     - 7
     - 355.0 to 379.3
     - 
   * - 1.1
     - BUFx12
     - open
     - BUFx12
     - 10
     - 344.7 to 363.9
     - 310.8 to 333.8
   * - 1.1
     - BUFx12
     - kept
     - BUFx12
     - 9
     - 322.1 to 341.3
     - 289.7 to 312.7
   * - 1.1
     - BUFx12
     - kept
     - BUFx16f
     - 7
     - 295.4 to 316.0
     - 266.4 to 286.5
   * - 1.1
     - BUFx16f
     - kept
     - BUFx16f
     - 7
     - 282.2 to 303.2
     - 251.2 to 274.6
   * - 1.1
     - BUFx16f
     - kept
     - BUFx24
     - 7
     - 293.1 to 306.7
     - 261.9 to 279.3

Three causes came out of these trials and the tree listings.

* The tree builder treats the net from the clock pin to the port buffer as
  a clock net of its own and puts a BUFx12 root on it, right beside the
  port buffer, so two BUFx12 stand in series at the pin (``clkbuf_0_clk_core``
  driving ``clkport_clk_core``). That is one level, and 21 ps at SS when the
  extra cell was taken out after the tree. Kept as it is (dont_touch), the
  net gets no cell.
* Below the port buffer the tree builder puts its root near the centre of
  the sinks, at the end of a trunk of about 110 um from the west edge. With a
  BUFx12 root it built the first branches through a stage of fanout one
  (6, 22 and 26 buffers on the three levels below the root in release 1.1,
  against 7, 35 and 98 in release 1.0). On release 1.0's own placement the port buffers alone
  gave the same ten levels, so the inset did not cause the depth. A stronger
  port buffer and root take that stage away: BUFx16f for the port buffer and
  BUFx24 for the root gave seven levels and the latency of release 1.0,
  with 13.6 ps of skew in the tree builder's report.
* Without a port buffer (run 020's setting) the tree builder put its root
  20 to 34 um from the pin, because the port buffers fixed beside the west
  pins hold the nearest sites. This is why the clock ports keep their own
  buffers.

The flow now keeps the pin nets of both clocks, uses BUFx16f for the clock
port buffers and BUFx24 for the roots (``flow/config.tcl``). The tree
pictures show clk_core by level in release 1.0, 1.1 and now
(``doc/images/clk_core_tree_release_1_0.svg``,
``clk_core_tree_release_1_1.svg`` and ``clk_core_tree.svg``, drawn by
``scripts/tree_picture.py``).

2. Edge columns
===============

A pair of M5 straps, of the regular width and spacing, now runs over the
port buffers of each edge column. The first flow run placed the pairs with
the floorplan, the west pair's outer edge 0.102 um inside the die, and the
router ended with 206 violations, all at the west pins (M4 corner spacing
and end-of-line rules between the pins and the pads of the strap stacks,
and a few on M6). With both pairs 0.222 um inside their edges, which the
east pair had already kept, the router finished clean. That run, however,
showed that the pairs moved the whole placement: the placer reads the
straps as routing room lost along the edges, its timing repair took a
different course (no buffer removal at placement), and the layout ended
with 53,906 instances, 12.3% over the plan, which fails check-design. The
tree built on that placement also came out at nine levels with the same
settings.

The pairs are therefore added when the grid is built again at the start of
the clock tree stage (``pdngen -ripup``, ``pdngen -reset``, then
``flow/pdn.tcl`` with the pairs). A rebuilt grid gave special wires equal
to those of the floorplan's build with the pairs, and the placement is now
that of release 1.1 byte for byte.

3. Result
=========

The flow to GDS on this change repeated the chosen trial exactly.

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 7.
   [INFO CTS-0901]  Latency 293.1 - 306.7 ps, skew 13.6 ps, largest slew at a register 50.8 ps, wire 21779 um
   [INFO CTS-0017]     Max level of the clock tree: 4.
   [INFO CTS-0901]  Latency 180.0 - 185.2 ps, skew 5.2 ps, largest slew at a register 44.7 ps, wire 1801 um
   [INFO DRT-0199]   Number of violations = 0.
   setup_ps.slow           38.2
   hold_ps.fast            10.3
   instances              51630 (+7.6% of 48000)               PASS

The sign-off command, run on this layout with its layout and timing checks
alone (placement, macros, grid, routing, power, ir, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and record), passed
all 15, and the record check found the figures of release 1.1 within its
bars (setup +57.7 ps against +40.0 ps, hold +9.0 ps). Its static drop is 2.14% on VDD
(at the port buffer ``output2321``, x = 200.583 um, y = 133.65 um) and 2.31%
on VSS (at ``hold15781``, x = 1.377 um, y = 117.18 um), against 2.40% and
2.77% in release 1.1 and 2.27% and 2.44% in release 1.0. Run 026 signs the
layout off whole.

4. Not checked
==============

The tree builder's choice of levels is not visible in its reports beyond
the levels, fanouts and latencies above. It changed with small changes of
the placement (the runs with the pairs in the floorplan gave eight and nine
levels with the settings that give seven here), so a later change of the
placement must look at the tree again. The trials were not repeated on the
ECO, which keeps the tree. The figures in section 3 come from that partial run
(``SIGNOFF PARTIAL``) in a separate work tree, whose report folder was not
kept; run 026 repeated them in a whole run.
