.. ---------------------------------------------------------------------------
.. 046_power_pricing.rst
.. Placement and repair priced on the workload's power
.. ---------------------------------------------------------------------------

==============================================
Run 046: steps priced on the workload's power
==============================================

After run 045 the recovery stood at 42.47 mW, 1.67 mW over the goal. The
rest of the power lay in the data paths: the 512-bit and 576-bit buses
that change in every cycle across the die, their registers, the inverters
after the scan flip-flops' QN outputs, and the output ports' loads. The
layout tool can price the power of a test in placement and repair. The
release 1.4 bench's workload run of the RTL was cut down to the block's 43
port variables over 2,048 cycles from the long phase's start (4,045 ns),
and each stage of layout C's settings set it as the power test.

.. code-block:: text

   layout  pricing                                        cells    um2      mW    setup ps  hold ps
   C       none (run 045)                                 50,457   7,521.0  42.470  +37.2     +9.9
   D       power test, 1% of power worth 1% of area       50,765   7,592.7  42.375  +51.2     +10.4
   E       power test, 1% of power worth 3% of area       51,848   7,638.3  42.610  +39.8     +11.7

The test plays the ports' trace through the netlist from 64 random starts
of the registers. The SRAMs' outputs have no function in it and move at
random, 0.1 times a cycle, so the egress data path, which the FIFO's read
data drives in every cycle of the window, was priced as nearly idle. Layout
D rebuilt the egress logic (1.3 mW less in logic, 1.3 mW more in repair
cells) and gained 0.1 mW for 72 um2. Layout E, which priced power higher,
lost power and broke the area goal. Neither is kept, and the trace and its
settings were taken out of the flow again.

A fourth trial drove the SRAM clock buffers from one level above the
nearest leaf, so that the SRAMs' clocks arrive a buffer earlier and their
inputs need fewer hold cells (0.72 mW in layout D). The tree stage stopped
on 14 unclocked SRAM clock pins after the move, and the trial was not taken
further.
