.. ---------------------------------------------------------------------------
.. 047_recovery_signoff.rst
.. Sign-off of the recovery's layout
.. ---------------------------------------------------------------------------

=====================================
Run 047: sign-off of the recovery
=====================================

``make lp-eco-gds`` with the settings of commit 1ad9ab0 rebuilt layout C of
run 045 byte for byte (DEF and GDS), and the whole sign-off command ran on
it with ``--record``, with the power goal in the pending list:

.. code-block:: text

   signoff run signoff/alnair_rob_lp.toml --record --out build/signoff-lp
   setup +37.2 ps (func, SS), hold +9.9 ps (FF), IR 2.35% VDD, 2.11% VSS, 68.78 mW
   OPEN  goals   7 of 8 items passed
         fail cell_power_mw: 42.47 (at most 40.8) [open: ...]
   SIGNOFF OPEN alnair_rob_lp (not signed off): 28 passed; open: goals

Every own check passed on the same layout: design (47,733 instances of the
function, 0.6% under 48,000; SLVT 4.4%; 16 chains of 584 to 585
flip-flops, one lockup latch, no synchronizer in a chain), floorplan and
spares with the GDS, abstract and spare list (worst reach 11.20 um against
11.29 um), the tree (clk_core spread 37.9 ps, mean 268.5 ps and port spread
18.0 ps at SS in the flow's routed timing), banned cells, scan shift through
the 16 chains, the four-state reset run, equivalence with the RTL and its
bad case, the RTL of ``rtl1200/`` against the release 1.4 change, and the
read-back of ``build/handoff-lp/`` (models within 6.1 ps of flat timing).

The ECO stage repaired setup on one path up to 31.2 ps and then resized
1,828 cells (1,299 smaller, 387 to another Vt, 142 larger). Against the
routed layout before the stage, measured by sign-off in the same way, it
gained 0.08 mW and 28.6 um2, and took sign-off's worst setup slack from
+43.4 to +37.2 ps.

.. code-block:: text

   figure                run 037    run 047    change
   standard-cell power   45.40 mW   42.47 mW   -2.93
   standard-cell area    8011.6     7521.0     -490.5 um2
   placed cells          55471      50457      -5014
   hold cells            7511       2976       -4535
   setup WNS, func, SS   +12.5 ps   +37.2 ps   +24.7
   hold WNS, func, FF    +7.4 ps    +9.9 ps    +2.6

The area goal is met. The power goal is missed by 1.67 mW after three
attempts (runs 044, 045 and 046), and it stays open with its cause in
``signoff/pending``; the specification, section 21.9, books what remains.

The power booking of ``make lp-power-book`` read sign-off's per-instance
report of this run and summed to 42.470 mW, sign-off's figure. Given the
report cut to its first 1,000 rows, it stopped on the 50,471 instances
without a row, and the gate report, given a file that is not an activity
file, stopped on its first line.
