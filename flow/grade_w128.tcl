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
set synth_cell_area     5138.0

# Pins of the derivative's outline (scripts/pin_plan.py), in um along the
# west and east edges
set pin_table           flow/pins_w128.txt
set pin_rx_low          72.0
set pin_rx_high         135.0
set pin_east_low        2.5
set pin_east_high       88.0

# Header band: bitmap pair and context pair from 5.4 um off the west edge.
# Payload band: the FIFO pairs closed up, 5.4 um off the east edge.
set ram_row_west        5.40
set fifo_pair_gap       0.216
set fifo_row_east       5.40
