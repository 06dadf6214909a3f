#------------------------------------------------------------------------------
# final.tcl
# Fill, final database and netlist, extracted timing
#------------------------------------------------------------------------------

source flow/config.tcl

load_stage $results_dir/5_route.odb

set block [ord::get_db_block]
source flow/report.tcl

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

# Plain fill only, since decap cells put in after routing can break spacing
# to the wires. Each Vt has its own, since the filler must match its
# neighbours' implant.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks final
}

# Written ahead of extraction, which drops the router's patches
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog -remove_cells $fill_cells $results_dir/6_final.v
write_spare_list $results_dir/6_final.spares.txt

#------------------------------------------------------------------------------
# Extracted timing
#------------------------------------------------------------------------------

set rcx_rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(FLOW_EXTRACT)]} {
  source $::env(FLOW_EXTRACT)
  flow_extract $rcx_rules
} else {
  extract_parasitics -ext_model_file $rcx_rules
}
write_spef $results_dir/6_final.spef
foreach corner [corner_names] {
  read_spef -corner $corner $results_dir/6_final.spef
}

report_stage $results_dir/6_final
report_clocks $results_dir/6_final.clocks
