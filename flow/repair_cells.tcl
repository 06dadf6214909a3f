#------------------------------------------------------------------------------
# repair_cells.tcl
# Repair and hold cells of a routed layout, with their paths
#------------------------------------------------------------------------------

source flow/config.tcl

set layout  $::env(REPAIR_LAYOUT)
set out     $::env(REPAIR_OUT)

if {[info exists ::env(REPAIR_KIT)] && $::env(REPAIR_KIT) ne ""} {
  use_derived_kit $::env(REPAIR_KIT)
}
load_stage $layout.odb
add_shift_mode
read_spef $layout.spef

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Repair cells carry the name of the step that added them.
set repair_pattern {^(rebuffer|remap|load_slew|split|wire|net|clone|gate_clone|buffer|hold)[0-9]+$}

# First cell upstream of a repair cell that repair did not add, or the port
proc origin_of {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set name [$inst getName]
    if {![regexp $::repair_pattern $name]} {
      return $name
    }
    set driver ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" && [llength [$net getBTerms]]} {
          return "port [[lindex [$net getBTerms] 0] getName]"
        }
        break
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst $driver
  }
  return none
}

# First sink of a net that repair did not add, followed through repair cells
proc sink_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {![regexp $::repair_pattern [$inst getName]]} {
          return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {$next eq ""} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set next [$other getNet]
            }
          }
        }
      }
    }
    if {$next eq ""} {
      return none
    }
    set net $next
  }
  return none
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}
}

#------------------------------------------------------------------------------
# One row per repair or hold cell
#------------------------------------------------------------------------------

set report [open $out w]
puts $report [join {instance cell step origin sink fanout in_span_um out_span_um setup_ps hold_ps} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $repair_pattern $name -> step]} {
    continue
  }
  set out_net ""
  set in_net  ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
      set out_pin "$name/[[$iterm getMTerm] getName]"
    } elseif {[$iterm isInputSignal] && $in_net eq ""} {
      set in_net [$iterm getNet]
    }
  }
  if {$out_net eq ""} {
    continue
  }
  set pin   [get_pins $out_pin]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  set fanout [expr {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] - 1}]
  puts $report [join [list $name [[$inst getMaster] getName] $step [origin_of $inst] [sink_of $out_net] $fanout \
    [format %.2f [expr {$in_net eq "" ? 0.0 : [net_span $in_net]}]] [format %.2f [net_span $out_net]] \
    [format %.1f $setup] [format %.1f $hold]] \t]
}
close $report
puts "repair_cells: [exec wc -l < $out] lines in $out"
