.. ---------------------------------------------------------------------------
.. 065_layouts_fifo_read.rst
.. Six layouts laid out again with the FIFO read mended
.. ---------------------------------------------------------------------------

=====================================================
Run 065: the six layouts with the repeated FIFO read
=====================================================

Every layout was laid out again from the RTL with the repeated FIFO read
(run 064, specification, section 10.5), with its unchanged limits, bench,
outline and pins, and the whole sign-off command ran on each with
``--record``. The first layouts, on the settings of release 1.8, missed in
the places below, and each miss was traced and mended in the settings
before the next layout.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Layout
     - Miss, as the report gave it
     - Cause and mend
   * - current kit, kit-update ECO
     - electrical: slew on 16 pins of the scan_en tree, 0.3375 ns against
       0.32 (58 pins, 0.355 ns after the ECO)
     - both modes hold scan_en constant, so no repair saw the tree; the
       route stage and the ECO stage now repair it with the case analysis
       lifted (9 buffers, 12 resized cells), in every layout
   * - recovery
     - the ECO stage stopped in its scan-tree step: the estimate on the
       global routes found 143 nets whose pins had left their routes
     - the power recovery resized 1,949 cells this time; the step now
       closes the incremental routing session and opens it again first
   * - 1,200 MHz grade
     - slack: hold at FF -1.2 ps, write pointer to a FIFO macro's write
       address pin, 1 endpoint (the ECO stage's extraction read +0.9 ps)
     - the grade's ECO stage repairs hold below 5 ps: 601 hold buffers,
       7 resized cells, +11.1 ps in the flow
   * - current kit (own check)
     - instances of the function 53,258, 11.0% over 48,000 (52,747 in
       release 1.3)
     - synthesis gave 285 cells more and hold repair 6,912 buffers; hold
       repair now takes the HB delay cells as in the other layouts (5,701);
       setup repair held off the pass-through's stage 1 nets was tried and
       changed nothing, so it was taken out
   * - kit-update ECO, metal change
     - clocks: slew at TT 60.9 ps against 60, u_bitmap.half_data_q[10]/CLK,
       2 pins
     - six registers of one gated branch spread over 69 um on the branch's
       root buffer alone (56.0 ps on the current kit); the current-kit trees
       are built to 45 ps (32.5 ps at worst after it), the other layouts'
       keep 50 ps
   * - kit-update ECO
     - frozen: placement, 1 change, rebuffer18209 moved from x = 86.454 to
       86.238 um
     - the ECO's setup repair sized it from BUFx3 to BUFx6f and the
       legalizer moved it one site; listed in the configuration's frozen
       exceptions with that reason
   * - metal change
     - the planner refused the change's points: five drivers of run 034's
       netlist no longer exist
     - the points were found again by their meaning (below); later the
       OR4 of read_n was an OR4x2 after the ECO, and its master was updated
   * - recovery, derivative
     - crossings: the chain-end entry names a flop that no longer ends
       chain 0 (and 1)
     - the entries name the new last flops from the tree stage's chain list
   * - current kit (CI's floorplan check on the final DEF)
     - port buffer: wcmd_ready (east) has no port buffer, its only load is
       hold19719 (HB1xp67)
     - hold repair now keeps off the nets between the ports and their
       buffers in every layout but the grade, as the recovery's settings did
   * - recovery (CI's floorplan check on the placed DEF)
     - spare reach: worst 11.50 um from load_slew25437 to its nearest NAND2
       spare, limit 11.29 um
     - a placement step moves a cell beyond the reach towards the spare, to
       0.5 um inside it (one cell moved, worst 11.15 um), in the recovery
       and the derivative

The metal change's points were found by simulating the kit-update ECO's
netlist, cell by cell from its Liberty functions, on 1,024 random register
states, and comparing each net with the RTL's function of the same
registers (class_index, class_kind, class_valid, occupancy, high_water,
class_context, the reset synchronizer and the command words of the
configuration unit). The limit-index decode was checked the same way with
forced command words: with the AND5's pin on the index-clear input, index
3 of both limit opcodes gives the command kind of index 2 and no other
command changes. The equivalence run then proved the changed netlist equal
to the changed RTL from reset, and its bad case found the change's nine
points and no other.

Three sign-off runs were killed by the machine for lack of memory while
five ran at once, and their logs stop without a verdict; they were run
again, at most two at a time. The metal change's first full run ended with
its equivalence check undecided on two ICRC registers
(u_ingress.u_icrc.stage1_partial[127] and [63]) while four runs shared the
cores; its later run and the release run decide it (run 066).

The recovery's standard-cell power rose from 40.94 to 41.80 mW. Its
synthesis gave 220 cells more (36,524), its layout 765 more placed cells
(50,364) and 75.8 um2 more (7,590.2 um2), and its power recovery resized
1,949 cells where it changed none in run 062. The macro models' unknown
read word, which the workload's simulation draws at random after each edge
without a read, is part of the rise: on a trial layout of the recovery the
power check read 67.893 mW with the new models and 67.751 mW with models
that hold their word, 0.14 mW. The figure stands in the goal's pending row.

The last two mends (port nets and reach moves) changed the current-kit,
ECO, metal-change and recovery layouts once more, after their record runs.
Those four final layouts were signed off by run 066 alone, whose record
check found their figures within 2% of the rows written here. The figures
of the final layouts against release 1.8's are below (run 066, and run 065
for the grade and the derivative, whose layouts did not change again).

.. code-block:: text

   layout          setup, SS    hold, FF    cell power   cell area    instances
                   1.8 / 1.9    1.8 / 1.9   1.8 / 1.9    1.8 / 1.9    1.8 / 1.9
   current kit     +35.9/+19.5  +7.5/+10.5  44.2/42.29   8011.6/7925.9  52747/52518
   kit-update ECO  +12.5/+11.7  +7.5/+8.6   45.40/43.51  8011.6/7926.6  52747/52526
   grade           +32.6/+36.4  +9.0/+10.5  45.40/46.14  7799.8/7841.9  51377/51649
   recovery        +55.4/+42.4  +10.4/+11.8 40.94/41.73  7514.4/7575.0  46875/47799
   derivative      +47.7/+34.2  +9.7/+10.9  40.46/40.42  6820.2/6793.7  42303/42113

Not run here: the own checks of the final layouts, which run 066 ran; the
layouts of releases 1.3 to 1.8, which build from their release commits.
