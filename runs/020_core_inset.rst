.. ---------------------------------------------------------------------------
.. 020_core_inset.rst
.. First layout on the inset core
.. ---------------------------------------------------------------------------

=======================================
Run 020: first layout on the inset core
=======================================

Release 1.0 placed its core on the die, so the rails of the first and last
rows, their via landings on M3 to M5 and the M9 strap ends stood 0.009 to
0.023 um beyond the die, and the abstract's obstructions reached 0.023 um past
its SIZE box. The boundary check of the floorplan check, run on the final
DEF, GDS and abstract of release 1.0, reports 17 DEF layers past the die
(worst M5, 0.023 um, at the south and north edges), the same metals and vias
in the GDS together with the cells' own GCut, Gate, LIG and V0 shapes in the
first and last rows, and 15 obstruction layers of the abstract from
y = -0.023 to 155.543.

This run is the flow to GDS on the working tree before commit 1df527c, which
differs from that commit in the clock port buffers alone, with the core inset by 2.16 um at the south and 0.27 um at the north,
the pins drawn from the table of release 1.0 and every port buffer fixed
beside its pin before global placement. The clock ports had no buffer of
their own yet, and the tree builder placed the roots.

1. Result
=========

The placed DEF's pins equal the table of release 1.0. No shape of the final
DEF lies past the die. The sign-off command passed with the release bars.

.. code-block:: text

   signoff run signoff/alnair_rob.toml --release --out build/signoff-r020
   figures: ... cell_area_um2=7558.4 wire_length_um=6.1386e+05 power_mw=69.459
            setup_slack_ns=0.050047 hold_slack_ns=0.002311
   SIGNOFF PASS alnair_rob: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

2. What it decided
==================

The boundary check's port part found both clock roots far from their pins:
clkbuf_0_clk_core 34.2 um from clk_core and clkbuf_0_clk_tx 67.5 um from
clk_tx, so that each port drove the wire to its root. The tree builder's own
report put clk_core at 355 to 379 ps of latency (289 to 302 ps in release
1.0), with the root's first branch on a BUFx8 driving 35.6 fF at 68 ps of
slew. Hold at FF came to +2.3 ps, against +9.6 ps in release 1.0.

Moving the roots beside the pins after the tree was built (a trial at the
same commit) unbalanced clk_tx: its skew at SS rose from 8.7 to 36.4 ps,
since the root drives branches at different distances. The fix that followed
gives each clock port a buffer beside its pin before the tree is built, like
every other port, and the tree starts from it (run 021).

3. Not checked
==============

The run's sign-off report was overwritten by the first run of the next
layout, and only the figures above were kept from its log. No hand-off views
were built from it.
