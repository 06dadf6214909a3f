.. ---------------------------------------------------------------------------
.. 023_release.rst
.. Release 1.1: make signoff with the release bars from a clean checkout
.. ---------------------------------------------------------------------------

====================
Run 023: release 1.1
====================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of commit
3593908, with an empty build folder and an empty home folder, and took 36
minutes. It synthesized the frozen RTL, rebuilt the current-kit layout on
the inset core to GDS, derived the updated kit, ran the ECO, built both sets
of hand-off views, and then ran the sign-off command with the release bars
on both configurations and every own check. The lines below are taken from
its log.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   check_floorplan: PASS                       (placed layout)
   check_floorplan: PASS                       (final DEF, GDS, abstract)
         def: die (0, 0)-(201.096, 155.52) um, layers with shapes 61, past the die 0
         gds: cell alnair_rob, layers with shapes 50, past the die 0
         abstract: SIZE 201.096 BY 155.52, 2825 pins, 5240 shapes, layers past the SIZE box 0
         ports: 2823 signal ports, 0 beyond 10 um, 196 more excused, 37 without a buffer
   check-boundary-bad: the bad layout failed as it should
   check_design: PASS
   scan_shift: PASS, 16 chains, 1234 shift cycles
   xprop: PASS
   equivalence: equivalent                     (routed netlist against the RTL)
   readback: PASS
   readback-bad: the bad views failed as they should
   check_kit: 0 of 12 checks failed
   start_layout     1769045 lines, 34 swapped masters, 0 other differences  PASS
   check-start-bad: the changed layout failed as it should
   start_layout     1769045 lines, 34 swapped masters, 0 other differences  PASS   (check-eco-frozen)
   banned_instances     0 of 58884 instances         PASS
   macro_origins    14 compared, 0 moved                     PASS
   SIGNOFF FAIL alnair_rob_eco (not signed off): 28 passed; failed: frozen;
   not applicable: lock, antenna, rebuilt, levels, faults
   check_floorplan: PASS                       (ECO DEF, GDS, abstract)
   slvt_share             3.1% (1629 of 52300)                 PASS
   scan_shift: PASS, 16 chains, 1234 shift cycles
   xprop: PASS
   equivalence: equivalent                     (ECO netlist against the RTL)
   readback: PASS
   failed steps: signoff-eco-run
   22 passed, 1 failed

The final DEF of the current kit has the SHA-256 of run 021
(``170c1a99...``), and the ECO's DEF that of run 022 (``c2283a18...``), so
both layouts were rebuilt byte for byte from committed files, and every
sign-off figure equals those of runs 021 and 022. The record check passed
on both configurations against ``runs/signoff.csv``.

The current-kit configuration is signed off with the release bars. The ECO
configuration failed on its frozen item alone. The item is on the pending
list with a ``tool:`` reason (run 022), and the release bars allow nothing
open, so the step fails and stays in ``make signoff`` as a listed miss.
``check-eco-frozen`` stands in for it and passed.

The read-back found every pin of both abstracts equal to the DEF's, the
current kit's models within 8.9 ps of the flat session and the updated
kit's within 9.4 ps (both at ``hdr_qpn[6]`` setup at SS), and both shift
SDC files of each set equal to the layout's shift constraints at their
corners, with no difference in any of the 5,572 compared slacks. The lock
check is not applicable in a checkout that has no locked copy beside it.
Mutant 102 of the drain unit survives again, as listed in
``tb/README.rst``. The command's ``rtl`` check again left 128 of 31,650
compare points, the ICRC's first-stage partial registers, on random cycles;
the own equivalence runs above prove both netlists whole.
