#------------------------------------------------------------------------------
# grade_lp.tcl
# Layout settings of the 1,100 MHz power and area recovery, read after
# config.tcl
#------------------------------------------------------------------------------

# The recovery is laid out on the updated kit from the start: the derived
# views, the derived extraction and the derived kit's dont_use marks.
use_derived_kit $::env(FLOW_KIT)

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# The timing-driven placement kept the buffers of its own repair passes,
# 4,906 of them after placement, mostly INVx1 pairs. Without them the
# repair after placement adds only what timing needs (run 045: 72 um2 and
# 0.11 mW less).
set place_timing_options {-keep_resize_below_overflow 0}

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# The tree builder gave each gated branch a BUFx24 root, 175 of them behind
# the clock gates. A BUFx8 serves there (run 045: 0.41 mW and 62 um2 less).
set clock_gated_root_buffer BUFx8_ASAP7_75t_L

# These trees keep the slew target of 50 ps, at which their clock pins read
# at most 34.3 ps at TT in the recovery and 37.0 ps in the derivative (run
# 065).
set clock_max_slew      50

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

# Chains stitched by place joined leaves of the tree, and 2,481 of run 037's
# hold cells stood on scan links. They are stitched again along the tree.
set scan_order_on_tree  1

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# Hold repair alone takes the HB delay cells, as in the 1,200 MHz grade.
set hold_cells {HB*xp67_ASAP7_75t_*}

# The placement left a slew buffer of the FIFO write data 11.50 um from its
# nearest NAND2 spare, in a channel of the FIFO row (run 065).
set reach_moves         1

#------------------------------------------------------------------------------
# ECO stage
#------------------------------------------------------------------------------

set eco_slew_margin     10
set eco_cap_margin      10

# The ECO stage first repairs setup up to the slack that two hops of the
# spare reach cost, then recovers power down to it.
set eco_setup_margin    31.2

# Recovery down to the setup slack that two hops of the spare reach cost
# (31.2 ps at SS for 11.29 um), in the flow's own timing, which reads
# setup below sign-off on the updated kit. The control units, where the
# spare plan's fixes lie, keep the slack that routing gave them.
set eco_recover_margin  31.2
set eco_recover_keep    {u_pool u_classifier u_drain u_bitmap u_config u_events}
