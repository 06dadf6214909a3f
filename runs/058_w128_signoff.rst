.. ---------------------------------------------------------------------------
.. 058_w128_signoff.rst
.. The derivative's layout and its whole sign-off
.. ---------------------------------------------------------------------------

===========================================
Run 058: the derivative's layout, signed off
===========================================

``make w128-eco-gds`` built the derivative's layout from the committed
settings of runs 056 and 057 (far txp_out buffers in the stage 2 fence, no
crosstalk cures, leaves of 40 sinks), byte for byte the layout of trial A
of run 057. The flow's own figures at SS (setup, clk_core) and FF (hold):

.. code-block:: text

   stage          setup ps  hold ps  instances  cell um2  SLVT
   placement      +51.8     +17.7    39,169     6,444.2   3.1%
   tree           +13.5     +10.0    42,111     6,691.7   3.2%
   global route   +21.9     +10.5    43,603     6,782.9   3.3%
   final          +41.8     +11.3    43,603     6,782.9   3.3%
   ECO stage      +34.5     +11.2    43,603     6,783.1   3.4%

The ECO stage repaired 16 slew and 16 load misses by resizing, and its
power recovery changed no cell. Global routing left 4 gcell edges one or
two tracks over their adjusted capacity, and 2 after the repair's
incremental route, each with free tracks; detailed routing ended with no
violation.

The whole sign-off command with ``--record`` (``signoff run
signoff/alnair_rob_w128.toml --record``, 15 minutes):

.. code-block:: text

   PASS  lock, placement, size, structure, grid, crossings, frozen, design,
         parasitics, electrical, slack, corners, macros, bench, coverage,
         equiv, lvs, routing, rtl, gatesim, drc, mutants, power, ir,
         exceptions, constrained, clocks, sdc, goals
   N/A   rebuilt, antenna, levels, faults; record (22 figures written)
   SIGNOFF PASS alnair_rob_w128: 29 passed

   figures: setup_slack_ns=0.047727 hold_slack_ns=0.009731 power_mw=61.213
            cell_area_um2=6820.2 die_area_um2=25015 wire_length_um=500431

   worst func SS: setup 47.7 ps, hold 37.8 ps
   worst func FF: setup 242.0 ps, hold 9.7 ps
   worst shift SS: setup 3661.0 ps, hold 37.8 ps
   worst shift FF: setup 3803.4 ps, hold 9.7 ps

   setup  47.7  u_ingress.beat_keep[56]      -> u_ingress.u_icrc.stage1_partial[22]
   setup  54.4  u_ingress.beat_keep[56]      -> u_ingress.u_icrc.stage1_partial[52]
   setup  55.3  u_bitmap.word_rotated[0]     -> u_pool.occupancy[15]
   setup  57.3  u_drain.cp_dst_q[0]          -> u_drain.cp_dst_q[51]
   hold    9.7  txp_in_data[51]              -> u_passthru.stage1_data[51]

Every own check of ``make signoff`` for the derivative passed on the same
layout: the floorplan check with the GDS, abstract, spare list and its own
far ports list (worst reach 11.15 um, 179 clusters), the design check
(42,303 instances of the function, −1.6% of 43,000; SLVT 3.3%; 16 chains of
550 to 551 flops), the scan shift through all 16 chains, the four-state
reset run, equivalence of the routed netlist with the RTL and its bad case,
banned instances (0), the tree check (clk_core spread 28.4 ps at SS, limit
50), the read-back of the views (models within 8.0 ps of flat), the
derivative's RTL check, the pass-through slot check and its bad case. The
power book (``make w128-power-book``) and the densities and drops by region
(``make regions-w128``) are in the specification, section 22.20.

The derivative's figures were written to ``runs/signoff.csv``, and its DEF
and GDS to ``runs/layout_hashes.txt``. The recovery's layout, rebuilt with
this run's flow scripts (``make lp-eco-gds``), still equals its hashes.
