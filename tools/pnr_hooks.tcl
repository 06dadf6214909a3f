#------------------------------------------------------------------------------
# pnr_hooks.tcl
# Stage checks for the laypnr run record
#------------------------------------------------------------------------------

# The record of each stage ends the run with a failure on these checks. Setup
# and hold, limits and router markers are left out: the stage reports and
# sign-off judge them, and a stage that misses still hands on its database.
# The kit's LEF has no antenna rules, so no stage names the antenna check.
proc flow_stage_checks {stage} {
  switch $stage {
    floorplan   { check_run {power_grid clocked timed} }
    place       { check_run {placement power_grid clocked timed} }
    cts         { check_run {placement power_grid clocked} }
    route       { check_run {placement power_grid clocked routed} }
    final       { check_run {placement power_grid routed} }
    eco         { check_run {placement power_grid routed} }
    metal_edit  { check_run {placement power_grid} }
    metal_route { check_run {routed} }
    metal_final { check_run {placement power_grid routed} }
    readback    { check_run {} }
    default     { error "pnr_hooks: no checks for stage $stage" }
  }
}

# The kit's fast SIMPLE RVT library splits the XOR and XNOR arcs into three
# groups where the slow one has two, and the timer passes the extra group by.
# The stages after placement read both corners, so that message may pass.
check_run -allow {STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407}

# rx_tkeep[0] has no load in the netlist, since the keep mask is a prefix and
# its first bit is always set. With both corners loaded the timer counts the
# port as an unconstrained end, so the stages after placement leave out the
# check timed, and sign-off's constrained check judges the port.
check_run -allow {STA-9764:rx_tkeep[0]}

# The stage reports name their corner where it matters. Commands that name
# none take the slow corner, which comes first.
check_run -allow {STA-1556}

# The M1 and M2 rails on the core's edge rows stand half their width outside
# the die, so global routing names the supply net. Signal wires stay inside.
check_run -allow {GRT-0041:VSS}

# The technology LEF gives density rules on the Pad layer with no step, which
# the router cannot apply. No route uses that layer.
check_run -allow {DRT-9890}

# The timing model keeps no exception with -to. The functional SDC has such
# bounds only on the scan paths between the clocks, which the model then
# times to the full period, the tighter way.
check_run -allow {LPN-0006}

# The read-back of the hand-off views compares port slacks that are negative
# by design (port delays counted from the clock port), and the block's
# constant address outputs have no arcs in the timing model. The comparison
# itself fails a port that is timed on one side only.
check_run -allow {STA-9716:alnair_rob}

# Messages that a stage may let pass, named before its commands run. The
# metal-only route reads no timing, so global routing warns that it has none.
proc flow_stage_allow {stage} {
  switch $stage {
    metal_route { check_run -allow {GRT-0300 GRT-0301} }
    default     { error "pnr_hooks: no allowances for stage $stage" }
  }
}

# The router times two inputs of a gate that carry one signal as switching
# together, and its timing model takes every two inputs that one port reaches
# so, also where the port's paths meet again far apart (hdr_config at the
# AO21 of header[16], 66 ps apart at SS). Sign-off times inputs one by one,
# so the views and their read-back do too.
proc flow_signoff_inputs {} {
  set_joint_inputs 0
}

# The repair also cures nets that switching neighbours could throw, with
# inverter pairs and buffers that no limit asks for and that sign-off does
# not time. A layout that leaves them out calls this once its floorplan is
# built; the database keeps the setting for the later stages.
proc flow_noise_cures {on} {
  set_signoff_parts -noise_cures $on
  puts "flow: noise cures [expr {$on ? {on} : {off}}] ([get_signoff_parts])"
}
