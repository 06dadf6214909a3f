#------------------------------------------------------------------------------
# handoff.tcl
# Timing model, abstract and constraints for integration
#------------------------------------------------------------------------------

source flow/config.tcl

# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner     $::env(HANDOFF_CORNER)
set handoff    $::env(HANDOFF_DIR)
set layout     $::env(HANDOFF_LAYOUT)

# Views after the kit-update ECO are written with the derived kit.
if {[info exists ::env(HANDOFF_KIT)] && $::env(HANDOFF_KIT) ne ""} {
  use_derived_kit $::env(HANDOFF_KIT)
}
set corner_libs [dict get [list slow $slow_libs fast $fast_libs] $corner]

# The shift SDC names the macros' library in its derates, so both corners
# read the macros' typical views under the kit's own library names.
if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) eq "shift"} {
  set corner_libs [concat [lrange $corner_libs 0 end-2] [lrange $slow_libs end-1 end]]
}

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

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

# The shift SDC is written at each corner, since its port delays count from
# the register nearest that corner's mean clock arrival.
if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) eq "shift"} {
  write_sdc -map_hpins $handoff/alnair_rob_shift_$corner.sdc
} else {
  write_timing_model -library_name alnair_rob_$corner $handoff/alnair_rob_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/alnair_rob.lef
    write_sdc -map_hpins $handoff/alnair_rob.sdc
  }
}
