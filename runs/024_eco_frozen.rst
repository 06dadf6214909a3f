.. ---------------------------------------------------------------------------
.. 024_eco_frozen.rst
.. Derived kit with dont_use cells, ECO frozen start
.. ---------------------------------------------------------------------------

====================================================
Run 024: derived kit with dont_use, frozen ECO start
====================================================

Runs 022 and 023 left the ECO configuration's frozen item open. The
derivation deleted the banned cells from the derived LEF and Liberty, so the
sign-off command, which reads the frozen start with the configuration's own
kit, stopped on the signed-off DEF (ODB-0092, unknown library cell
SDFHx1_ASAP7_75t_SL). The project therefore froze the ECO against an edited
start, the signed-off DEF with the 34 masters swapped, which on this layout
is byte for byte the ECO's DEF, and the command refused a start that is the
final layout itself. The cause lay in the derivation, not in the command: a
kit update bans a cell by marking it dont_use and keeps its views, so that
every database built before the update still reads.

1. Change
=========

``scripts/derive_kit.py`` now keeps every cell of the kit in the derived LEF
and Liberty and writes ``dont_use : true ;`` into each banned cell of every
Liberty file (107 cells, 321 cell views in the 45 files). The ban list, the
capacitance scaling and the byte-for-byte repeatability of the derivation
are unchanged. ``scripts/check_kit.py`` holds every kit cell present in the
derived views, every banned cell dont_use in every Liberty file, and no
other cell's mark changed from the kit's. The ECO sets the list dont_use
again after reading the libraries and stops if a banned master is left.

``[frozen] start`` in ``signoff/alnair_rob_eco.toml`` is now
``build/flow/6_final.def``, the signed-off DEF as its sign-off judged it,
and ``keep`` is unchanged. The configuration's synthesized netlist is the
signed-off one (``build/flow/1_synth.v``), since the derived Liberty models
its SLVT flip-flops. The edited start, the ``tool:`` row in
``signoff/pending``, the own stand-ins ``check-start``, ``check-start-bad``
and ``check-eco-frozen`` and the swapped copy of the synthesized netlist
were removed.

2. Result
=========

On the layout of release 1.1, ``make eco`` gave a DEF byte-identical to run
022's (SHA-256 ``c2283a18...``), with the same 34 swaps and no repair.

.. code-block:: text

   eco: swapped 34 flip-flops and 0 xp33 cells
   eco: misses setup 0 hold 0 slew 0 capacitance 0 fanout 0
   eco: no repair needed after the swap
   eco: banned instances left 0

   signoff run signoff/alnair_rob_eco.toml --release --out build/kit-helper/signoff-eco
   PASS  frozen       7 of 7 items passed, 233 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS alnair_rob_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

The frozen item's figures agree with the ECO's own record, as the table
below shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen item
     - ECO record (``6_eco.changes.txt``)
   * - Cells resized
     - 34
     - 34 flip-flops swapped, none resized by repair
   * - Cells added, removed
     - 0, 0
     - 0, 0
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 0
     - 0 (no repair)

``check-kit`` passed its 12 checks and ``check-kit-bad`` failed on each of
its six planted faults (a banned cell without the mark, an allowed cell
with it, a banned macro deleted from a LEF, an unscaled capacitance, a
scaled resistance and a dropped list line). ``check-banned`` counted 0
banned instances of 58,884 in the ECO netlist, and 34 in the signed-off
netlist (its bad case).

3. Not checked
==============

This run judged the ECO of the release 1.1 layout, which run 026 replaces.
Its report folder was not kept beyond the session. The derivation checks
for an existing dont_use anywhere in a cell group, not at cell level alone,
which is safe on this kit because no pin carries one.
