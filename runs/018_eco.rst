.. ---------------------------------------------------------------------------
.. 018_eco.rst
.. Kit-update ECO on the signed-off layout
.. ---------------------------------------------------------------------------

==========================================
Run 018: kit-update ECO and its sign-off
==========================================

The ECO (``make eco``, ``flow/eco.tcl``) ran on the signed-off database of
run 013 (final DEF ``11eaafab...``, the baseline of run 016) with the kit
that ``scripts/derive_kit.py`` derives: 90 xp33 cells and 17 SLVT
flip-flops banned, every routing capacitance of the extraction rules and
the RC estimates times 1.1. ``signoff run signoff/alnair_rob_eco.toml
--record`` then judged the result at commit 054568c, and ended in SIGNOFF
PASS, with the frozen check holding ports, pins, pin order, outline, logic,
placement and the clock tree to the swapped start.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS alnair_rob_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The record check was not applicable only in this first run, which wrote the
ECO's 22 figures into ``runs/signoff.csv``.

1. Swap and repair
==================

The signed-off netlist held no xp33 cell, since the dont-use lists bar every
fractional drive, and 34 SLVT flip-flops. Each flip-flop took the LVT cell
of the same drive, as below (``build/eco/6_eco.swaps.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - From
     - To
     - Instances
   * - SDFHx1_ASAP7_75t_SL
     - SDFHx1_ASAP7_75t_L
     - 21
   * - SDFHx2_ASAP7_75t_SL
     - SDFHx2_ASAP7_75t_L
     - 10
   * - SDFHx3_ASAP7_75t_SL
     - SDFHx3_ASAP7_75t_L
     - 2
   * - DFFASRHQNx1_ASAP7_75t_SL
     - DFFASRHQNx1_ASAP7_75t_L
     - 1

The swapped layout was then timed with the derived extraction in both modes
at SS and FF. Setup at SS fell from +47.4 to +16.4 ps in the flow's timing,
hold at FF stayed at +10.3 ps, and no capacitance or fanout limit was missed.
One slew limit was: the port buffer of ``scan_out[1]`` (output1547, BUFx2)
drives 29.6 fF of wire to the east edge from (90, 9) um, and its output slew
at SS rose to 325.5 ps against the Liberty limit of 320 ps. At sign-off on
the current kit it had been inside the limit. Only ``repair_design`` ran, with
the port buffers free to change size, and it resized that buffer in place
from RVT to SLVT of the same drive and footprint. No cell moved, no fill was
taken out, and the buffer's two nets were routed again with no violation.
Setup and hold repair found nothing to do and did not run.

The ECO's changes are counted below (``build/eco/6_eco.changes.txt``).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Change
     - Instances
     - Cause
   * - swapped, xp33
     - 0
     - none in the netlist
   * - swapped, SLVT flip-flops
     - 34
     - the ban
   * - resized
     - 1
     - slew
   * - added
     - 0
     -
   * - removed
     - 0
     -
   * - nets routed again
     - 2
     - the resized buffer's

The ECO netlist holds no banned instance (``check-banned``: 0 of 57,888),
the fourteen macros keep their origins and orientations (``check-macros``),
and the frozen start differs from the signed-off DEF in the 34 swapped
masters alone (``check-start``).

2. Before and after
===================

The figures below come from the sign-off reports of run 016 (before, current
kit, commit 1fe1db1) and of this run (after, updated kit, commit 054568c),
through ``scripts/compare_signoff.py``. TNS sums the negative slack of every
endpoint of the command's timing facts. Power is at TT over the workload's
long-packet window.

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    47.4    30.7    -16.8
   setup TNS, func, SS   ps    0.0     0.0     +0.0
   setup WNS, shift, SS  ps    3546.9  3535.8  -11.1
   setup TNS, shift, SS  ps    0.0     0.0     +0.0
   hold WNS, func, FF    ps    9.6     9.8     +0.2
   hold TNS, func, FF    ps    0.0     0.0     +0.0
   hold WNS, shift, FF   ps    9.6     9.8     +0.2
   hold TNS, shift, FF   ps    0.0     0.0     +0.0
   IR drop, VDD          %     2.27    2.31    +0.03
   IR drop, VDD          mV    15.9    16.1    +0.2
   IR drop, VSS          %     2.44    2.50    +0.06
   IR drop, VSS          mV    17.1    17.5    +0.4
   total power           mW    68.43   69.67   +1.24
   leakage power         mW    0.062   0.061   -0.001
   macro power           mW    26.15   26.29   +0.14
   cell area             um2   7543.3  7543.3  +0.0
   placed cells                51250   51250   +0
   wire length           um    609816  609818  +1
   wire capacitance      pF    102.41  112.66  +10.25

Setup lost 16.8 ps at SS. The wire capacitance rose by the full 10%, and the
34 flip-flops that were SLVT sat on the most critical paths, whose launch is
now slower. Hold at FF gained 0.2 ps. The clock trees' insertion at SS rose
by about 8 ps on clk_core (256.4 to 264.3 ps mean) and 5 ps on clk_tx, with
skew 29.9 and 15.8 ps (flow's clock report, ``build/eco/6_eco.clocks.txt``).
The SLVT share fell from 7.4% to 7.3% (own ``check-design-eco``: 3,750 of
51,250), and the cell area is unchanged.

3. Worst paths against the baseline
===================================

The ten worst setup endpoints of func at SS after the ECO are below
(``scripts/worst_paths.py`` on this run). The same bitmap, pool and
classifier endpoints lead as in run 016, and the ICRC tree's first stage
joins the ten. The bitmap's update word now comes first (+30.7 ps, from
+61.6), since the run-length registers that launch it (``run_length_q[0]``
and ``[1]``) are among the swapped flip-flops.

.. code-block:: text

   Setup, func, SS: ten worst endpoints
   ------------------------------------

   check  slack_ps  clock     startpoint                                  endpoint                                          units
   setup  30.7      clk_core  u_bitmap.run_length_q[0]$_DFFE_PP_/QN       u_bitmap.update_word[206]$_DFFE_PP_/D             u_bitmap > u_bitmap
   setup  37.7      clk_core  u_bitmap.word_rotated[0]$_DFFE_PP_/QN       u_pool.occupancy[14]$_SDFF_PP0_/D                 u_bitmap > u_pool
   setup  43.4      clk_core  u_classifier.class_context[4]$_DFFE_PP_/QN  u_classifier.search_code[2]$_DFFE_PP_/D           u_classifier > u_classifier
   setup  46.5      clk_core  u_bitmap.run_length_q[2]$_DFFE_PP_/QN       u_classifier.update_context[127]$_DFFE_PP_/D      u_bitmap > u_classifier
   setup  48.4      clk_core  u_ingress.beat_keep[55]$_DFFE_PP_/QN        u_ingress.u_icrc.stage1_partial[3]$_DFFE_PP_/D    u_ingress > u_ingress
   setup  50.8      clk_core  u_bitmap.word_rotated[0]$_DFFE_PP_/QN       u_pool.occupancy[15]$_SDFF_PP0_/D                 u_bitmap > u_pool
   setup  55.4      clk_core  u_ingress.beat_keep[55]$_DFFE_PP_/QN        u_ingress.u_icrc.stage1_partial[15]$_DFFE_PP_/D   u_ingress > u_ingress
   setup  55.7      clk_core  u_ingress.beat_keep[57]$_DFFE_PP_/QN        u_ingress.u_icrc.stage1_partial[123]$_DFFE_PP_/D  u_ingress > u_ingress
   setup  56.4      clk_core  u_ingress.beat_keep[57]$_DFFE_PP_/QN        u_ingress.u_icrc.stage1_partial[105]$_DFFE_PP_/D  u_ingress > u_ingress
   setup  57.0      clk_core  u_ingress.beat_keep[55]$_DFFE_PP_/QN        u_ingress.u_icrc.stage1_partial[79]$_DFFE_PP_/D   u_ingress > u_ingress

The ten worst hold endpoints of func at FF are below. They are the same
scan-in hops as in run 016, each 0.1 to 0.7 ps better. Shift gives the same
list. The worst removal, the core reset synchronizer in shift at FF, moved
from +16.2 to +17.4 ps.

.. code-block:: text

   Hold, func, FF: ten worst endpoints
   -----------------------------------

   check  slack_ps  clock     startpoint                                 endpoint                                               units
   hold   9.8       clk_core  u_ingress.info[1][13]$_DFFE_PP_/QN         u_ingress.info[2][2]$_DFFE_PP_/SI                      u_ingress > u_ingress
   hold   9.9       clk_core  u_egress.output_data[463]$_DFF_P_/QN       u_egress.output_data[248]$_DFF_P_/SI                   u_egress > u_egress
   hold   10.4      clk_core  u_drain.queue[1][92]$_DFFE_PP_/QN          u_config.low_command[1]$_DFF_P_/SI                     u_drain > u_config
   hold   10.5      clk_core  u_events.g_entry[0].entry[149]$_DFF_P_/QN  u_classifier.update_context[114]$_DFFE_PP_/SI          u_events > u_classifier
   hold   10.5      clk_core  u_egress.output_data[479]$_DFF_P_/QN       u_egress.output_data[476]$_DFF_P_/SI                   u_egress > u_egress
   hold   10.9      clk_core  u_ingress.beat_data[472]$_DFFE_PP_/QN      u_ingress.beat_data[477]$_DFFE_PP_/SI                  u_ingress > u_ingress
   hold   10.9      clk_core  u_events.g_entry[0].entry[152]$_DFF_P_/QN  u_classifier.search_place_upper_next[21]$_DFFE_PP_/SI  u_events > u_classifier
   hold   11.0      clk_core  u_egress.output_data[76]$_DFF_P_/QN        u_egress.output_data[74]$_DFF_P_/SI                    u_egress > u_egress
   hold   11.0      clk_core  u_drain.cp_dst_q[35]$_DFFE_PP_/QN          u_drain.cp_dst_q[29]$_DFFE_PP_/SI                      u_drain > u_drain
   hold   11.0      clk_core  u_egress.read_control_q[0]$_DFFE_PP_/QN    u_egress.g_job_entry[6].entry[3]$_DFF_P_/SI            u_egress > u_egress

Within 15 ps of a hold miss there are now 414 endpoints in each mode, against
462 in run 016: 384 on clk_core and 30 on clk_tx. Of the endpoints that were
within 15 ps in run 016, 27 in each mode lost hold slack, by at most 0.8 ps,
and the rest gained or kept theirs, so on these short paths the 10% wire
capacitance added more data delay than the slower clock wires took.

4. Not checked here
===================

The hold window figures and the worst paths are those of the command's own
extraction, one set of RC rules for SS, TT and FF. The macros' views are
typical only, so the macro power and the IR figures that include it remain
estimates, as on the current kit. The own checks on the ECO layout (scan
shift, four-state, equivalence with the RTL, read-back of the views) are run
by ``make signoff`` and recorded with it.
