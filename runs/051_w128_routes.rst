.. ---------------------------------------------------------------------------
.. 051_w128_routes.rst
.. Derivative's first routes: east pins against the grid
.. ---------------------------------------------------------------------------

===============================================
Run 051: the derivative's first routes
===============================================

The placement of run 050 was taken through the tree and the route stage
(``make w128-route``) to read global routing and, after detailed routing,
the drop. Detailed routing stopped with violations, all on M4 at the east
edge, between east pins and VSS:

.. code-block:: text

   east pins    span            violations  kind
   1,028        y 2.5 to 88 um  224         end-of-line keep-out 130, corner 59, end of line 35
   1,028        y 2.5 to 135 um 252         the same, spread along the whole edge

Spreading the pins from 0.083 um to 0.129 um apart changed nothing, so the
pitch was not the cause. The VSS shapes were the via pads of an M5 strap at
x = 180.78 um, 0.174 um from the east edge: the regular M5 grid, at an
offset of 2.58 um and a pitch of 2.7 um, puts its 67th strap there in a die
180.954 um wide (in release 1.4's die the last one stands 1.4 um inside).
The edge pair of section 16.4 stood at 180.48 um as planned, and its VSS
strap was left out beside the regular one.

Fix: the derivative's M5 offset is 1.62 um (``flow/grade_w128.tcl``), which
ends the last regular pair 0.88 um inside the edge. The east pins keep the
span of 2.5 to 135 um, since at 0.129 um apart each layer's pins stand
0.258 um apart, as on the west edge, and the port buffers beside the FIFO
row find rows in its 7.56 um strip.
