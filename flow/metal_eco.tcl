#------------------------------------------------------------------------------
# metal_eco.tcl
# Spare joins of the metal-only change
#------------------------------------------------------------------------------

source flow/config.tcl

set kit_dir    $::env(METAL_KIT)
set start_odb  $::env(METAL_START)
set start_spef $::env(METAL_SPEF)
set edits_file $::env(METAL_EDITS)
set metal_dir  $::env(METAL_RESULTS)

use_derived_kit $kit_dir
load_stage $start_odb
add_shift_mode
set_wire_rc -clock -layer $clock_wire_layer
source flow/report.tcl

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Edits
#------------------------------------------------------------------------------

set edits {}
set spares [dict create]
set handle [open $edits_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    spare    { dict set spares [lindex $line 1] [lindex $line 2] }
    connect  { lappend edits [lrange $line 1 3] }
    tie      { }
    register { }
    default  { error "metal_eco: edit not understood: $line" }
  }
}
close $handle
if {![llength $edits]} {
  error "metal_eco: $edits_file holds no edit"
}

# Pins whose path changes: every pin that moves, the driver of every net
# that gains a load, whose other paths see the added wire, and the output of
# each new gate, which its paths pass
set probe_pins {}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  if {![dict exists $spares $inst_name]} {
    lappend probe_pins $inst_name/$pin_name
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [string match spare_*_tie_*_net $net_name]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {$pin ni $probe_pins} {
      lappend probe_pins $pin
    }
  }
}

#------------------------------------------------------------------------------
# Slack through each probe
#------------------------------------------------------------------------------

proc probe_slack {pin delay corner} {
  set pins [get_pins -quiet $pin]
  if {$pins eq ""} {
    error "metal_eco: no pin $pin"
  }
  set path_ends [find_timing_paths -through $pins -path_delay $delay -corner $corner]
  if {![llength $path_ends]} {
    return ""
  }
  set path_end [lindex $path_ends 0]
  list [format %.1f [expr {[$path_end slack] * 1e12}]] [get_full_name [$path_end startpoint]] \
    [get_full_name [$path_end endpoint]]
}

proc report_probes {out label pins} {
  foreach pin $pins {
    foreach corner [corner_names] {
      foreach delay {max min} {
        set found [probe_slack $pin $delay $corner]
        if {$found eq ""} {
          puts $out [format "%-10s %-46s %-11s %-4s %9s" $label $pin $corner $delay none]
        } else {
          lassign $found slack from to
          puts $out [format "%-10s %-46s %-11s %-4s %9s  %s -> %s" $label $pin $corner $delay $slack $from $to]
        }
      }
    }
  }
}

set timing [open $metal_dir/6_metal.plan_timing.txt w]
puts $timing [format "%-10s %-46s %-11s %-4s %9s  %s" parasitics pin corner kind slack_ps path]

foreach corner [corner_names] {
  read_spef -corner $corner $start_spef
}
report_probes $timing routed $probe_pins

estimate_parasitics -placement
report_probes $timing estimated $probe_pins

#------------------------------------------------------------------------------
# Joins
#------------------------------------------------------------------------------

# The spares and their tie nets are dont_touch in the database's sessions,
# so they are freed for the joins and kept again afterwards.
set touched [dict create]
dict for {inst_name gate} $spares {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
    error "metal_eco: no spare $inst_name"
  }
  unset_dont_touch [get_cells $inst_name]
}
foreach net [get_nets spare_*_tie_*_net] {
  unset_dont_touch $net
}

foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal_eco: no pin $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "metal_eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      continue
    }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
}

dict for {inst_name gate} $spares {
  set_dont_touch [get_cells $inst_name]
}
foreach net [get_nets spare_*_tie_*_net] {
  set_dont_touch $net
}

# Each new gate's output now carries paths of its own.
dict for {inst_name gate} $spares {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend probe_pins $inst_name/[[$iterm getMTerm] getName]
    }
  }
}
report_probes $timing planned $probe_pins
close $timing

set probes [open $metal_dir/6_metal.probes.txt w]
puts $probes [join $probe_pins \n]
close $probes

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

# Every touched net loses its wires, and only these nets are routed again.
set dbu [$block getDefUnits]
set names [open $metal_dir/6_metal.touched.txt w]
set wires [open $metal_dir/6_metal.wires_before.txt w]
puts $wires [format "%-28s %10s" net wire_um]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    puts $wires [format "%-28s %10.2f" $name [expr {[[$net getWire] getLength] / double($dbu)}]]
    odb::dbWire_destroy [$net getWire]
  } else {
    puts $wires [format "%-28s %10s" $name none]
  }
  puts $names $name
}
close $wires
close $names
puts "metal_eco: [llength $edits] joins on [dict size $spares] spares, [dict size $touched] nets to route"

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks metal_edit
}

write_def $metal_dir/6_metal.patched.def
