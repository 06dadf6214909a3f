.. ---------------------------------------------------------------------------
.. 042_release.rst
.. Release 1.5 from a clean checkout
.. ---------------------------------------------------------------------------

==========================================
Run 042: release 1.5 from a clean checkout
==========================================

Commit 586e6c3 was cloned into an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` ran there with an empty build folder and an empty
home folder, in 85 minutes. It built the current-kit layout from synthesis
to GDS, derived the updated kit, ran the kit-update ECO, made release 1.4's
metal-only change, built the 1,200 MHz grade from its synthesis through its
ECO stage, wrote the four sets of hand-off views, ran the whole sign-off
command with the release bars on each of the four configurations, and every
own check.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alnair_rob_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS alnair_rob_metal_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS alnair_rob_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   equal 1bbc95bf...  build/g1200/eco/6_eco.def
   equal 0808e5c6...  build/g1200/eco/6_eco.gds
   layout_hashes: PASS (8 files)
   54 passed, 0 failed

The figures repeat those of runs 033, 034, 037 and 041: setup +35.9, +12.5,
+12.5 and +32.6 ps, hold +7.5, +7.5, +7.4 and +9.0 ps, power 70.33, 71.69,
71.69 and 74.19 mW. The grade's report differs from run 041's in no figure
but the RTL simulation's run time, and its record check matched run 041's
rows in ``runs/signoff.csv``. The clone lay outside the project's parent
folder, so the lock was not compared here (not applicable), as in run 039.
The own checks on the grade passed as in run 041: 51,377 instances,
equivalence and its bad case, scan shift, four-state reset, floorplan with
the views, banned cells, tree and read-back.
