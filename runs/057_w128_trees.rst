.. ---------------------------------------------------------------------------
.. 057_w128_trees.rst
.. Clock tree trials and the south inset's last edges
.. ---------------------------------------------------------------------------

============================================
Run 057: the derivative's clock tree trials
============================================

The recovery's booking (specification, section 21.9) left its clk_core
tree untried: 760 buffers in 7 to 8 levels and 288.5 ps of insertion at
SS. Most of a tree's buffers drive its leaves, one for each cluster of up
to 30 sinks, so the size of the leaves and the skew that the tree builder
aims at are the two levers that act on the buffer count. Each trial took
the placement of run 056 (the same DEF byte for byte, so only the tree
differs) through the tree, routing, the final stage and the ECO stage, and
sign-off measured it with ``--only power,electrical,slack,clocks`` on the
workload window.

.. code-block:: text

   trial                       clk_core  mean SS  skew SS   setup SS  hold FF  power    clock bufs
                               buffers   ps       ps        ps        ps       mW       mW
   run 056, leaves of 30       598       260.3    27.3      +42.3     +9.8     61.62    4.61
   A, leaves of 40             535       247.1    30.7      +47.7     +9.7     61.21    4.30
   B, skew bound 30 ps         521       243.3    41.8      +30.1     +10.4    61.06    4.15
   D, leaves of 40, skew 30    535       247.1    30.7      (as A, the same layout)
   E, leaves of 50             582       258.5    (n/a)     +36.4     +11.5    61.50    (n/a)

Skew and setup are sign-off's, mean insertion the flow's routed report,
clock buffers the power book's cells that drive a clock net. Leaves of 40
sinks (A) are kept: 0.41 mW less than run 056, 63 fewer clk_core buffers,
13 ps less insertion, and 5.4 ps more setup margin. B saved another
0.15 mW but failed sign-off's electrical check on 13 pins (a slew of
0.333 ns against 0.32 at the inputs of two repair buffers), gave up 12 ps
of setup margin, below the 31.2 ps that the spare reach needs, and spread
the registers by 41.8 ps against the limit of 50. With leaves of 40 the
skew bound no longer acted (D equals A). Leaves of 50 (E) took more
buffers than A, since the builder split the larger clusters by their
reach, and more power.

The two edges over adjusted capacity in the south inset, at the
south-west corner of the context pair's east macro, were tried once more
with a soft blockage of 4.32 by 4.32 um at the south end of each RAM
channel's east side (``build/w128tC``, leaves of 40), where the east
macros' read data pins begin. The corner emptied, but global routing left
5 edges (87.78 um, and others at 94 um inside the macro row and at 30.8 um
in the payload band) and 5 after repair. It was taken out.

Not run here: the other checks; trial A is the layout of run 058.
