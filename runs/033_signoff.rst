.. ---------------------------------------------------------------------------
.. 033_signoff.rst
.. Current-kit sign-off of the layout with spares
.. ---------------------------------------------------------------------------

===========================================================
Run 033: current-kit sign-off of the layout with spares
===========================================================

The current-kit layout with the spare plan of run 031 was rebuilt from the
floorplan at commit 591b59e (the flow of commit 2e10544) and gave the DEF
and GDS of run 031 byte for byte. The whole sign-off command ran with
``--record``, so its figures are the record in ``runs/signoff.csv``, and
every check passed.

.. code-block:: text

   signoff run signoff/alnair_rob.toml --record --out build/signoff-record
   figures: ... cell_area_um2=8011.7 wire_length_um=6.2681e+05 power_mw=70.332
            setup_slack_ns=0.035886 hold_slack_ns=0.007542
   drop/VDD  2.1543 % (at most 3), 15.1 mV at output2321 (200.583, 133.65)
   drop/VSS  2.2693 % (at most 3), 15.9 mV at input310 (1.053, 117.18)
   SIGNOFF PASS alnair_rob: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The own checks on the same layout: the floorplan check with the boundary
test and the spare plan passed (227 clusters as planned in every region,
no spare input untied, no output loaded, worst reach 11.21 um against
11.29 um), check-design counted 52,747 instances of the function (+9.9% of
the plan) and 2,724 spares, with 7.0% SLVT, and the 16 chains of 584 and
585 flops shifted clean.

1. Before and after
===================

The table below was written by ``scripts/compare_signoff.py`` from the
sign-off reports of run 028 (release 1.2, the layout of run 026) and of
this run.

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    57.7    35.9    -21.8
   setup TNS, func, SS   ps    0.0     0.0     +0.0
   setup WNS, shift, SS  ps    3517.0  3538.9  +22.0
   setup TNS, shift, SS  ps    0.0     0.0     +0.0
   hold WNS, func, FF    ps    9.0     7.5     -1.5
   hold TNS, func, FF    ps    0.0     0.0     +0.0
   hold WNS, shift, FF   ps    9.0     7.5     -1.5
   hold TNS, shift, FF   ps    0.0     0.0     +0.0
   IR drop, VDD          %     2.14    2.15    +0.01
   IR drop, VDD          mV    15.0    15.1    +0.1
   IR drop, VSS          %     2.31    2.27    -0.04
   IR drop, VSS          mV    16.2    15.9    -0.3
   total power           mW    69.72   70.33   +0.62
   leakage power         mW    0.050   0.070   +0.020
   macro power           mW    26.15   26.15   +0.00
   cell area             um2   7615.0  8011.7  +396.6
   placed cells                51630   55471   +3841
   wire length           um    613826  626807  +12981
   wire capacitance      pF    104.61  107.16  +2.55

Every TNS figure is 0.0 in both runs. The worst slack of each mode and
corner, in ps, from the same reports, is given below.

.. code-block:: text

   check  mode   corner   run 028   run 033   change
   setup  func   SS          57.7      35.9    -21.8
   setup  func   TT         205.3     190.2    -15.2
   setup  func   FF         283.4     258.4    -25.0
   setup  shift  SS        4538.8    4578.6    +39.8
   setup  shift  TT        4694.6    4724.7    +30.1
   setup  shift  FF        4782.3    4804.5    +22.2
   hold   func   SS          28.2      27.9     -0.3
   hold   func   TT          18.0      16.3     -1.6
   hold   func   FF           9.0       7.5     -1.5
   hold   shift  SS          28.2      27.9     -0.3
   hold   shift  TT          18.0      16.3     -1.6
   hold   shift  FF           9.0       7.5     -1.5

The worst setup path at SS is ``u_ingress.beat_keep[56]`` to
``u_ingress.u_icrc.stage1_partial[3]`` (+35.9 ps), and the worst hold path
at FF a scan input in the classifier (+7.5 ps). The spares took 328 um2 in
small blocks across the whole core. The logic moved around them, and setup
lost 21.8 ps at SS.

The clock figures are given below. Levels, latency and skew of the tree
come from the tree builder's report, and the mean arrivals from the
sign-off clock check.

.. code-block:: text

   figure                             run 028 (1.2)     run 033
   clk_core sinks                     8,200             8,427 (227 spare flip-flops)
   clk_core levels                    7                 7
   clk_core latency at SS, tree       293.1 to 306.7    274.8 to 304.2
   clk_core skew, tree                13.6              29.5 (spares included)
   clk_tx levels                      4                 4
   clk_tx latency at SS, tree         180.0 to 185.2    176.4 to 178.9
   mean arrival at SS, clk_core       276.8             268.0
   mean arrival at SS, clk_tx         180.9             165.5
   clock power at TT                  5.96 mW           5.77 mW
   port skew at SS, clk_core          10.9              12.3

Utilization with the spares is 60.7% of the core and 59.7% of the die
(8,011.7 um2 of cells with taps and spares and 10,674 um2 of macros), and
59.6% and 58.7% without the 327.7 um2 of spares. The SLVT share is 7.0% of
the 55,471 instances.
