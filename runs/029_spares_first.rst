.. ---------------------------------------------------------------------------
.. 029_spares_first.rst
.. First layouts with spare cell clusters
.. ---------------------------------------------------------------------------

=======================================
Run 029: first layouts with spare cells
=======================================

The first spare plan put clusters of 16 cells (two each of NAND2x1, NOR2x1
and INVx1, one of each other role, two ties) on a checkerboard lattice of
10.8 um, with the reach taken as 12.2 um from a slope of 6.5 ps/fF and no
OCV. The flow placed 145 clusters, and after the planning grid was made to
reach the core's edges, 154 (2,464 cells). The spare flip-flops were sinks
of the clk_core tree.

.. code-block:: text

   spares: 154 clusters, 2464 cells
   [INFO CTS-0017]     Max level of the clock tree: 7.
   [INFO CTS-0901]  Latency 283.2 - 301.8 ps, skew 18.6 ps, largest slew at a register 50.8 ps
   instances              52801 (+10.0% of 48000)              FAIL
   spare reach: worst 12.49 um from input974 to its nearest cluster, limit 12.00 um   (145 clusters)

The whole sign-off command on the layout of 145 clusters passed every
check except the record, whose figures were still those of release 1.2
(``equiv``, ``rtl``, ``gatesim``, ``clocks`` and ``constrained`` among the
passes, with the spare flip-flops in the netlist and no RTL register to
match them).

Three causes came out of this run.

* The function's instances rose from 51,630 to 52,801, one over the
  target's 10%. The hold buffers rose from 6,364 to 7,862, on about the
  same endpoints (2,347 scan inputs and 1,330 D inputs, against 2,161 and
  1,287), so the hold misses were larger, not more.
* Legalization moved a cluster's centre by up to 1.52 um (median 0.46 um),
  and a cluster's cells spread up to 3 um from its centre, so the reach
  must allow for both.
* The core's top row, with the txp_in port buffers of the north fence, lay
  outside the planning grid, which stopped half a grid step short of the
  core's edges.

The review of the plan (cases N to S of the review table) followed, and the
plan of run 031 replaced this one.
