.. ---------------------------------------------------------------------------
.. 048_release.rst
.. Release run of release 1.6
.. ---------------------------------------------------------------------------

===============================
Run 048: release 1.6
===============================

A clean checkout of commit e8a10ba, made beside the locked limits so that
the sign-off command compares them, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_ARGS=--release`` in 110 minutes:

.. code-block:: text

   SIGNOFF PASS alnair_rob: 29 passed
   SIGNOFF PASS alnair_rob_eco: 30 passed
   SIGNOFF PASS alnair_rob_metal_eco: 31 passed
   SIGNOFF PASS alnair_rob_1200: 30 passed
   FAIL  goals   7 of 8 items passed
         fail cell_power_mw: 42.47 (at most 40.8) [open: ...]
   SIGNOFF FAIL alnair_rob_lp (not signed off): 29 passed; failed: goals
   layout_hashes: PASS (10 files)
   64 passed, 1 failed

The lock check ran and passed in all five configurations. The four
configurations of releases 1.3 to 1.5 ended in SIGNOFF PASS with the release
bars, as in run 042. The recovery's configuration passed every check but
the power goal, which the release bars do not let stand open, so its step
is the one failed step; its figures repeated those of run 047 (the record
check passed, 42.47 mW and 7,521.0 um2). Every own check passed, the
recovery's among them, and the ten layout files, the recovery's DEF and GDS
among them, equal ``runs/layout_hashes.txt``.

CI on a clean clone of e8a10ba with an empty home folder passed 37 of 37
steps in 22 minutes, run beside the release run.
