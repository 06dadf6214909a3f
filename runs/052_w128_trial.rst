.. ---------------------------------------------------------------------------
.. 052_w128_trial.rst
.. Derivative's placement and its routed trial layout
.. ---------------------------------------------------------------------------

================================================
Run 052: the derivative's placement and trial
================================================

With the M5 offset of run 051, the derivative was placed again and taken
through the tree, routing and the final stage (``make w128-final``), to
read the global route, the drop and the power of the floorplan that the
RTL freeze keeps. The routed layout is a trial: part two builds the
derivative's layout anew with its own tree and repair settings and signs it
off. The flow's figures at SS (setup) and FF (hold):

.. code-block:: text

   stage        setup ps  hold ps  instances  cell um2  SLVT
   placement    +51.8     +17.7    40,160     6,499.7   2.8%
   tree         +33.1     +10.2    43,235     6,769.8   3.4%
   global route +24.0     +11.6    44,022
   final        +40.8     +10.5    44,022     6,814.3   5.1%

The worst placed paths are those of run 050. clk_core got 551 buffers from
the tree builder (760 in run 047), 267.3 ps of mean insertion at SS and
29.8 ps of skew. The size check counts 42,723 instances of the function in
the routed layout, 0.6% under the plan of 43,000, and 38,861 at placement.

Global routing left 15 gcell edges 1 track over their adjusted capacity,
each with free tracks (33 in run 047), and 5 after repair. They lie at the
south ends of the header macros' edges, where the pass-through bits turn to
their south pins, and one at the FIFO row's west edge; the FIFO row has no
other. Detailed routing ended with no violation. Densities by region, taps
included, from ``scripts/region_density.py``:

.. code-block:: text

   region                              placed   routed
   payload band, west block            43.0%    46.1%
   payload band, FIFO row              20.9%    23.1%
   header band, west end and channels  30.9%    32.7%
   header band, east end               47.2%    48.2%

Sign-off's power and IR checks (``--only power,ir``, 9 minutes) on the
workload window at TT, with the feed points of the package grid less its
fourth VSS column, which lies off this die:

.. code-block:: text

   PASS  power   4 of 4 items passed
   PASS  ir      2 of 2 items passed
   figures: power_mw=62.86 macro_power_mw=20.76 ir_drop_pct=2.085

   rail  worst   header east end  rx edge column  payload west  east edge column
   VDD   1.77%   1.27%            1.38%           1.36%         1.11%
   VSS   2.08%   1.91%            1.88%           1.82%         2.08%

The worst VSS point lies in the strip east of the FIFO row, far from the
nearest VSS bump. No region comes within 0.3 points of the limit of 3%, so
the grid takes no extra M5 straps. The equivalence of the placed netlist
with the synthesized one and the early sign-off check on the placement
(lock, placement, constrained, exceptions, sdc) passed.

The standard cells draw 42.10 mW (42.47 in the recovery's run 047). By
cause (``make w128-power-book POWER_SIGNOFF_DIR=build/w128-ir``): registers
12.90, combinational 12.42, port buffers 4.89, repair cells 4.71 (2.37 of
them on the pass-through, 2.03 in the ingress), clock buffers 4.33, hold
cells 1.73, clock gates 0.88, spare flip-flops 0.23. The repair cells on
the pass-through are the next lead for part two's repair settings.

Not run here: the whole sign-off command, the clock tree check, the hold
cells' booking against the recovery, and anything after the final stage.
