.. ---------------------------------------------------------------------------
.. 031_spare_plan.rst
.. Layout with the reviewed spare plan
.. ---------------------------------------------------------------------------

=========================================
Run 031: layout with the reviewed spare plan
=========================================

After the review, a cluster holds one cell of each role and one tie (12
cells, 1.44 um2), the reach is derived from the Liberty tables with OCV
(11.29 um for two hops of NAND2x1), the floorplan check measures from every
logic cell to the nearest spare of each role, and the lattice pitch is
8.64 um, which gives 227 clusters. The clock trees are built on clusters of
sinks (run 030), and the spare flip-flops are sinks of the clk_core tree.

.. code-block:: text

   spare_plan: 227 clusters, 149 on the lattice and 78 added
   [INFO CTS-0017]     Max level of the clock tree: 7.
   [INFO CTS-0901]  Latency 274.8 - 304.2 ps, skew 29.5 ps, largest slew at a register 51.3 ps
   spare reach: worst 11.21 um from u_payload_fifo.g_slice[7].u_sram._043_ to its nearest nand2 spare, limit 11.29 um
   spares in reach of each unit: 20 clusters at least, 4 hold a fix of 40 gates and 4 flip-flops
   spares: 227 clusters, 2724 cells, 327.7 um2; 4.9% of 55471 instances and 4.1% of 8012 um2 of standard cells
   instances              52747 (+9.9% of 48000)               PASS

A lattice of 8.37 um would have given the reach more room, but 284
clusters. With 8.64 um the worst logic cell is 0.08 um inside the reach.
The whole sign-off command on this layout passed every check except the
record, whose figures were still those of release 1.2.

.. code-block:: text

   fail cell_area_um2: 8011.7, recorded as 7615.1 (within 152)
   fail setup_slack_ns: 0.035886, recorded as 0.057677 (within 0.0182)
   fail wire_length_um: 6.2681e+05, recorded as 6.1383e+05 (within 1.23e+04)
   SIGNOFF FAIL alnair_rob (not signed off): 28 passed; failed: record

The function's instances pass by 53. A trial with the flow's hold margin at
6 ps in place of 10 ps gave 51,786 instances, but 16.8 ps of setup slack in
the flow's final report against 26.5 ps, which the ECO's 10% more
capacitance would have used up, so the margin stays at 10 ps. The layout of
this run is the one that runs 033 to 035 rebuilt byte for byte (DEF
SHA-256 ``05a89217...``).
