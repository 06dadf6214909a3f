.. ---------------------------------------------------------------------------
.. 061_recovery_layout.rst
.. The kept levers together, and the scan_en tree's slew
.. ---------------------------------------------------------------------------

=================================================
Run 061: the recovery's levers in one layout
=================================================

The levers of run 060 were put together in two layouts from the same
synthesized netlist: F with B, D and the leaves of 40 (to see whether the
tree lever gained once the pass-through had changed), and G with B and D
alone. Sign-off judged both with ``--only power,electrical,slack,clocks``
(and ``ir`` for G):

.. code-block:: text

   layout                   std cells  total   setup SS  hold FF  area     clk_core  hold    electrical
                            mW         mW      ps        ps       um2      buffers   cells
   run 047                  42.470     68.78   +37.2     +9.9     7521.0   760       2,976   pass
   F  B, D, leaves of 40    41.345     67.62   +35.1     +12.4    7540.2   858       4,082   pass
   G  B, D                  40.939     67.22   +55.5     +10.4    7513.9   719       3,497   fail, 16 pins

Together B and D gained 1.53 mW, more than the 0.94 mW of the two alone.
Most of the difference lies in the hold cells: 1.76 mW in G, where B and D
alone had added 0.30 and 0.44 mW to run 047's 1.61 mW. G is kept. Its setup margin at SS rose by 18 ps to
+55.5 ps, its IR drop is 2.07% on VDD and 2.11% on VSS, and the clocks
check passed (clk_core spread 40.2 ps in the flow's routed timing). F
confirmed that the leaves of 40 cost power here as in run 060.

G failed sign-off's electrical check on 16 pins: an INVx1 of the scan_en
tree, put in by the setup repair of the tree stage, drove 53 um to six
inverters at x = 139 to 142 um, and sign-off read 0.373 ns of slew at
their inputs against 0.32. Both modes hold scan_en and scan_mode constant,
so no repair after placement saw that slew; with the case analysis lifted
the flow read 381 ps there on the routed parasitics. The ECO stage of the
recovery now lifts the case analysis of both modes once its other repairs
are done, estimates the global routes' parasitics (376.8 ps on that net),
and repairs slew and load with the stage's 10% margins (``eco_scan_tree``
in ``flow/grade_lp_respin.tcl``). It added 6 cells and resized 7, and the
rest of the layout stayed that of G:

.. code-block:: text

   ECO stage        misses: setup 0, hold 0, slew 2, capacitance 1   (repaired, 2 resized)
   scan_en tree     misses: slew 16                                  (6 added, 7 resized)
   after            misses: slew 0, capacitance 0

   sign-off --only electrical,slack,power: electrical 13 of 13, slack 45 of 45, power 4 of 4
   setup +55.4 ps, hold +10.4 ps, 67.22 mW, standard cells 40.941 mW, 7514.4 um2

Without that estimate the check read only 142 ps on that net, since the
parasitics in place after the stage's incremental global route were not
those of its routes.

The power recovery of the ECO stage changed no cell in F, G or this
layout. In run 047 the routed layout came to the stage with +32.7 ps of
setup in the flow's timing, and the recovery's finishing pass resized
1,828 cells until that slack reached the 31.2 ps margin (0.08 mW). Here
the layout comes with +43.1 ps, and neither its sizing pass nor its
buffering or finishing passes found a change that the margin allowed.
The ingress's write data runs, the largest group of repair cells left
(170 buffers, 1.126 mW), are switching power of the runs themselves
(0.994 mW), which any driver of those 88 um runs would carry, and 0.131 mW
of the buffers' own.

The layout's standard-cell power is 40.941 mW against the goal of at most
40.8 mW, 0.141 mW over. Run 062 signs it off with the whole command.

Not run here: the other checks, which run 062 runs.
