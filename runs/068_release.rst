.. ---------------------------------------------------------------------------
.. 068_release.rst
.. Release 1.10 from a clean checkout
.. ---------------------------------------------------------------------------

===============================
Run 068: release 1.10
===============================

A clean clone of commit a1a4766, made beside the locked limits, with an
empty build folder and an empty home folder, ran the targets and steps of
``make signoff`` with ``SIGNOFF_ARGS=--release``: first the layouts and
views that the target names (``make -j3``), then the steps of
``SIGNOFF_STEPS`` in two groups side by side, the current-kit, ECO and
metal-change steps in one and the grade, recovery and derivative steps in
the other, each group in the order that ``make signoff`` runs them. It took
80 minutes, 7 of them for the layouts.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 29 passed
   SIGNOFF PASS alnair_rob_eco: 30 passed
   SIGNOFF FAIL alnair_rob_metal_eco (not signed off): 30 passed; failed: equiv
          error registers: 5 of 9371 registers' next states are undecided:
          u_ingress.u_icrc.stage1_partial[14], [15], [63], [73], [7] [open: tool: ...]
   SIGNOFF PASS alnair_rob_1200: 30 passed
   SIGNOFF FAIL alnair_rob_lp (not signed off): 29 passed; failed: goals
          fail cell_power_mw: 41.424 (at most 40.8) [open: ...]
   SIGNOFF PASS alnair_rob_w128: 30 passed
   failed steps: signoff-metal-run        39 passed, 1 failed   (current kit, ECO, metal change)
   failed steps: signoff-lp-run           40 passed, 1 failed   (grade, recovery, derivative)
   layout_hashes: PASS (12 files)

The lock was compared and passed in all six configurations, and every
record check passed; the figures equal those of run 067. The current-kit
layout, the kit-update ECO, the grade and the derivative end in SIGNOFF
PASS with the release bars. The metal change fails only its equivalence
check, whose undecided ICRC registers stand open as a fault of the command
(113 in run 067, 5 here, on the same netlist), and the recovery only its
open power goal. Every own check passed (79 of 81 steps), the seven
read-backs among them, and the twelve layout files equal
``runs/layout_hashes.txt``.

CI on a clean clone of d92e233, which adds only documents and log excerpts
to a1a4766, with an empty home folder passed 55 of 55 steps in 17 minutes. Not run
here: the layouts of releases 1.3 to 1.9, which build from their release
commits.
