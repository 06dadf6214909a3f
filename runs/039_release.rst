.. ---------------------------------------------------------------------------
.. 039_release.rst
.. Release 1.4 from a clean checkout
.. ---------------------------------------------------------------------------

==========================================
Run 039: release 1.4 from a clean checkout
==========================================

Commit 119ad32 was cloned into an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` ran there with an empty build folder and an empty
home folder, in 60 minutes. It built the current-kit layout from synthesis
to GDS, derived the updated kit, ran the kit-update ECO, synthesized the
changed RTL and made the metal-only change on the ECO's layout, built the
three sets of hand-off views, ran the whole sign-off command with the
release bars on each of the three configurations, and every own check.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alnair_rob_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS alnair_rob_metal_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   equal 05a89217...  build/flow/6_final.def
   equal e16ec3a0...  build/flow/6_final.gds
   equal 555df4d1...  build/eco/6_eco.def
   equal c04ea250...  build/eco/6_eco.gds
   equal e9b29679...  build/metal_eco/6_metal.def
   equal 6b5ca5ab...  build/metal_eco/6_metal.gds
   layout_hashes: PASS (6 files)
   39 passed, 0 failed

The figures repeat those of runs 033, 034 and 037: setup +35.9 ps and hold
+7.5 ps on the current kit, +12.5 ps and +7.5 ps after the ECO, and +12.5
ps and +7.4 ps on the changed layout; power 70.33, 71.69 and 71.69 mW; IR
drop 2.15/2.27%, 2.19/2.34% and 2.19/2.34% (VDD/VSS). The comparison of the
changed layout with run 034 (``scripts/compare_signoff.py`` on this run's
reports) is line for line that of run 037. The changed layout's sign-off
counted 0 cells added or moved and 36 nets rerouted, with its frozen check
against run 034's DEF passing, and its record check matched run 037's
figures in ``runs/signoff.csv``.

The own checks of the change all passed: the changed netlist proved equal
to the changed RTL from reset; the bad case found the nine points of the
change against run 034's netlist and no other; the release 1.4 runs passed
on the routed netlist in four states and failed on run 034's; the floorplan
check held the used spares to the record, the masks check found 13 routing
layers changed and no base or grid layer, and each bad case (a moved cell
for the masks and the record, a changed driver and a low gate limit for the
plan, miswired spares for the floorplan) failed as it must. The frozen
design's suite alone on the changed RTL (``signoff-metal-suite13``) gave
500, 250 and 1000 per 1,000 cycles, a latency of 7 cycles, coverage of
99.78% of lines and 99.52% of branches with the same two points uncovered
as the frozen RTL, and 30 of 30 and 19 of 20 mutants caught, the figures
of release 1.3. With the change's two runs, coverage is 99.89% and 99.76%.
The views of all three layouts read back within 9.5 ps. The lock check is
not applicable in a checkout outside the project's own folder, as in the
releases before. CI on a clean clone of the same commit, with an empty home
folder, passed 24 of 24 steps in 10 minutes.
