.. ---------------------------------------------------------------------------
.. 062_recovery_signoff.rst
.. Sign-off of the recovery's release 1.8 layout
.. ---------------------------------------------------------------------------

=================================================
Run 062: sign-off of the recovery's new layout
=================================================

``make lp-eco-gds`` at commit 7558a82 built the layout of run 061 again,
byte for byte (DEF dae324e8...), and the whole sign-off command ran on it
with ``--record``:

.. code-block:: text

   signoff run signoff/alnair_rob_lp.toml --record --out build/signoff-lp
   PASS  lock, size, placement, structure, grid, design, bench, macros, parasitics,
         electrical, slack, corners, coverage, frozen, lvs, equiv, rtl, routing,
         gatesim, power, drc, mutants, ir, exceptions, clocks, constrained, sdc
   FAIL  crossings  3 of 5 items passed
         fail unlisted/func: u_passthru.out_data[251] (clk_tx) to scan_out[0] (clk_core)
         fail other/u_passthru.out_data[331]: matches no crossing
   OPEN  goals      7 of 8 items passed
         fail cell_power_mw: 40.941 (at most 40.8)
   N/A   rebuilt, antenna, levels, faults; record (23 figures written)
   SIGNOFF FAIL alnair_rob_lp (not signed off): 27 passed; failed: crossings; open: goals

   figures: setup_slack_ns=0.055416 hold_slack_ns=0.010397 power_mw=67.22
            cell_power_mw=40.941 cell_area_um2=7514.4 ir_drop_pct=2.108
            clock_skew_ns=0.039577 wire_length_um=617794

The crossing entry of the first scan chain named its last flop in release
1.6's layout, ``u_passthru.out_data[331]``. Chains are stitched along the
tree, and the tree stage's chain list of this layout ends chain 0 on
``u_passthru.out_data[251]``, so the entry now names that flop, with the
same reason: scan_out[0] carries shift data alone and is unused in
functional mode. The crossings check alone (``--only crossings``) then
passed, 5 of 5. The whole command runs again on this layout in the release
run.

The power goal is missed by 0.141 mW, and its row in ``signoff/pending``
now gives this fourth attempt's figure and what limits it. The power book
(``make lp-power-book``) summed sign-off's per-instance report to 40.941
mW, and the repair book (``make lp-repair-book``) books the repair and hold
cells by path (specification, section 21.11).

Every own check passed on the same layout: the floorplan check with the
GDS, abstract, spare list and the recovery's far ports list (worst reach
11.10 um against 11.29 um, 314 txp_out buffers 88.7 to 88.9 um from their
pins), the design check (46,875 instances of the function, 2.3% under
48,000; SLVT 5.7%; 16 chains of 584 to 585 flip-flops, one lockup latch, no
synchronizer in a chain), banned cells (0), the tree check (clk_core spread
40.2 ps at SS against 50, port spread 23.3 ps against 30), the read-back
of ``build/handoff-lp/`` (2,825 pins with 5,225 shapes equal, models within
7.1 ps of flat timing, SDC with no difference), the scan shift through all
16 chains, the four-state reset run, and equivalence of the routed netlist
with the RTL and its bad case.

.. code-block:: text

   figure                run 047    run 062    change
   standard-cell power   42.47 mW   40.94 mW   -1.53
   total power           68.78 mW   67.22 mW   -1.56
   standard-cell area    7521.0     7514.4     -6.6 um2
   placed cells          50457      49599      -858
   repair cells          4.92 mW    2.19 mW    -2.73
   hold cells            2976       3497       +521
   setup WNS, func, SS   +37.2 ps   +55.4 ps   +18.2
   hold WNS, func, FF    +9.9 ps    +10.4 ps   +0.5
   IR drop, VDD / VSS    2.35/2.11% 2.07/2.11%

The sign-off figures were written to ``runs/signoff.csv`` in place of run
047's, and the recovery's DEF and GDS to ``runs/layout_hashes.txt``. The
other five layouts, rebuilt with this commit's flow scripts, still equal
their hashes.
