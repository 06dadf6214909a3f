.. ---------------------------------------------------------------------------
.. 055_w128_first_signoff.rst
.. The whole sign-off command on the derivative's trial layout
.. ---------------------------------------------------------------------------

================================================
Run 055: the derivative's first whole sign-off
================================================

Part two began with the whole sign-off command on the routed trial layout
of run 052, as it stood (``signoff run signoff/alnair_rob_w128.toml``, 12
minutes, files pointing at ``build/w128/6_final``), to read what closure
must do before the next layout run. Both modes and all three corners were
timed.

.. code-block:: text

   PASS  placement, size, structure, grid, crossings, design, equiv, bench,
         macros, coverage, parasitics, slack, corners, lvs, rtl, routing,
         gatesim, drc, mutants, power, ir, goals      (27 checks)
   FAIL  electrical   1 of 13 items passed
         fail slew/func/SS: 18 pins over; worst hold22197/Y 0.9025 ns (at most 0.32)
         fail capacitance/func/SS: 18 pins over; worst hold22197/Y 38.63 fF (at most 23.04)
   ERROR record       0 of 1 items passed (no row of the derivative in runs/signoff.csv)
   SIGNOFF FAIL alnair_rob_w128 (not signed off): 27 passed; failed: electrical, record

   figures: setup_slack_func_SS_ns=0.043126 hold_slack_func_FF_ns=0.009152
            setup_slack_shift_SS_ns=3.642359 hold_slack_shift_FF_ns=0.009152
            power_mw=62.86 macro_power_mw=20.76 ir_drop_pct=2.085
            cell_area_um2=6851.4 die_area_um2=25015 clock_skew_ns=0.032001

The die goal (24,990 to 25,040 um2) passed with 25,015.1 um2. The 18
over-limit pins are all HB1xp67 hold cells at x = 17 um, beside the write
data registers of the ingress in the payload band's west block, each
driving a write data pin of FIFO slice 7 at x = 165 um, 148 um away. Hold
repair put the delay where the path starts; nothing after the final stage
repaired the slew, since the trial had no ECO stage. The derivative's
layout gets the ECO stage that the recovery has, which repairs slew and
load on the routed parasitics with a margin of 10%.

The worst setup paths are those of the trial (ICRC cone, +43.1 ps at SS),
the worst hold path +9.2 ps at FF. The record check needs the derivative's
row in ``runs/signoff.csv``, which its sign-off run writes.

Read besides the checks, for the next run:

- Pass-through repair cells (2.37 mW in run 052), followed cell by cell
  in the trial's DEF: 736 inverters named ``rebuffer*`` on the 44 um runs
  from the stage 1 flops to the stage 2 NOR gates (1.08 mW), put in by the
  setup repair of placement although those paths have 701 ps of slack at
  SS; they are the repair's cures of nets that switching neighbours could
  throw, which no limit asks for and sign-off does not time. And 201
  ``load_slew*`` buffers that drive the 86 um runs from the stage 2 fence to
  the txp_out port buffers (0.98 mW).
- Global route: the 15 edges over adjusted capacity in the south inset
  carry the wires of the txp_out pins below the header macros, from their
  buffers in the channels, together with wires of the bitmap's word logic
  and the classifier from the context channel's south end to the header
  band's east end.
