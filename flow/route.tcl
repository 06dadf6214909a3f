#------------------------------------------------------------------------------
# route.tcl
# Global route, repair, antennas and detailed route
#------------------------------------------------------------------------------

source flow/config.tcl

load_stage $results_dir/4_cts.odb
add_shift_mode
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
source flow/report.tcl

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

# Share of each layer's capacity held back for the detailed router. M6 is
# the only horizontal layer over the macros, and the first global route
# overflowed it east of the bank 1 bitmap pair, so it keeps the least.
set route_adjustments {
  M2 0.35
  M3 0.25
  M4 0.25
  M5 0.15
  M6 0.10
  M7 0.15
}
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $results_dir/5_route.congestion.rpt -verbose

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage $results_dir/5_route.grt_before

global_route -start_incremental
repair_design
repair_setup $setup_margin
repair_hold

# Both modes hold scan_en and scan_mode constant, so the repairs above do
# not see the slew of the scan_en tree, which sign-off checks.
if {$route_scan_tree} {
  foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
  repair_design
  foreach {mode value} {shift 1 func 0} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en scan_mode}]
  }
}

detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/5_route.congestion_repair.rpt

estimate_parasitics -global_routing
report_stage $results_dir/5_route.grt
report_clocks $results_dir/5_route.grt.clocks

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# no antenna repair runs here.

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

# Without a time limit the router stops once it judges that a layout will not
# close. The limit lets it spend the time on new starts while they gain.
detailed_route -output_drc $results_dir/5_route.drc.rpt -verbose 1 -droute_time_limit 1200

global_connect

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks route
}

write_db      $results_dir/5_route.odb
write_def     $results_dir/5_route.def
