.. ---------------------------------------------------------------------------
.. 063_release.rst
.. Release 1.8 from a clean checkout
.. ---------------------------------------------------------------------------

==============================
Run 063: release 1.8
==============================

A clean clone of commit 8412ce2, made beside the locked limits, ran ``make
signoff SIGNOFF_ARGS=--release`` with an empty build folder and an empty
home folder, in 159 minutes. It rebuilt all six layouts and their views from
the committed files, ran the whole sign-off command on each with the release
bars, and ran every own check.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 29 passed
   SIGNOFF PASS alnair_rob_eco: 30 passed
   SIGNOFF PASS alnair_rob_metal_eco: 31 passed
   SIGNOFF PASS alnair_rob_1200: 30 passed
   SIGNOFF FAIL alnair_rob_lp (not signed off): 29 passed; failed: goals
          fail cell_power_mw: 40.941 (at most 40.8) [open: 40.94 mW ... after four attempts ...]
   SIGNOFF PASS alnair_rob_w128: 30 passed
   failed steps: signoff-lp-run
   80 passed, 1 failed
   layout_hashes: PASS (12 files)

The lock was compared and passed in all six configurations. Releases 1.3 to
1.5 and the derivative end in SIGNOFF PASS with the release bars. The
recovery ends in SIGNOFF FAIL on its open power goal alone, since the
release bars let no item stand open; every other check passed, the
crossings check included, and its figures repeat run 062 (40.941 mW,
setup +55.4 ps, hold +10.4 ps, 67.22 mW). Every own check passed, the
recovery's included, and the twelve layout files equal
``runs/layout_hashes.txt``, the recovery's those of run 062.

CI ran on another clean clone of 8412ce2 with an empty home folder, beside
the release run: ``ci: 55 passed, 0 failed`` in 23 minutes.

Not run here: release 1.6's layout from its release commit e8a10ba.
