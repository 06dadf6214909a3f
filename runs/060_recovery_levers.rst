.. ---------------------------------------------------------------------------
.. 060_recovery_levers.rst
.. The recovery's repair cells read, and four levers alone
.. ---------------------------------------------------------------------------

=====================================================
Run 060: the recovery's repair cells and four levers
=====================================================

Release 1.6's layout was rebuilt first (``make lp-eco-gds`` at commit
8a66c8d, byte for byte the DEF and GDS of run 047), and read before any
change. ``flow/repair_cells.tcl`` lists every repair and hold cell of a
routed layout with the first cell upstream that repair did not add, the
first sink downstream, the spans of its nets and the slack at its output
in the flow's routed timing at SS. Joined with sign-off's per-instance
power on the workload window (``--only power,ir``), the largest groups
were these:

.. code-block:: text

   from                     to                      step       cells   mW     setup ps     span
                                                                              min / median  um
   stage 1 flip-flops       stage 2 gates           rebuffer   1,152   1.811  223 / 665     31
   stage 2 output gates     txp_out port buffers    load_slew    181   0.895   49 / 263     91
   beat_data inverters      FIFO write data pins    load_slew    171   1.117   49 / 428     87
   beat_data flip-flops     FIFO write data pins    both         113   0.590   61 / 444     75
   ingress                  ICRC cone               both          47   0.150   33 / 116     32
   input port buffers       ingress registers       hold       1,427   0.529  (hold cells, rx ports)
   stage 1 flip-flops       stage 2 flip-flops      hold         674   0.267  (hold cells)

Pass-through. The 1,152 cells are INVx1 pairs, two on each of the 576
runs of 38 um from a stage 1 flip-flop in the north fence to its stage 2
gate above the header macros, on paths with 665 ps of median slack. They
are not the router's crosstalk cures here: with those cures off (trial A)
the pairs stayed. The placement's setup repair put them in, in its
buffering pass (2,251 buffers while 195 endpoints failed, none of them in
the pass-through), and the placement before that repair already had
695 ps of slack on these paths. The 181 buffers drive the txp_out port
buffers in the channels from the stage 2 fence over 91 um. The 196 listed
south pins have their buffers in the channels, 10.1 to 12.8 um from the
pins.

Ingress. The ingress's repair cells are mostly the write data of the
payload FIFO. Each bit of ``beat_data`` leaves its flip-flop on QN through
an inverter at the top level and runs 75 to 92 um to the write data pin of
its FIFO slice, since the same register feeds the ICRC cone near the
ingress and one of eight slices spread across the payload band. The
buffers on these runs cure slew and load, on paths with 428 ps of median
slack. The ICRC cone's own setup repair and the ``beat_keep`` fan-out
carry 0.15 mW, and the placement's own repair kept nothing (delta area 0).

Tree. clk_core had 760 buffers and 9 plus 28 plus 636 clock gates by level:

.. code-block:: text

   level         0   1   2   3   4     5     6     7     8
   buffers       1   1   3   14  26    150   140   440
   gates                         9     28    636
   sinks                                     7     4,103 4,337

Each lever was then taken alone through placement, tree, routing, the
final stage and the ECO stage (``build/lpA`` and on, each from the same
synthesized netlist), and sign-off judged it with ``--only
power,electrical,slack`` (and ``clocks`` for the tree). Standard-cell
power is the sum of sign-off's per-instance report, booked by
``scripts/power_book.py``:

.. code-block:: text

   trial                            std cells  setup SS  hold FF  area     clk_core  hold    electrical
                                    mW         ps        ps       um2      buffers   cells
   run 047                          42.470     +37.2     +9.9     7521.0   760       2,976   pass
   A  crosstalk cures off           42.475     +41.5     +9.2     7567.6   658       3,630   fail, 4 pins
   B  far txp_out in stage 2 fence  41.880     +40.0     +11.9    7594.0   727       3,838   pass
   D  setup repair off stage 1 nets 42.125     +42.8     +7.1     7562.4   671       3,869   pass
   E  leaves of 40 sinks            42.820     +30.1     +8.1     7620.4   665       4,595   pass

B (0.59 mW less) and D (0.35 mW less) are kept. B took the 181 drivers
and 0.76 mW of logic out, and gave 0.63 mW back in the port buffers, which
now drive the 89 um runs over the macros, and 0.30 mW in hold cells. D
took the 1,152 inverters out (repair cells 4.92 to 2.97 mW), and the
stage 1 flip-flops took on the runs themselves (registers 12.92 to
14.21 mW); its hold cells on the stage 1 to stage 2 paths rose from 674 to
1,165, which the inverters had held apart at FF. A gained nothing and
failed slew on 4 pins. E, the derivative's tree, cut clk_core from 760 to
665 buffers and the clock buffers by 0.28 mW, but its leaves took longer
(mean insertion at SS from 268.5 to 300.5 ps), 1,619 more hold cells
followed, and setup fell to +30.1 ps, under the 31.2 ps that the spare
reach needs; its cell area, 7,620.4 um2, is over the goal of 7,600. Neither
A nor E is kept.

The ingress's write data runs are set by where ``beat_data`` must be (at
the ICRC cone and at eight slices 180 um apart), which the RTL fixes; no
lever of the layout was found that shortens them, so they are booked and
left (specification, section 21.10).

Not run here: the other checks. The trials' settings were files of their
own on top of ``flow/grade_lp.tcl``; those of B and D are
``flow/grade_lp_respin.tcl``.
