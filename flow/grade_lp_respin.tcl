#------------------------------------------------------------------------------
# grade_lp_respin.tcl
# Recovery layout settings of release 1.8, read after config.tcl
#------------------------------------------------------------------------------

# Release 1.8 lays the recovery out again on release 1.6's recipe, with the
# levers below that its power booking showed and measured one at a time.
source flow/grade_lp.tcl

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------

# The buffers of the 314 txp_out pins below the header macros stood in the
# channels, 196 of them more than 10 um from their pins, and 181 repair
# buffers drove them from the stage 2 fence over 90 um (0.90 mW in run
# 047). They stand in the stage 2 fence above their pins instead and drive
# the pins straight down over the macros, 88.7 um (run 060, trial B).
set far_port_fence      {passthru_stage2 txp_out_*}

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# Laid out again with the FIFO mend, the BUFx8 roots of the gated branches
# put the clk_core tree's mean latency at SS at 301.1 ps against the limit of
# 300 ps. The roots take a BUFx12.
set clock_gated_root_buffer BUFx12_ASAP7_75t_L

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# The placement's setup repair put 1,152 inverters, in pairs, on the 38 um
# runs from the stage 1 flip-flops to the stage 2 gates, whose paths have
# about 700 ps of slack at SS (1.81 mW in run 047). Setup repair leaves
# those nets alone; hold repair still takes them (run 060, trial D).
set setup_repair_held   {u_passthru.stage1_*/*}
