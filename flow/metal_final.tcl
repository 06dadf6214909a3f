#------------------------------------------------------------------------------
# metal_final.tcl
# Results and record of the metal-only change
#------------------------------------------------------------------------------

source flow/config.tcl

set kit_dir    $::env(METAL_KIT)
set edits_file $::env(METAL_EDITS)
set metal_dir  $::env(METAL_RESULTS)
set rcx_rules  $kit_dir/rcx_patterns.rules

set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

use_derived_kit $kit_dir
load_stage $metal_dir/6_metal.import.odb
add_shift_mode
set_wire_rc -clock -layer $clock_wire_layer
source flow/report.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

#------------------------------------------------------------------------------
# Parasitics and timing
#------------------------------------------------------------------------------

if {[info exists ::env(FLOW_EXTRACT)]} {
  source $::env(FLOW_EXTRACT)
  flow_extract $rcx_rules
} else {
  extract_parasitics -ext_model_file $rcx_rules
}
write_spef $metal_dir/6_metal.spef
foreach corner [corner_names] {
  read_spef -corner $corner $metal_dir/6_metal.spef
}
report_stage  $metal_dir/6_metal
report_clocks $metal_dir/6_metal.clocks

#------------------------------------------------------------------------------
# Used spares and the paths through them
#------------------------------------------------------------------------------

set functions [dict create]
set handle [open $edits_file]
foreach line [split [read $handle] \n] {
  switch [lindex $line 0] {
    spare   { dict set functions [lindex $line 1] [lindex $line 2] }
    tie     { dict set functions [lindex $line 1] tie_low }
  }
}
close $handle

set used [open $metal_dir/6_metal.used.txt w]
puts $used [format "%-24s %-24s %-36s %s" instance master function pins]
foreach name [lsort [dict keys $functions]] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  puts $used [format "%-24s %-24s %-36s %s" $name [[$inst getMaster] getName] [dict get $functions $name] [join $pins]]
}
close $used

set handle [open $metal_dir/6_metal.probes.txt]
set probe_pins [split [string trim [read $handle]] \n]
close $handle

set timing [open $metal_dir/6_metal.timing.txt w]
puts $timing [format "%-10s %-46s %-11s %-4s %9s  %s" parasitics pin corner kind slack_ps path]
foreach pin $probe_pins {
  foreach corner [corner_names] {
    foreach delay {max min} {
      set path_ends [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner]
      if {![llength $path_ends]} {
        puts $timing [format "%-10s %-46s %-11s %-4s %9s" extracted $pin $corner $delay none]
        continue
      }
      set path_end [lindex $path_ends 0]
      puts $timing [format "%-10s %-46s %-11s %-4s %9.1f  %s -> %s" extracted $pin $corner $delay \
        [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
  }
}
close $timing

#------------------------------------------------------------------------------
# Wire of each routed net
#------------------------------------------------------------------------------

set wires [open $metal_dir/6_metal.wires.txt w]
puts $wires [format "%-28s %10s" net wire_um]
set names [open $metal_dir/6_metal.touched.txt]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_final: no net $name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $wires [format "%-28s %10s" $name none]
    continue
  }
  puts $wires [format "%-28s %10.2f" $name [expr {[$wire getLength] / double($dbu)}]]
}
close $names
close $wires

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks metal_final
}

write_db      $metal_dir/6_metal.odb
write_def     $metal_dir/6_metal.def
write_verilog -remove_cells $fill_cells $metal_dir/6_metal.v

# Spare list of the hand-off, with the use of each spare
write_spare_list $metal_dir/6_metal.spares.base.txt
set base [open $metal_dir/6_metal.spares.base.txt]
set list [open $metal_dir/6_metal.spares.txt w]
foreach line [split [string trimright [read $base] \n] \n] {
  set name [lindex $line 0]
  if {$name eq "instance"} {
    puts $list "$line  use"
  } elseif {[dict exists $functions $name]} {
    puts $list "$line  [dict get $functions $name]"
  } else {
    puts $list "$line  free"
  }
}
close $base
close $list
file delete $metal_dir/6_metal.spares.base.txt
