#------------------------------------------------------------------------------
# handoff.tcl
# Timing model, abstract, netlist and constraints for integration
#------------------------------------------------------------------------------

source flow/config.tcl

# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner     $::env(HANDOFF_CORNER)
set handoff    $::env(HANDOFF_DIR)
set layout     $::env(HANDOFF_LAYOUT)
set mode       [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]

# Views after the kit-update ECO are written with the derived kit.
if {[info exists ::env(HANDOFF_KIT)] && $::env(HANDOFF_KIT) ne ""} {
  use_derived_kit $::env(HANDOFF_KIT)
}

# The SDC names the macros' library in its derates, so both corners read the
# macros' typical views under the kit's own library names.
set corner_libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
set corner_libs [concat [lrange $corner_libs 0 end-2] [lrange $slow_libs end-1 end]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $layout.odb

# The model's constraints leave out the ports' driving cells, which would
# otherwise count into every arc; the top applies its own drivers.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $rc_script
read_spef $layout.spef

if {[info commands flow_signoff_inputs] ne ""} {
  flow_signoff_inputs
}

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

# The SDC of each mode is written at each corner, since its port delays count
# from the register nearest that corner's mean clock arrival.
write_sdc -map_hpins $handoff/alnair_rob_${mode}_$corner.sdc

if {$mode eq "func"} {
  write_timing_model -library_name alnair_rob_$corner $handoff/alnair_rob_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/alnair_rob.lef

  # Taps, fill and decap have no timing view, so the netlist leaves them out,
  # as a timing netlist does.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $handoff/alnair_rob.v
}
