.. ---------------------------------------------------------------------------
.. 067_layouts_held_entry.rst
.. Skipped beats freed with a held one, and six layouts
.. ---------------------------------------------------------------------------

=====================================================================
Run 067: skipped beats freed with a held one, and the six layouts
=====================================================================

Release 1.9 read a held FIFO word again on every held cycle and freed its
entry when the coarse register took it, but a dropped packet (or one with
L = 0) queued behind the held beat was still skipped during the hold, and
its beats were freed at once. Those beats lie after the held entry in the
ring, so the next packet's beat could be written into the held entry, and
the repeated read sent it as write data. The locked bench's new held-beat
case of test=backpressure shows it. The FIFO now counts the beats skipped
while a read entry is outstanding and frees them together with it
(specification, section 10.5).

.. code-block:: text

   before the change (clean checkout of 8962e6c with the locked bench)
   FAIL  bench  12 of 14 items passed
     fail run/test=backpressure: write data for QP 62 PSN 0x000006:
          byte 216 expected 0x36, seen 0xaa
     fail run/test=backpressure,seed=2: write data for QP 62 PSN 0x000006:
          byte 216 expected 0xcd, seen 0x38
   (release 1.4's bench: 14 of 16, the derivative's: 15 of 16, same case)

   after the change
   PASS  bench  14 of 14 (release 1.4's 16 of 16, the derivative's 16 of 16)
   figures 500, 250, 1000 beats, 7 cycles, as before
   PASS  coverage, mutants (survivor 102 as before), on the frozen design and
         the derivative

Every layout was then laid out again with its unchanged limits, bench,
outline and pins, and the whole sign-off command ran on each with
``--record``. The misses and their mends are below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Layout
     - Miss, as the report gave it
     - Cause and mend
   * - metal change
     - the planner refused the change's points: eight drivers and two moved
       instances of the netlist no longer exist
     - ``scripts/find_points.py`` (``make metal-points``) matched each point
       on the new netlist by its function of the registers on 4,096 random
       states; the equivalence run proves the changed layout equal to the
       changed RTL
   * - current kit, ECO, metal change, grade, recovery, derivative
     - crossings: the chain-end entry names a flop that no longer ends the
       first chain (and the second in the derivative)
     - the entries name the new last flops, traced from scan_out back
       through each netlist
   * - kit-update ECO
     - frozen: the exception names rebuffer18209, which no change matches
     - the ECO no longer moves a cell, and the exception is taken out
   * - 1,200 MHz grade (own check)
     - instances of the function 52,960, 10.3% over 48,000
     - 6,621 hold cells, 1,651 of them on the rx_tdata input registers
       (953 in the current kit); hold repair before the ECO stage keeps 8 ps
       of margin: 52,483 (+9.3%)
   * - recovery (own check)
     - tree: clk_core mean latency at SS 301.1 ps, limit 300 ps
     - the BUFx8 roots of the gated branches slow them; a BUFx12 gives
       297.9 ps
   * - recovery (own check)
     - read-back: 428 clk_tx ports 11.2 ps off in both modes at SS
     - the clk_tx registers fall into two groups either side of the mean,
       and the port drivers moved the hand-off SDC's reference register to
       the other group; the reference is now picked in a session of the
       whole SDC, as the read-back's reference reads it
   * - current kit, ECO, metal change, grade (own check)
     - read-back: header input setup, model up to 12.9 ps pessimistic
       (hdr_config, hdr_qpn[6], [7])
     - the router's timing model took two paths of one port that rejoin at
       a gate 66 ps apart as switching together; the views and the
       read-back now time gate inputs one by one, as the sign-off timer
       does (worst difference 0.8 ps)

The figures of the final layouts against release 1.9's are below (run 067,
the command's figures; instances from the own design check).

.. code-block:: text

   layout          setup, SS    hold, FF     cell power   cell area      instances
                   1.9 / 1.10   1.9 / 1.10   1.9 / 1.10   1.9 / 1.10     1.9 / 1.10
   current kit     +19.5/+30.3  +10.5/+8.9   42.29/42.16  7925.9/7778.9  52518/50866
   kit-update ECO  +11.7/+11.0  +8.6/+9.3    43.51/43.37  7926.6/7778.9  52526/50866
   metal change    +11.7/+11.1  +8.6/+9.3    43.51/43.37  7926.6/7778.9  52526/50866
   grade           +36.4/+32.9  +10.5/+8.9   46.14/46.83  7841.9/7919.2  51649/52483
   recovery        +42.4/+37.5  +11.8/+12.4  41.73/41.42  7575.0/7574.6  47799/48071
   derivative      +34.2/+41.5  +10.9/+11.0  40.42/40.54  6793.7/6829.0  42113/42095

The current kit, the ECO, the grade and the derivative end in SIGNOFF PASS;
the metal change is OPEN on its equivalence check alone, which left 113
ICRC registers undecided this time (two in run 066), and the recovery is
OPEN on its power goal alone (41.42 mW against 40.8). The global routes
leave 17 gcell edges over their adjusted capacity in the current kit, 19 in
the grade, 10 in the recovery and 5 in the derivative, and detailed routing
ends with no violation in each.

Not run here: the release bars, which run 068 adds on a clean checkout; the
layouts of releases 1.3 to 1.9, which build from their release commits.
