.. ---------------------------------------------------------------------------
.. 035_release.rst
.. Release 1.3 from a clean checkout
.. ---------------------------------------------------------------------------

=================================================
Run 035: release 1.3 from a clean checkout
=================================================

Commit 04b0ea6 was cloned into an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` ran there with an empty build folder and an empty
home folder, in 38 minutes. It built the current-kit layout from synthesis
to GDS, derived the updated kit, ran the kit-update ECO, built both sets of
hand-off views, ran the whole sign-off command with the release bars on each
configuration, and every own check.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alnair_rob_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   equal 05a89217...  build/flow/6_final.def
   equal e16ec3a0...  build/flow/6_final.gds
   equal 555df4d1...  build/eco/6_eco.def
   equal c04ea250...  build/eco/6_eco.gds
   23 passed, 0 failed

The figures repeat those of runs 033 and 034: setup +35.9 ps and hold
+7.5 ps on the current kit, +12.5 ps and +7.5 ps after the ECO, power 70.33
and 71.69 mW. The own checks on both layouts gave 52,747 instances of the
function (+9.9%) and 2,724 spares, the spare plan met in every region with a
worst reach of 11.21 um against 11.29 um, no banned instance after the ECO,
16 chains shifted clean, no unknown control output after reset, both
netlists equivalent to the RTL, and the views read back with the models
within 8.9 ps (current kit) and 9.5 ps (updated kit) of flat timing. The
lock check is not applicable in a checkout outside the project's own
folder, as in the releases before. CI on a clean clone of the same commit
in an empty environment passed 23 of 23 steps in 15 minutes.
