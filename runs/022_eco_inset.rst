.. ---------------------------------------------------------------------------
.. 022_eco_inset.rst
.. Kit-update ECO on the inset layout
.. ---------------------------------------------------------------------------

=========================================
Run 022: kit-update ECO on the inset core
=========================================

The ECO (``make eco``, ``flow/eco.tcl``) and the kit derivation ran
unchanged on the signed-off database of run 021. The netlist held 34 SLVT
flip-flops and no xp33 cell, and each flip-flop took the LVT cell of the
same drive. After the swap, timing with the derived extraction found no
miss of any kind, so the ECO added, resized and removed nothing and
rerouted no net.

.. code-block:: text

   eco: swapped 34 flip-flops and 0 xp33 cells
   eco: misses setup 0 hold 0 slew 0 capacitance 0 fanout 0
   eco: no repair needed after the swap

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Change
     - Run 018
     - Run 022
   * - Flip-flops swapped SLVT to LVT
     - 34
     - 34 (1 DFFASRHQNx1, 21 SDFHx1, 10 SDFHx2, 2 SDFHx3)
   * - Cells resized
     - 1 (port buffer of ``scan_out[1]``, BUFx2 R to SL)
     - 0
   * - Cells added or removed
     - 0
     - 0
   * - Nets rerouted
     - 2
     - 0

The ECO of run 018 resized one cell because the ``scan_out[1]`` port buffer
stood 180 um from its pin, and the 10% of added capacitance pushed the slew
at the pin to 325.5 ps, over 320 ps. That buffer now stands 0.37 um from its
pin, and no net of the inset layout comes near a limit, so the same rule
leaves it alone. check-banned finds 0 banned instances of 58,884, and
check-macros finds all 14 macros at the origins and orientations of run
021.

1. Sign-off
===========

The first run with the release bars failed on two items: the record
(total power 71.20 against the 69.67 mW of run 018) and the frozen check,
which refused its start.

.. code-block:: text

   signoff run signoff/alnair_rob_eco.toml --release --out build/signoff-eco-r021
   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   FAIL  record       23 of 24 items passed
           fail power_mw: 71.195, recorded as 69.67 (within 1.39)

The frozen start is the signed-off DEF with the banned masters swapped,
written by the ECO before any repair, because the command reads a start
with the derived LEFs, which lack those masters. With no repair, the ECO's
DEF is that start, byte for byte. The signed-off DEF itself stops the
command at its first SLVT flip-flop (ODB-0092, unknown library cell
SDFHx1_ASAP7_75t_SL), the signed-off database is of a newer schema than the
command reads (0.139 against 0.129), and the signed-off netlist as a start
loads those flip-flops without a model, so logic and clock tree then differ
at 5,490 and 146 points. The item stands in ``signoff/pending`` with a
``tool:`` reason, and ``check-eco-frozen`` holds the ECO's DEF to the
signed-off DEF instead: they differ in the 34 swapped masters alone, so
ports, pins, pin order, outline, placement, wiring and the clock tree are
unchanged. The figures were recorded in a run of their own, whose verdict
is open on that item alone.

.. code-block:: text

   signoff run signoff/alnair_rob_eco.toml --record --out build/signoff-eco-r022
   SIGNOFF OPEN alnair_rob_eco (not signed off): 28 passed; open: frozen;
   not applicable: antenna, rebuilt, levels, faults, record
   start_layout     1769045 lines, 34 swapped masters, 0 other differences  PASS

2. Before and after
===================

The table below compares the sign-off reports of the base (run 021) and of
the ECO, written by ``scripts/compare_signoff.py``.

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    40.0    14.2    -25.8
   setup TNS, func, SS   ps    0.0     0.0     +0.0
   setup WNS, shift, SS  ps    3519.0  3505.6  -13.4
   setup TNS, shift, SS  ps    0.0     0.0     +0.0
   hold WNS, func, FF    ps    7.4     8.2     +0.8
   hold TNS, func, FF    ps    0.0     0.0     +0.0
   hold WNS, shift, FF   ps    7.4     8.2     +0.8
   hold TNS, shift, FF   ps    0.0     0.0     +0.0
   IR drop, VDD          %     2.40    2.43    +0.03
   IR drop, VDD          mV    16.8    17.0    +0.2
   IR drop, VSS          %     2.77    2.86    +0.09
   IR drop, VSS          mV    19.4    20.0    +0.6
   total power           mW    69.85   71.19   +1.35
   leakage power         mW    0.042   0.042   -0.001
   macro power           mW    26.15   26.29   +0.14
   cell area             um2   7616.2  7616.2  +0.0
   placed cells                52300   52300   +0
   wire length           um    618433  618433  +0
   wire capacitance      pF    105.90  116.49  +10.59

The added capacitance costs 25.8 ps of setup on the worst ICRC and bitmap
paths and 1.35 mW of switching power. Hold gained 0.8 ps. Against the ECO of
release 1.0 (run 018), the figures compare as below.

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    30.7    14.2    -16.5
   setup TNS, func, SS   ps    0.0     0.0     +0.0
   setup WNS, shift, SS  ps    3535.8  3505.6  -30.2
   setup TNS, shift, SS  ps    0.0     0.0     +0.0
   hold WNS, func, FF    ps    9.8     8.2     -1.6
   hold TNS, func, FF    ps    0.0     0.0     +0.0
   hold WNS, shift, FF   ps    9.8     8.2     -1.6
   hold TNS, shift, FF   ps    0.0     0.0     +0.0
   IR drop, VDD          %     2.31    2.43    +0.13
   IR drop, VDD          mV    16.1    17.0    +0.9
   IR drop, VSS          %     2.50    2.86    +0.36
   IR drop, VSS          mV    17.5    20.0    +2.5
   total power           mW    69.67   71.19   +1.52
   leakage power         mW    0.061   0.042   -0.020
   macro power           mW    26.29   26.29   +0.00
   cell area             um2   7543.3  7616.2  +72.9
   placed cells                51250   52300   +1050
   wire length           um    609818  618433  +8615
   wire capacitance      pF    112.66  116.49  +3.83

3. Worst endpoints
==================

.. code-block:: text

   Setup, func, SS: ten worst endpoints
   ------------------------------------

   check  slack_ps  clock     startpoint                             endpoint                                          units
   setup  14.2      clk_core  u_bitmap.run_length_q[0]$_DFFE_PP_/QN  u_bitmap.update_word[169]$_DFFE_PP_/D             u_bitmap > u_bitmap
   setup  19.6      clk_core  u_ingress.beat_keep[56]$_DFFE_PP_/QN   u_ingress.u_icrc.stage1_partial[10]$_DFFE_PP_/D   u_ingress > u_ingress
   setup  26.7      clk_core  u_ingress.beat_keep[57]$_DFFE_PP_/QN   u_ingress.u_icrc.stage1_partial[61]$_DFFE_PP_/D   u_ingress > u_ingress
   setup  30.7      clk_core  u_ingress.beat_keep[58]$_DFFE_PP_/QN   u_ingress.u_icrc.stage1_partial[12]$_DFFE_PP_/D   u_ingress > u_ingress
   setup  31.1      clk_core  u_ingress.beat_keep[56]$_DFFE_PP_/QN   u_ingress.u_icrc.stage1_partial[5]$_DFFE_PP_/D    u_ingress > u_ingress
   setup  32.1      clk_core  u_ingress.beat_keep[62]$_DFFE_PP_/QN   u_ingress.u_icrc.stage1_partial[123]$_DFFE_PP_/D  u_ingress > u_ingress
   setup  32.8      clk_core  u_ingress.beat_keep[56]$_DFFE_PP_/QN   u_ingress.u_icrc.stage1_partial[55]$_DFFE_PP_/D   u_ingress > u_ingress
   setup  33.3      clk_core  u_ingress.beat_keep[28]$_DFFE_PP_/QN   u_ingress.u_icrc.stage1_partial[29]$_DFFE_PP_/D   u_ingress > u_ingress
   setup  33.5      clk_core  u_bitmap.run_length_q[0]$_DFFE_PP_/QN  u_bitmap.update_word[165]$_DFFE_PP_/D             u_bitmap > u_bitmap
   setup  33.9      clk_core  u_ingress.beat_keep[57]$_DFFE_PP_/QN   u_ingress.u_icrc.stage1_partial[92]$_DFFE_PP_/D   u_ingress > u_ingress

   Hold, func, FF: ten worst endpoints
   -----------------------------------

   check  slack_ps  clock     startpoint                                 endpoint                                  units
   hold   8.2       clk_core  u_events.g_entry[2].entry[139]$_DFF_P_/QN  u_drain.queue[3][125]$_DFFE_PP_/SI        u_events > u_drain
   hold   8.5       clk_core  u_events.g_entry[2].entry[144]$_DFF_P_/QN  u_drain.queue[3][128]$_DFFE_PP_/SI        u_events > u_drain
   hold   9.4       clk_core  u_drain.queue[1][72]$_DFFE_PP_/QN          u_config.high_command[5]$_DFF_P_/SI       u_drain > u_config
   hold   9.6       clk_core  u_drain.queue[3][64]$_DFFE_PP_/QN          u_config.low_command[48]$_DFF_P_/SI       u_drain > u_config
   hold   9.8       clk_core  u_events.g_entry[0].entry[0]$_DFF_P_/QN    u_classifier.search_code[3]$_DFFE_PP_/SI  u_events > u_classifier
   hold   9.9       clk_core  u_events.g_entry[2].entry[86]$_DFF_P_/QN   u_config.low_command[74]$_DFF_P_/SI       u_events > u_config
   hold   10.3      clk_core  u_drain.cp_dst_q[16]$_DFFE_PP_/QN          u_drain.cp_bytes_q[16]$_DFFE_PP_/SI       u_drain > u_drain
   hold   10.5      clk_core  u_drain.cp_dst_q[25]$_DFFE_PP_/QN          u_egress.command_out[26]$_DFF_P_/SI       u_drain > u_egress
   hold   10.6      clk_core  u_egress.output_data[483]$_DFF_P_/QN       u_egress.skid_data[482]$_DFF_P_/SI        u_egress > u_egress
   hold   10.7      clk_core  u_egress.output_data[12]$_DFF_P_/QN        u_egress.output_data[272]$_DFF_P_/SI      u_egress > u_egress
