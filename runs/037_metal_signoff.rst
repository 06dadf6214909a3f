.. ---------------------------------------------------------------------------
.. 037_metal_signoff.rst
.. Sign-off of the metal-only change with re-drive buffers
.. ---------------------------------------------------------------------------

================================================================
Run 037: sign-off of the metal-only change with re-drive buffers
================================================================

The hard-share change of release 1.4 as the planner now makes it
(Alnair-ROB Specification, section 18.3): ten gates and the spare
flip-flop, five spare BUFx4 that re-drive the points whose drivers stand
beyond the spare reach, and one tie cell, on 16 of the 2,724 spares, made
in metal on run 034's routed database. The machine was new, so the build
folder started empty: ``make macro-libs gds handoff eco-gds handoff-eco``
rebuilt the current-kit layout and the kit-update ECO with DEF and GDS equal
to the hashes of runs 033 and 034, and ``make metal-synth metal-gds
handoff-metal`` built the change in 2 minutes. The whole sign-off command
ran with ``--record``.

.. code-block:: text

   signoff run signoff/alnair_rob_metal_eco.toml --record --out build/signoff-metal
   figures: ... cell_area_um2=8011.6 wire_length_um=6.2721e+05 power_mw=71.693
            setup_slack_ns=0.012505 hold_slack_ns=0.007376
   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       5 of 5 items passed
   drop/VDD  2.1859 % (at most 3), 15.3 mV at output2321 (200.583, 133.65)
   drop/VSS  2.3399 % (at most 3), 16.4 mV at input310 (1.053, 117.18)
   SIGNOFF PASS alnair_rob_metal_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, record

The stage's record (``build/metal_eco/6_metal.record.txt``):

.. code-block:: text

   Cells against the layout before the change
     added 0, removed 0, resized 0, moved 0, kept 419549 of 419549
   46 joins on 15 spares, 1 tie cell used, 36 nets routed, router violations 0
   new wire: eco_read3 71.61 um, eco_hard_share 57.78 um, eco_wdata0_n_buf
   43.32 um, eco_index0_buf 39.20 um, 11 nets over the reach of 11.29 um
   flow's setup at SS 1.6 ps and hold at FF 8.3 ps, before and after
   record: no cell added, removed, resized or moved, and no negative slack
   through the change

Against run 034, judged again on its unchanged layout in the same session
(``signoff run signoff/alnair_rob_eco.toml --out build/signoff-eco``,
SIGNOFF PASS with run 034's figures), ``scripts/compare_signoff.py`` gives:

.. code-block:: text

   before: alnair_rob_eco (PASS), after: alnair_rob_metal_eco (PASS)
   figure                unit  before  after   change
   setup WNS, func, SS   ps    12.5    12.5    +0.0
   setup TNS, func, SS   ps    0.0     0.0     +0.0
   hold WNS, func, SS    ps    27.3    27.3    +0.0
   hold TNS, func, SS    ps    0.0     0.0     +0.0
   setup WNS, func, TT   ps    183.8   183.8   -0.0
   setup TNS, func, TT   ps    0.0     0.0     +0.0
   hold WNS, func, TT    ps    16.1    16.1    +0.0
   hold TNS, func, TT    ps    0.0     0.0     +0.0
   setup WNS, func, FF   ps    250.5   249.6   -0.9
   setup TNS, func, FF   ps    0.0     0.0     +0.0
   hold WNS, func, FF    ps    7.5     7.4     -0.1
   hold TNS, func, FF    ps    0.0     0.0     +0.0
   setup WNS, shift, SS  ps    3528.4  3528.4  +0.0
   setup TNS, shift, SS  ps    0.0     0.0     +0.0
   hold WNS, shift, SS   ps    27.3    27.3    +0.0
   hold TNS, shift, SS   ps    0.0     0.0     +0.0
   setup WNS, shift, TT  ps    3668.5  3668.5  -0.0
   setup TNS, shift, TT  ps    0.0     0.0     +0.0
   hold WNS, shift, TT   ps    16.1    16.1    +0.0
   hold TNS, shift, TT   ps    0.0     0.0     +0.0
   setup WNS, shift, FF  ps    3743.9  3743.9  -0.0
   setup TNS, shift, FF  ps    0.0     0.0     +0.0
   hold WNS, shift, FF   ps    7.5     7.4     -0.1
   hold TNS, shift, FF   ps    0.0     0.0     +0.0
   IR drop, VDD          %     2.19    2.19    +0.00
   IR drop, VDD          mV    15.3    15.3    +0.0
   IR drop, VSS          %     2.34    2.34    +0.00
   IR drop, VSS          mV    16.4    16.4    +0.0
   total power           mW    71.69   71.69   +0.00
   leakage power         mW    0.069   0.069   -0.000
   macro power           mW    26.29   26.29   +0.00
   cell area             um2   8011.6  8011.6  +0.0
   placed cells                55471   55471   +0
   wire length           um    626806  627211  +405
   wire capacitance      pF    117.88  118.00  +0.12

The own checks on the changed layout, each run on this build:

.. code-block:: text

   equivalence-metal      changed netlist = changed RTL from reset, proved
   equivalence-metal-bad  against run 034's netlist one to one: 9 points
                          differ, all the change's; with run 034's netlist
                          under test the check fails, as it must
   gatesim-metal          test=hardshare and test=poolmode pass on the
                          routed netlist, four-state; -bad fails on run
                          034's netlist with CFG_BAD at index 3
   check-floorplan-metal  227 clusters as planned, used spares as the
                          record gives them; check-used-spares-bad fails
   check-masks            13 routing layers differ, no base or grid layer;
                          check-masks-bad fails on one moved cell
   metal-record-bad       one moved cell fails the record
   metal-plan-bad         a changed driver and a gate limit of 8 stop the
                          planner
   check-design-metal     52,747 instances of the function, 2,724 spares,
                          7.0% SLVT, 16 chains of 584 to 585 flops
   scan-shift-metal       16 chains, 1,234 shift cycles, no mismatch
   xprop-metal            every control output known after reset
   readback-metal         pins equal, models within 9.5 ps, func and shift
                          SDC with no difference at SS and FF

The first form of the bad equivalence case compared the changed netlist
with the frozen RTL from reset: the tool found no relation in 975 s and
gave no answer, which the check had counted as the failure it wanted. That
was wrong, and the check now requires a shown difference. Pair by pair
against the frozen RTL the tool named ``u_classifier.access_kind`` as the
only point that differs but gave no verdict, since the new register has no
partner there, and against the changed RTL the same pairing went astray on
7,737 points, so the bad case takes run 034's netlist as its reference.

What it decided: the change is signed off on the updated kit, and its DEF
and GDS join ``runs/layout_hashes.txt``. The record of the change and the
figures of the integration notes, section 11, come from this run.
