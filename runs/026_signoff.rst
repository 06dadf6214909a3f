.. ---------------------------------------------------------------------------
.. 026_signoff.rst
.. Current-kit sign-off of the rebuilt clock trees
.. ---------------------------------------------------------------------------

==========================================
Run 026: current-kit sign-off, release 1.2
==========================================

The current-kit layout was rebuilt at commit beb30ab with the clock trees
and edge straps of run 025, the GDS written without time stamps, and the
hand-off views of both modes at each corner. The placement is that of
release 1.1 byte for byte. The whole sign-off command ran with ``--record``,
so its figures are the record in ``runs/signoff.csv``, and every check
passed.

.. code-block:: text

   signoff run signoff/alnair_rob.toml --record -j 7 --out build/signoff-r026
   figures: ... cell_area_um2=7615 wire_length_um=6.1383e+05 power_mw=69.715
            setup_slack_ns=0.057677 hold_slack_ns=0.009009
   PASS  ir           drop/VDD 2.1411 % (at most 3), 15 mV at output2321 (200.583, 133.65)
                      drop/VSS 2.3103 % (at most 3), 16.2 mV at hold15781 (1.377, 117.18)
   SIGNOFF PASS alnair_rob: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The final DEF has the SHA-256 ``0bd86b0d...``. The floorplan check with the
boundary test passed on the final DEF, and check-design counted 51,630
instances (+7.6% of the plan) with 4.8% SLVT.

1. Before and after
===================

The table below was written by ``scripts/compare_signoff.py`` from the
sign-off reports of run 021 (release 1.1, the same layout as run 023) and
of this run.

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    40.0    57.7    +17.7
   setup WNS, shift, SS  ps    3519.0  3517.0  -2.0
   hold WNS, func, FF    ps    7.4     9.0     +1.6
   hold WNS, shift, FF   ps    7.4     9.0     +1.6
   IR drop, VDD          %     2.40    2.14    -0.26
   IR drop, VDD          mV    16.8    15.0    -1.8
   IR drop, VSS          %     2.77    2.31    -0.46
   IR drop, VSS          mV    19.4    16.2    -3.2
   total power           mW    69.85   69.72   -0.13
   leakage power         mW    0.042   0.050   +0.008
   macro power           mW    26.15   26.15   -0.00
   cell area             um2   7616.2  7615.0  -1.2
   placed cells                52300   51630   -670
   wire length           um    618433  613826  -4607
   wire capacitance      pF    105.90  104.61  -1.29

Every TNS figure is 0.0 in both runs. The worst slack of each mode and
corner, in ps, from the same reports, is given below.

.. code-block:: text

   check  mode   corner    run 021   run 026   change
   setup  func   SS           40.0      57.7    +17.7
   setup  func   TT          196.0     194.7     -1.3
   setup  func   FF          253.6     254.1     +0.4
   setup  shift  SS         3519.0    3517.0     -2.0
   setup  shift  TT         3662.3    3662.3     +0.0
   setup  shift  FF         3742.5    3745.0     +2.5
   hold   func   SS           28.9      28.2     -0.8
   hold   func   TT           18.7      18.0     -0.7
   hold   func   FF            7.4       9.0     +1.6
   hold   shift  SS           28.9      28.2     -0.8
   hold   shift  TT           18.7      18.0     -0.7
   hold   shift  FF            7.4       9.0     +1.6

The clock figures are given in the table below. Levels, latency and skew of
the tree come from the tree builder's report, the flow's figures from the
final stage report (``6_final.clocks.txt``, SS), and the mean arrivals from
the sign-off clock check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 021
     - Run 026
     - Unit
   * - clk_core levels, tree builder
     - 10
     - 7
     -
   * - clk_core latency and skew, tree builder, SS
     - 344.7 to 363.9, 19.2
     - 293.1 to 306.7, 13.6
     - ps
   * - clk_tx levels, tree builder
     - 5
     - 4
     -
   * - clk_tx latency and skew, tree builder, SS
     - 207.7 to 211.3, 3.5
     - 180.0 to 185.2, 5.2
     - ps
   * - clk_core latency and skew, flow, SS
     - 298.8 to 338.9, 40.0
     - 245.5 to 273.3, 27.8
     - ps
   * - clk_tx latency and skew, flow, SS
     - 179.1 to 185.4, 6.4
     - 158.6 to 172.5, 13.9
     - ps
   * - clk_core mean arrival, sign-off, SS, TT, FF
     - 336.1, 249.6, 200.7
     - 276.8, 210.4, 172.1
     - ps
   * - clk_tx mean arrival, sign-off, SS, TT, FF
     - 195.1, 144.6, 115.9
     - 180.9, 139.0, 115.1
     - ps
   * - Skew over both clocks, sign-off
     - 39.3
     - 28.6
     - ps
   * - Port register skew, sign-off
     - 11.9
     - 10.9
     - ps
   * - Clock power, TT
     - 5.50
     - 5.96
     - mW
   * - SLVT share (check-design)
     - 3.2
     - 4.8
     - %
   * - Instances (check-design, without fill and taps)
     - 52,300
     - 51,630
     -

2. Why the figures moved
========================

Setup at SS gained 17.7 ps. The worst path is again an internal ICRC path
(``u_ingress.beat_keep[55]`` to ``u_ingress.u_icrc.stage1_partial[15]``).
The clk_core tree is 60 ps shorter at the mean and spreads its registers by
27.8 ps at SS against 40.0 ps, so less of the period goes to skew between
launch and capture. The port budgets count from the mean arrival, so the
shorter tree does not shorten them. Hold at FF rose by 1.6 ps, and its
worst end is now the pass-through input ``txp_in_data[40]`` into
``u_passthru.stage1_data[40]`` rather than a scan input.

The drop fell on both rails. The edge pairs feed the port buffers of the
edge columns from the mesh, so the worst VSS point moved from the port
buffer ``input397`` at x = 0.243 um to the hold buffer ``hold15781`` at
x = 1.377 um, between the west pair and the first regular strap, and the
worst VDD point from ``output2323`` (x = 200.853 um) to ``output2321``
(x = 200.583 um) on the east edge. Both lie below release 1.0's 2.27% and
2.44%.

The placement is unchanged (43,923 instances after placement in both), so
the 670 fewer instances come from the later stages. The clock tree stage,
with its tree, repair and hold buffers, ended at 49,580 instances against
50,524, and the route stage's repair then added 1,383 against 1,109. Clock
power rose by 0.46 mW, with the BUFx16f and BUFx24 cells at the ports and
roots, while total power fell by 0.13 mW. The SLVT share rose from 3.2% to
4.8% (2,465 of 51,630) through the repair's threshold swaps, far below the
limit of 32%. The netlist again holds 34 SLVT flip-flops, and the other
SLVT cells are combinational cells and clock gates.

3. Not checked
==============

The command's record check was not compared in this run, since ``--record``
writes the figures instead. The static drop is estimated with the
specification's macro power, as before. The ECO of this layout is run 027.
