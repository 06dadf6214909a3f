.. ---------------------------------------------------------------------------
.. 019_release.rst
.. Release 1.0: make signoff with the release bars from a clean checkout
.. ---------------------------------------------------------------------------

==================================================
Run 019: release 1.0
==================================================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of commit
8112d85, with an empty build folder and an empty home folder, and took 42
minutes. It synthesized the frozen RTL, rebuilt the current-kit layout to
GDS, derived the updated kit, ran the ECO, built both sets of hand-off
views, and then ran the sign-off command with the release bars on both
configurations and every own check. The lines below are taken from its log.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   check_floorplan: PASS
   check_design: PASS
   scan_shift: PASS, 16 chains, 1234 shift cycles
   xprop: PASS
   readback: PASS
   readback-bad: the bad views failed as they should
   check_kit: 0 of 12 checks failed
   start_layout     1757318 lines, 34 swapped masters, 0 other differences  PASS
   check-start-bad: the repaired layout failed as it should
   banned_instances     0 of 57888 instances         PASS
   macro_origins    14 compared, 0 moved                     PASS
   SIGNOFF PASS alnair_rob_eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults
   slvt_share             7.3% (3750 of 51250)                 PASS
   scan_shift: PASS, 16 chains, 1234 shift cycles
   xprop: PASS
   equivalence of the ECO netlist with the RTL: equivalent
   readback: PASS
   18 passed, 0 failed

The final DEF of the current kit has the SHA-256 of runs 013 to 018
(``11eaafab...``), and the ECO's DEF that of run 018 (``29cd466c...``), so
both layouts were rebuilt byte for byte from committed files, and every
figure equals those of runs 016 and 018. The record check passed on both
configurations against ``runs/signoff.csv``.

The lock check is not applicable in a checkout that has no locked copy
beside it; ``signoff lock`` passes in the working tree, where it has one.
The read-back of the views found the current kit's models within 6.6 ps of
the flat session and the updated kit's within 6.9 ps (both at a header
input at SS), with every pin equal to the DEF's. The checks that do not
apply are the same as in runs 016 and 018. Mutant 102 of the drain unit
survives again, as listed in ``tb/README.rst``.
