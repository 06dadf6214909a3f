#------------------------------------------------------------------------------
# handoff_reference.tcl
# Port-delay reference registers as sign-off reads the SDC
#------------------------------------------------------------------------------

source flow/config.tcl

if {[info exists ::env(HANDOFF_KIT)] && $::env(HANDOFF_KIT) ne ""} {
  use_derived_kit $::env(HANDOFF_KIT)
}

# Libraries of the corner, macros on their typical views
set corner      $::env(HANDOFF_CORNER)
set corner_libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
set corner_libs [concat [lrange $corner_libs 0 end-2] [lrange $slow_libs end-1 end]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT).odb

# The mode's own SDC, port drivers included, picks its registers as it is
# read, in the same order as the read-back's reference session.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -map_hpins $::env(HANDOFF_OUT)
