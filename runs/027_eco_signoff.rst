.. ---------------------------------------------------------------------------
.. 027_eco_signoff.rst
.. Kit-update ECO of release 1.2 and its sign-off
.. ---------------------------------------------------------------------------

=============================================
Run 027: kit-update ECO sign-off, release 1.2
=============================================

The ECO ran on the signed-off database of run 026 with the kit derived as in
run 024 (banned cells kept and marked dont_use). It swapped the 34 SLVT
flip-flops to LVT and found no miss afterwards, so it added, resized,
removed and moved nothing else and rerouted no net.

.. code-block:: text

   eco: swapped 34 flip-flops and 0 xp33 cells
   eco: misses setup 0 hold 0 slew 0 capacitance 0 fanout 0
   eco: no repair needed after the swap
   eco: banned instances left 0

The whole sign-off command ran on the ECO configuration with ``--record``,
and every check passed, the frozen check against the signed-off DEF of run
026 among them.

.. code-block:: text

   signoff run signoff/alnair_rob_eco.toml --record -j 7 --out build/signoff-r027
   figures: ... cell_area_um2=7615 wire_length_um=6.1383e+05 power_mw=71.031
            setup_slack_ns=0.031243 hold_slack_ns=0.008821
   PASS  frozen       ports, pins, pin_order, outline, logic, placement,
                      clock_tree: 0 changes each
   PASS  ir           drop/VDD 2.1721 % (at most 3), 15.2 mV at output2321 (200.583, 133.65)
                      drop/VSS 2.3774 % (at most 3), 16.6 mV at input310 (1.053, 117.18)
   SIGNOFF PASS alnair_rob_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The ECO's DEF has the SHA-256 ``b78698bd...``. check-banned counted 0
banned instances in the ECO netlist, and check-macros found the fourteen
macros at the origins and orientations of run 026.

1. ECO record
=============

The frozen check's figures agree with the ECO's own record, as the table
below shows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen check
     - ECO record
     - Run 022
   * - Flip-flops swapped SLVT to LVT
     - 34 resized
     - 34 (21 SDFHx1, 10 SDFHx2, 2 SDFHx3, 1 DFFASRHQNx1)
     - 34
   * - Cells resized by repair
     - 0
     - 0
     - 0
   * - Cells added, removed
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 0
     - 0
     - 0

2. Before and after
===================

The table below was written by ``scripts/compare_signoff.py`` from the
sign-off reports of run 022 (the ECO of release 1.1) and of this run.

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    14.2    31.2    +17.0
   setup WNS, shift, SS  ps    3505.6  3507.4  +1.8
   hold WNS, func, FF    ps    8.2     8.8     +0.6
   hold WNS, shift, FF   ps    8.2     8.8     +0.6
   IR drop, VDD          %     2.43    2.17    -0.26
   IR drop, VDD          mV    17.0    15.2    -1.8
   IR drop, VSS          %     2.86    2.38    -0.48
   IR drop, VSS          mV    20.0    16.6    -3.4
   total power           mW    71.19   71.03   -0.16
   leakage power         mW    0.042   0.049   +0.008
   macro power           mW    26.29   26.29   -0.00
   cell area             um2   7616.2  7615.0  -1.2
   placed cells                52300   51630   -670
   wire length           um    618433  613826  -4607
   wire capacitance      pF    116.49  115.07  -1.42

Every TNS figure is 0.0 in both runs. The worst slack of each mode and
corner, in ps, is given below.

.. code-block:: text

   check  mode   corner    run 022   run 027   change
   setup  func   SS           14.2      31.2    +17.0
   setup  func   TT          184.3     181.4     -2.9
   setup  func   FF          244.2     244.7     +0.5
   setup  shift  SS         3505.6    3507.4     +1.8
   setup  shift  TT         3652.6    3655.6     +3.0
   setup  shift  FF         3735.2    3740.2     +5.0
   hold   func   SS           29.4      31.1     +1.7
   hold   func   TT           18.9      18.2     -0.7
   hold   func   FF            8.2       8.8     +0.6
   hold   shift  SS           29.4      31.1     +1.7
   hold   shift  TT           18.9      18.2     -0.7
   hold   shift  FF            8.2       8.8     +0.6

The mean clock arrivals of the sign-off clock check are 284.1, 215.9 and
176.7 ps for clk_core and 186.4, 143.5 and 118.8 ps for clk_tx at SS, TT
and FF, and the skew over both clocks is 31.4 ps.

3. Why the figures moved
========================

The ECO's setup margin came back from +14.2 to +31.2 ps, above release
1.0's +30.7 ps, for the same reason as the current kit's in run 026: the
clk_core tree is three levels shallower and spreads its registers less. The
10% of added routing capacitance costs 26.5 ps of setup at SS against run
026, as it cost 25.8 ps in release 1.1. The drop fell on both rails with the
edge pairs, and the worst VSS point is now the port buffer ``input310`` at
x = 1.053 um, beside the west pair.

4. Not checked
==============

The command's record check was not compared in this run, since
``--record`` writes the figures instead. The ECO needed no repair, so the
repair and reroute steps of ``flow/eco.tcl`` did not run on this layout.
