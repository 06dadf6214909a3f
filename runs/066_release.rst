.. ---------------------------------------------------------------------------
.. 066_release.rst
.. Release 1.9 from a clean checkout
.. ---------------------------------------------------------------------------

==============================
Run 066: release 1.9
==============================

A clean clone of commit 178c779, made beside the locked limits, with an
empty build folder and an empty home folder, ran the targets and steps of
``make signoff`` with ``SIGNOFF_ARGS=--release``: first the layouts and
views that the target names (``make -j3``), then the steps of
``SIGNOFF_STEPS`` in two groups side by side, the current-kit, ECO and
metal-change steps in one and the grade, recovery and derivative steps in
the other, each group in the order that ``make signoff`` runs them. It took
97 minutes.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 29 passed
   SIGNOFF PASS alnair_rob_eco: 30 passed
   SIGNOFF FAIL alnair_rob_metal_eco (not signed off): 30 passed; failed: equiv
          error registers: 2 of 9362 registers' next states are undecided:
          u_ingress.u_icrc.stage1_partial[25], u_ingress.u_icrc.stage1_partial[84] [open: tool: ...]
   SIGNOFF PASS alnair_rob_1200: 30 passed
   SIGNOFF FAIL alnair_rob_lp (not signed off): 29 passed; failed: goals
          fail cell_power_mw: 41.734 (at most 40.8) [open: 41.73 mW ... after four attempts ...]
   SIGNOFF PASS alnair_rob_w128: 30 passed
   failed steps: signoff-metal-run        39 passed, 1 failed   (current kit, ECO, metal change)
   failed steps: signoff-lp-run           40 passed, 1 failed   (grade, recovery, derivative)
   layout_hashes: PASS (12 files)

The lock was compared and passed in all six configurations, and every
record check passed, so the figures of runs/signoff.csv hold for the final
layouts within 2%. The current-kit layout, the kit-update ECO, the grade
and the derivative end in SIGNOFF PASS with the release bars. The metal
change fails only its equivalence check, whose two undecided ICRC registers
stand open as a fault of the command, and the recovery only its open power
goal; the release bars let no open item pass. Every own check passed (79
of 81 steps, the two sign-off steps above the ones failed), among them the
equivalence of every routed netlist with its RTL and each bad case, the
scan shift through 16 chains, the four-state reset runs, the floorplan
checks with the spares (the metal change's free spares at worst 16.79 um,
reported against the plan's 11.29 um), the read-back of every set of views,
and the layout hashes.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - current kit
     - ECO
     - metal change
     - grade
     - recovery
     - derivative
   * - setup, func at SS, ps
     - +19.5
     - +11.7
     - +11.7
     - +36.4
     - +42.4
     - +34.2
   * - hold at FF, ps
     - +10.5
     - +8.6
     - +8.6
     - +10.5
     - +11.8
     - +10.9
   * - standard-cell power, mW
     - 42.29
     - 43.51
     - 43.51
     - 46.14
     - 41.73
     - 40.42
   * - standard-cell area, um2
     - 7,925.9
     - 7,926.6
     - 7,926.6
     - 7,841.9
     - 7,575.0
     - 6,793.7

CI ran on another clean clone of 178c779 with an empty home folder, beside
the release run: ``ci: 55 passed, 0 failed`` in 28 minutes.

Two earlier attempts of this run, on commits ff97860 and 9096197, were
stopped once the layouts that they built had been superseded; the second
passed the grade's sign-off with the release bars (30 passed) before it
was stopped.
