.. ---------------------------------------------------------------------------
.. 056_w128_pass_through.rst
.. Pass-through repair cells and the south inset
.. ---------------------------------------------------------------------------

====================================================
Run 056: the pass-through's repair and south inset
====================================================

Run 055 traced the trial's 2.37 mW of pass-through repair cells to two
causes. The 736 inverters on the 44 um runs from the stage 1 flip-flops to
the stage 2 NOR gates were the router's cures against crosstalk, put in by
the setup repair of placement on paths with 701 ps of slack at SS: every
bit leaves stage 1 on the same clk_tx edge and settles long before the
next, so no neighbour can move it near the capture edge. The 201 buffers
ahead of the txp_out port buffers drove the 86 um runs from the stage 2
fence, and the 218 port buffers of the pins below the header macros stood
in the channels, whose wires ran along the south inset to the pins.

Two changes went into one layout (``build/w128x``), each at its cause:
the floorplan turns the crosstalk cures off for every later stage, and the
buffers of the txp_out pins below the macros stand in the stage 2 fence
above their pins (``far_port_fence``), so that their wires drop straight
down on M7. The pass-through's timing is unchanged, two clk_tx cycles from
pin to pin. The layout went through the tree, routing, the final stage
and the ECO stage with the recovery's settings otherwise, and sign-off
judged it with ``--only power,ir,electrical,slack,clocks``:

.. code-block:: text

   figure                               run 052/055   run 056
   pass-through repair cells, place     1,053         99
   global route edges over adjusted     15            2 (7 after repair)
   setup at SS, sign-off, ps            +43.1         +42.3
   hold at FF, sign-off, ps             +9.2          +9.8
   power, mW                            62.86         61.62
   standard cells, mW                   42.10         40.85
   repair cells, mW (pass-through)      4.71 (2.37)   2.47 (0.15)
   registers, pass-through, mW          3.72          4.34
   port buffers, mW                     4.89          5.18
   IR drop, worst rail                  2.085%        2.141%

The flip-flops and port buffers now drive the long runs themselves, so
part of the power moved from the repair cells to the registers and port
buffers, and the net gain is 1.25 mW of standard-cell power. Electrical,
slack and clocks passed. The hold cells rose from 2,844 to 3,580 (func
from 790 to 1,747) where the inverters had held the stage 1 to stage 2
paths apart at FF.

The two edges left over adjusted capacity lie in the south inset at the
south-west corner of the context pair's east macro (x = 87.78 to 88.35 um),
on wires of the bitmap's word logic and the classifier between the context
channel's south end and the header band's east end; the txp_out wires no
longer cross there. The repair's incremental route left 7, the other five
at the FIFO row's west end. A soft blockage over the south 4.32 um of both
RAM channels (``build/w128y``) was tried against them and made it worse:
11 edges, placement at -3.5 ps. It was taken out.

Not run here: the equivalence, the bench on the netlists and the other
checks; the layout was a step toward run 058.
