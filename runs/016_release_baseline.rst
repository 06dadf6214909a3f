.. ---------------------------------------------------------------------------
.. 016_release_baseline.rst
.. Release bars and worst paths of the signed-off layout
.. ---------------------------------------------------------------------------

==================================================
Run 016: release bars and the ECO's baseline
==================================================

The sign-off command ran with ``--release`` at commit 1fe1db1, on the layout
of run 013, after the outline goal had moved into the locked limits. Its
input record holds the final DEF by its SHA-256 (``11eaafab...``), which is
the DEF that the flow has rebuilt byte for byte since run 013 and the start
database of the kit-update ECO. The verdict is taken from its log.

.. code-block:: text

   signoff run signoff/alnair_rob.toml --release --out build/signoff-release
   PASS  goals        6 of 6 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS alnair_rob: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The release bars hold nothing open. The checks that do not apply are the same
as in run 014: frozen (this configuration has no start database), antenna
(the kit has no antenna rules), rebuilt (no hand-off view is committed),
levels (no hardened partition) and faults (no project fault is listed).

1. Worst paths
==============

The tables below were written by ``scripts/worst_paths.py`` from the
command's own timing facts of this run (``timing/MODE/CORNER/sta.tsv``).
Slacks are in ps. The units are those of the startpoint and the endpoint,
where "top" is a buffer that repair or the clock tree put at the top level.

.. code-block:: text

   worst func FF: setup 254.3 ps, hold 9.6 ps
   worst func SS: setup 47.4 ps, hold 29.9 ps
   worst shift FF: setup 3755.8 ps, hold 9.6 ps
   worst shift SS: setup 3546.9 ps, hold 29.9 ps

   Setup, func, SS: ten worst endpoints
   ------------------------------------

   check  slack_ps  clock     startpoint                                  endpoint                                         units
   setup  47.4      clk_core  u_bitmap.word_rotated[0]$_DFFE_PP_/QN       u_pool.occupancy[14]$_SDFF_PP0_/D                u_bitmap > u_pool
   setup  56.8      clk_core  u_bitmap.run_length_q[2]$_DFFE_PP_/QN       u_classifier.update_context[127]$_DFFE_PP_/D     u_bitmap > u_classifier
   setup  58.1      clk_core  u_classifier.class_context[4]$_DFFE_PP_/QN  u_classifier.search_code[2]$_DFFE_PP_/D          u_classifier > u_classifier
   setup  60.7      clk_core  u_bitmap.word_rotated[0]$_DFFE_PP_/QN       u_pool.occupancy[15]$_SDFF_PP0_/D                u_bitmap > u_pool
   setup  61.6      clk_core  u_bitmap.run_length_q[2]$_DFFE_PP_/QN       u_bitmap.update_word[206]$_DFFE_PP_/D            u_bitmap > u_bitmap
   setup  63.0      clk_core  u_drain.cp_dst_q[0]$_DFFE_PP_/QN            u_drain.cp_dst_q[51]$_DFFE_PP_/D                 u_drain > u_drain
   setup  68.0      clk_core  u_bitmap.run_length_q[2]$_DFFE_PP_/QN       u_classifier.update_context[102]$_DFFE_PP_/D     u_bitmap > u_classifier
   setup  68.2      clk_core  u_ingress.beat_keep[25]$_DFFE_PP_/QN        u_ingress.u_icrc.stage1_partial[15]$_DFFE_PP_/D  u_ingress > u_ingress
   setup  68.6      clk_core  u_bitmap.run_length_q[2]$_DFFE_PP_/QN       u_classifier.update_context[101]$_DFFE_PP_/D     u_bitmap > u_classifier
   setup  71.1      clk_core  u_ingress.beat_keep[40]$_DFFE_PP_/QN        u_ingress.u_icrc.stage1_partial[60]$_DFFE_PP_/D  u_ingress > u_ingress

   Hold, func, FF: ten worst endpoints
   -----------------------------------

   check  slack_ps  clock     startpoint                                 endpoint                                               units
   hold   9.6       clk_core  u_ingress.info[1][13]$_DFFE_PP_/QN         u_ingress.info[2][2]$_DFFE_PP_/SI                      u_ingress > u_ingress
   hold   9.8       clk_core  u_egress.output_data[463]$_DFF_P_/QN       u_egress.output_data[248]$_DFF_P_/SI                   u_egress > u_egress
   hold   10.1      clk_core  u_events.g_entry[0].entry[149]$_DFF_P_/QN  u_classifier.update_context[114]$_DFFE_PP_/SI          u_events > u_classifier
   hold   10.4      clk_core  u_events.g_entry[0].entry[152]$_DFF_P_/QN  u_classifier.search_place_upper_next[21]$_DFFE_PP_/SI  u_events > u_classifier
   hold   10.5      clk_core  u_egress.output_data[479]$_DFF_P_/QN       u_egress.output_data[476]$_DFF_P_/SI                   u_egress > u_egress
   hold   10.8      clk_core  u_drain.cp_dst_q[35]$_DFFE_PP_/QN          u_drain.cp_dst_q[29]$_DFFE_PP_/SI                      u_drain > u_drain
   hold   10.8      clk_core  u_drain.queue[1][92]$_DFFE_PP_/QN          u_config.low_command[1]$_DFF_P_/SI                     u_drain > u_config
   hold   10.8      clk_core  u_ingress.beat_data[472]$_DFFE_PP_/QN      u_ingress.beat_data[477]$_DFFE_PP_/SI                  u_ingress > u_ingress
   hold   10.8      clk_core  u_egress.output_data[76]$_DFF_P_/QN        u_egress.output_data[74]$_DFF_P_/SI                    u_egress > u_egress
   hold   10.9      clk_core  u_ingress.beat_keep[58]$_DFFE_PP_/QN       u_ingress.beat_keep[56]$_DFFE_PP_/SI                   u_ingress > u_ingress

   Hold, shift, FF: ten worst endpoints
   ------------------------------------

   check  slack_ps  clock     startpoint                                 endpoint                                               units
   hold   9.6       clk_core  u_ingress.info[1][13]$_DFFE_PP_/QN         u_ingress.info[2][2]$_DFFE_PP_/SI                      u_ingress > u_ingress
   hold   9.8       clk_core  u_egress.output_data[463]$_DFF_P_/QN       u_egress.output_data[248]$_DFF_P_/SI                   u_egress > u_egress
   hold   10.1      clk_core  u_events.g_entry[0].entry[149]$_DFF_P_/QN  u_classifier.update_context[114]$_DFFE_PP_/SI          u_events > u_classifier
   hold   10.4      clk_core  u_events.g_entry[0].entry[152]$_DFF_P_/QN  u_classifier.search_place_upper_next[21]$_DFFE_PP_/SI  u_events > u_classifier
   hold   10.5      clk_core  u_egress.output_data[479]$_DFF_P_/QN       u_egress.output_data[476]$_DFF_P_/SI                   u_egress > u_egress
   hold   10.8      clk_core  u_drain.cp_dst_q[35]$_DFFE_PP_/QN          u_drain.cp_dst_q[29]$_DFFE_PP_/SI                      u_drain > u_drain
   hold   10.8      clk_core  u_drain.queue[1][92]$_DFFE_PP_/QN          u_config.low_command[1]$_DFF_P_/SI                     u_drain > u_config
   hold   10.8      clk_core  u_ingress.beat_data[472]$_DFFE_PP_/QN      u_ingress.beat_data[477]$_DFFE_PP_/SI                  u_ingress > u_ingress
   hold   10.8      clk_core  u_egress.output_data[76]$_DFF_P_/QN        u_egress.output_data[74]$_DFF_P_/SI                    u_egress > u_egress
   hold   10.9      clk_core  u_ingress.beat_keep[58]$_DFFE_PP_/QN       u_ingress.beat_keep[56]$_DFFE_PP_/SI                   u_ingress > u_ingress

   Recovery and removal: worst of each mode and corner
   ---------------------------------------------------

   mode   corner  check     slack_ps  clock     startpoint  endpoint                                     units
   func   FF      recovery  827.9     clk_tx    rst_tx_n    u_tx_reset_sync.stage1_q$_DFF_PN0_/RESETN    port > u_tx_reset_sync
   func   SS      recovery  754.7     clk_tx    rst_tx_n    u_tx_reset_sync.stage1_q$_DFF_PN0_/RESETN    port > u_tx_reset_sync
   shift  FF      recovery  6878.6    clk_core  rst_core_n  u_core_reset_sync.stage2_q$_DFF_PN0_/RESETN  port > u_core_reset_sync
   shift  FF      removal   16.2      clk_core  rst_core_n  u_core_reset_sync.stage1_q$_DFF_PN0_/RESETN  port > u_core_reset_sync
   shift  SS      recovery  6786.5    clk_core  rst_core_n  u_core_reset_sync.stage2_q$_DFF_PN0_/RESETN  port > u_core_reset_sync
   shift  SS      removal   53.9      clk_core  rst_core_n  u_core_reset_sync.stage1_q$_DFF_PN0_/RESETN  port > u_core_reset_sync


2. Clock trees
==============

Skew and insertion delay of both trees, from the final stage's clock report
(``report_clocks`` in ``flow/report.tcl``) on the same database with the
flow's extraction. Latency is the capture latency at each register's data
pin, in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Clock pins
     - Latency
     - Mean
     - Skew
   * - SS
     - clk_core
     - 16,282
     - 248.8 to 276.4
     - 256.4
     - 27.6
   * - SS
     - clk_tx
     - 2,303
     - 150.7 to 166.0
     - 157.6
     - 15.3
   * - FF
     - clk_core
     - 16,282
     - 149.0 to 168.2
     - 154.1
     - 19.1
   * - FF
     - clk_tx
     - 2,303
     - 86.9 to 101.0
     - 94.5
     - 14.1

3. Hold within 15 ps
====================

Hold at FF is +9.6 ps, on the flow's 10 ps repair margin, so many endpoints
sit just above the margin where repair left them. The ones within 15 ps of a
hold miss are counted below by mode, clock and the unit of the endpoint.
Each mode has 462 of them: 432 on clk_core and 30 on clk_tx. Of the 462, 426
are scan-in (SI) pins of the chains, whose paths are short flop-to-flop hops,
and 36 are functional D pins. Func has no removal check. In shift the reset
synchronizer's removal check is the closest at +16.2 ps. The full list, with start and end of each path, is in
``runs/016_hold_window.txt``, written by the same script from this run.

.. code-block:: text

   mode   corner  clock     unit          endpoints
   func   FF      clk_core  u_bitmap      35
   func   FF      clk_core  u_classifier  17
   func   FF      clk_core  u_config      5
   func   FF      clk_core  u_drain       29
   func   FF      clk_core  u_egress      268
   func   FF      clk_core  u_events      53
   func   FF      clk_core  u_ingress     25
   func   FF      clk_tx    u_passthru    30
   shift  FF      clk_core  u_bitmap      35
   shift  FF      clk_core  u_classifier  17
   shift  FF      clk_core  u_config      5
   shift  FF      clk_core  u_drain       29
   shift  FF      clk_core  u_egress      268
   shift  FF      clk_core  u_events      53
   shift  FF      clk_core  u_ingress     25
   shift  FF      clk_tx    u_passthru    30

The kit-update ECO raises every routing layer's capacitance by 10% and
replaces the SLVT flip-flops by slower LVT ones, which moves these endpoints
in both directions. Its record compares them with this run.
