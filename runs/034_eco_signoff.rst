.. ---------------------------------------------------------------------------
.. 034_eco_signoff.rst
.. Kit-update ECO of the layout with spares
.. ---------------------------------------------------------------------------

===================================================
Run 034: kit-update ECO of the layout with spares
===================================================

The ECO ran unchanged on the signed-off database of run 033 with the
derived kit, and its sign-off configuration was frozen against the DEF of
run 033 itself. The whole sign-off command ran with ``--record``, and every
check passed, the frozen item among them.

.. code-block:: text

   signoff run signoff/alnair_rob_eco.toml --record --out build/signoff-eco-record
   figures: ... cell_area_um2=8011.6 power_mw=71.69 setup_slack_ns=0.012505 hold_slack_ns=0.007463
   drop/VDD  2.1857 % (at most 3), 15.3 mV at output2321 (200.583, 133.65)
   drop/VSS  2.3399 % (at most 3), 16.4 mV at input310 (1.053, 117.18)
   SIGNOFF PASS alnair_rob_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The ECO's own record (``build/eco/6_eco.changes.txt``) and its timing
before and after the repair, from the flow's reports at SS and FF:

.. code-block:: text

   swapped_flops       34
   swapped_xp33         0
   setup        added      0 resized      1 removed      0
   nets_rerouted        4
   added                0
   resized              1
   removed              0

   figure                        after the swap   after the repair
   setup slack, SS, flow, ps     -2.2             +1.6
   hold slack, FF, flow, ps      +8.3             +8.3

The swap left one setup miss in the flow's estimate, and repair resized one
cell and routed its four nets again. check-banned counted 0 banned instances
of 62,055, and check-macros found the fourteen macros unmoved. The spare
list of the updated kit equals that of the current kit line for line, and
the floorplan check held the ECO's DEF to the spare plan.

1. Before and after
===================

The ECO against the signed-off layout that it starts from, from the
sign-off reports of run 033 (current kit) and of this run (updated kit):

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    35.9    12.5    -23.4
   setup TNS, func, SS   ps    0.0     0.0     +0.0
   setup WNS, shift, SS  ps    3538.9  3528.4  -10.6
   setup TNS, shift, SS  ps    0.0     0.0     +0.0
   hold WNS, func, FF    ps    7.5     7.5     -0.1
   hold TNS, func, FF    ps    0.0     0.0     +0.0
   hold WNS, shift, FF   ps    7.5     7.5     -0.1
   hold TNS, shift, FF   ps    0.0     0.0     +0.0
   IR drop, VDD          %     2.15    2.19    +0.03
   IR drop, VDD          mV    15.1    15.3    +0.2
   IR drop, VSS          %     2.27    2.34    +0.07
   IR drop, VSS          mV    15.9    16.4    +0.5
   total power           mW    70.33   71.69   +1.36
   leakage power         mW    0.070   0.069   -0.001
   macro power           mW    26.15   26.29   +0.14
   cell area             um2   8011.7  8011.6  -0.1
   placed cells                55471   55471   +0
   wire length           um    626807  626806  -1
   wire capacitance      pF    107.16  117.88  +10.72

Against release 1.2, the table below was written by
``scripts/compare_signoff.py`` from the sign-off reports of the ECO in run
028 and of this run.

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    31.2    12.5    -18.7
   setup TNS, func, SS   ps    0.0     0.0     +0.0
   setup WNS, shift, SS  ps    3507.4  3528.4  +21.0
   setup TNS, shift, SS  ps    0.0     0.0     +0.0
   hold WNS, func, FF    ps    8.8     7.5     -1.4
   hold TNS, func, FF    ps    0.0     0.0     +0.0
   hold WNS, shift, FF   ps    8.8     7.5     -1.4
   hold TNS, shift, FF   ps    0.0     0.0     +0.0
   IR drop, VDD          %     2.17    2.19    +0.01
   IR drop, VDD          mV    15.2    15.3    +0.1
   IR drop, VSS          %     2.38    2.34    -0.04
   IR drop, VSS          mV    16.6    16.4    -0.2
   total power           mW    71.03   71.69   +0.66
   leakage power         mW    0.049   0.069   +0.020
   macro power           mW    26.29   26.29   +0.01
   cell area             um2   7615.0  8011.6  +396.5
   placed cells                51630   55471   +3841
   wire length           um    613826  626806  +12980
   wire capacitance      pF    115.07  117.88  +2.81

The worst slack of each mode and corner, in ps:

.. code-block:: text

   check  mode   corner   run 028   run 034   change
   setup  func   SS          31.2      12.5    -18.7
   setup  func   TT         200.2     183.8    -16.5
   setup  func   FF         278.5     253.9    -24.6
   setup  shift  SS        4503.8    4550.8    +47.0
   setup  shift  TT        4673.3    4706.1    +32.8
   setup  shift  FF        4766.6    4791.9    +25.3
   hold   func   SS          31.1      27.3     -3.9
   hold   func   TT          18.2      16.1     -2.1
   hold   func   FF           8.8       7.5     -1.4
   hold   shift  SS          31.1      27.3     -3.9
   hold   shift  TT          18.2      16.1     -2.1
   hold   shift  FF           8.8       7.5     -1.4

The updated kit's setup margin fell from +31.2 ps to +12.5 ps, as the
current kit's did from +57.7 to +35.9 ps. The spare plan was derived from
the margin of run 028. At +12.5 ps, the two hops of a fix's wire at the
weakest spare drive fit only 4.6 um on the worst path, against the 11.29 um
reach of the plan, so a fix on a path within about 30 ps of the updated
kit's limit must use a spare nearer than the reach or the cluster's BUFx4.
The mean clock arrival at SS is 275.7 ps on clk_core and 170.2 ps on
clk_tx, against 284.1 and 186.4 ps in release 1.2.
