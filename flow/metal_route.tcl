#------------------------------------------------------------------------------
# metal_route.tcl
# Route of the touched nets over held wiring
#------------------------------------------------------------------------------

source flow/config.tcl
if {[info commands flow_stage_allow] ne ""} {
  flow_stage_allow metal_route
}

set metal_dir $::env(METAL_RESULTS)

use_derived_kit $::env(METAL_KIT)
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}

# Every net but the touched ones is special here, so the router keeps its
# metal as it stands and routes only the nets left regular.
read_def $metal_dir/6_metal.scratch.def
set_routing_layers -signal $::signal_layers

global_route -congestion_report_file $metal_dir/6_metal.congestion.rpt
detailed_route -output_drc $metal_dir/6_metal.drc.rpt -verbose 1

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks metal_route
}
write_def $metal_dir/6_metal.routed.def
