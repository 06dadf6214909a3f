#------------------------------------------------------------------------------
# grade_w128.tcl
# Layout settings of the window-128 derivative, read after config.tcl
#------------------------------------------------------------------------------

# The derivative starts from the recovery's recipe on the updated kit:
# placement without its own repair buffers, BUFx8 roots of gated branches,
# chains along the tree, HB cells for hold, the ECO stage's margins.
source flow/grade_lp.tcl

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Standard-cell area of the derivative's first synthesis, in um2
set synth_cell_area     5143.7

# Pins of the derivative's outline (scripts/pin_plan.py), in um along the
# west and east edges
set pin_table           flow/pins_w128.txt
set pin_rx_low          72.0
set pin_rx_high         135.0
set pin_east_low        2.5
set pin_east_high       135.0

# Left edge of pass-through slot 0 and the slot pitch, in um (interface
# section 7.5); slots 288 and 289 hold clk_tx and rst_tx_n.
set pass_through_x0     16.576
set pass_through_pitch  0.256

# Header band: bitmap pair and context pair from 5.4 um off the west edge.
# Payload band: the FIFO pairs closed up near the east edge. At 5.4 um the
# row's west edge fell on the spare lattice (73.44 um), and two clusters
# there legalized half into each region (run 050); at 7.56 um it stands
# midway between two lattice columns.
set ram_row_west        5.40
set fifo_pair_gap       0.216
set fifo_row_east       7.56

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# Leaves of 40 sinks in place of 30 took clk_core from 598 buffers and
# 260 ps of mean insertion at SS to 535 and 247 ps, and the clock buffers
# from 4.31 to 4.00 mW (run 057). A skew bound of 30 ps and leaves of 50
# were tried and not kept.
set clock_cluster_size  40

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

# With release 1.4's offset of 2.58 um the last regular M5 strap stood at
# x = 180.78 um, 0.174 um from the east edge of this die, where its via
# pads broke the M4 spacing of every east pin (runs 051 and 052). At 1.62 um
# the last regular pair ends 0.88 um inside the edge, clear of the edge
# pair, and the first starts 1.56 um from the west edge.
set m5_strap_offset     1.620

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------

# The txp_out pins below the header macros have no row within 10 um. Their
# buffers stood in the nearest channel, and their wires ran along the south
# inset to the pins, where 15 gcell edges overflowed (run 052). They stand
# in the stage 2 fence above their pins instead and drive them straight
# down on M7 over the macro.
set far_port_fence      {passthru_stage2 txp_out_*}
