.. ---------------------------------------------------------------------------
.. 059_release.rst
.. Release run of release 1.7
.. ---------------------------------------------------------------------------

===============================
Run 059: release 1.7
===============================

A clean checkout of commit 6c837e7, made beside the locked limits so that
the sign-off command compares them, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_ARGS=--release`` in 148 minutes:

.. code-block:: text

   SIGNOFF PASS alnair_rob: 29 passed
   SIGNOFF PASS alnair_rob_eco: 30 passed
   SIGNOFF PASS alnair_rob_metal_eco: 31 passed
   SIGNOFF PASS alnair_rob_1200: 30 passed
   FAIL  goals   7 of 8 items passed
         fail cell_power_mw: 42.47 (at most 40.8) [open: ...]
   SIGNOFF FAIL alnair_rob_lp (not signed off): 29 passed; failed: goals
   SIGNOFF PASS alnair_rob_w128: 30 passed
   layout_hashes: PASS (12 files)
   80 passed, 1 failed

The lock check ran and passed in all six configurations. The four
configurations of releases 1.3 to 1.5 ended in SIGNOFF PASS with the release
bars, as in run 048. The recovery's configuration passed every check but
the power goal, which the release bars do not let stand open, so its step
is the one failed step; its figures repeated those of run 047 (the record
check passed, 42.47 mW and 7,521.0 um2).

The derivative's configuration ended in SIGNOFF PASS with the release bars
and 30 checks passed, the lock among them; its record check passed, so its
figures repeat those of run 058:

.. code-block:: text

   die_area_um2=25015 cell_area_um2=6820.2 power_mw=61.213 period_ns=0.909
   setup_slack_ns=0.047727 hold_slack_ns=0.009731 timed_endpoints=41692

Its power booking from this run's sign-off equals run 058's (40.458 mW of
standard cells, 2.743 mW of repair cells, 1.849 mW of hold cells). Every
own check passed, the derivative's among them (power book, floorplan and
scan check with the spare plan, design check on the routed layout, scan
shift, four-state reset, equivalence with its bad case, banned instances,
the tree, read-back, the RTL check and its bad case, the pass-through x
bad case, and the pin table with its bad case), and the twelve layout
files, the derivative's DEF and GDS among them, equal
``runs/layout_hashes.txt``.

CI on a clean clone of 6c837e7 with an empty home folder passed 55 of 55
steps in 21 minutes, run beside the release run.
