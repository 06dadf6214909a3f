#------------------------------------------------------------------------------
# eco.tcl
# Kit-update ECO on the signed-off database
#------------------------------------------------------------------------------

source flow/config.tcl

set kit_dir     $::env(ECO_KIT)
set start_odb   $::env(ECO_START)
set eco_dir     $::env(ECO_RESULTS)
set rcx_rules   $kit_dir/rcx_patterns.rules

set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

#------------------------------------------------------------------------------
# Derived kit in place of the installed one
#------------------------------------------------------------------------------

use_derived_kit $kit_dir

set banned_file [open $kit_dir/banned_cells.txt]
set banned [split [string trim [read $banned_file]] \n]
close $banned_file
if {[llength $banned] == 0} {
  error "eco: the ban list is empty"
}

load_stage $start_odb

# The derived Liberty marks the banned cells dont_use, and the list is set
# again here, so that a Liberty without the mark cannot let the repair pick one.
foreach name $banned {
  if {[get_lib_cells -quiet */$name] eq ""} {
    error "eco: banned cell $name is not in the derived Liberty"
  }
}
set_dont_use $banned
add_shift_mode
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
source flow/report.tcl
file mkdir $eco_dir

#------------------------------------------------------------------------------
# Swap of banned cells
#------------------------------------------------------------------------------

# Drive strengths as numbers: xp33 is 0.33, x1p5 is 1.5
proc drive_value {drive} {
  string map {xp 0. p .} [string range $drive 1 end]
}

# A flip-flop keeps its drive and takes LVT, else RVT. Any other cell keeps
# its function and Vt and takes the allowed drive nearest to its own.
proc replacement {master_name} {
  if {![regexp {^(.*)x([0-9p]+)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive vt]} {
    error "eco: no drive in the name $master_name"
  }
  set drive "x$drive"
  set db [ord::get_db]
  if {$drive ne "xp33"} {
    foreach new_vt {L R} {
      set name ${family}${drive}_ASAP7_75t_$new_vt
      if {[$db findMaster $name] ne "NULL" && $name ni $::banned && [get_lib_cells -quiet */$name] ne ""} {
        return $name
      }
    }
    error "eco: no LVT or RVT flip-flop for $master_name"
  }
  set best ""
  set best_distance 1e9
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^${family}x(\[0-9p\]+)_ASAP7_75t_${vt}\$" $name -> other]} {
        continue
      }
      if {$name in $::banned || [get_lib_cells -quiet */$name] eq ""} {
        continue
      }
      set distance [expr {abs([drive_value x$other] - [drive_value $drive])}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no allowed drive for $master_name"
  }
  return $best
}

set swaps [open $eco_dir/6_eco.swaps.txt w]
set swapped_flops 0
set swapped_other 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {$old ni $banned} {
    continue
  }
  set new [replacement $old]
  $inst swapMaster [[ord::get_db] findMaster $new]
  puts $swaps [format "%-48s %-28s %s" [$inst getName] $old $new]
  if {[string match *xp33* $old]} {
    incr swapped_other
  } else {
    incr swapped_flops
  }
}
close $swaps
puts "eco: swapped $swapped_flops flip-flops and $swapped_other xp33 cells"

#------------------------------------------------------------------------------
# Timing after the swap
#------------------------------------------------------------------------------

# Extracted with the derived rules, so that the repair below starts from the
# routed wires at the raised capacitance.
if {[info exists ::env(FLOW_EXTRACT)]} {
  source $::env(FLOW_EXTRACT)
  flow_extract $rcx_rules
} else {
  extract_parasitics -ext_model_file $rcx_rules
}
write_spef $eco_dir/6_eco.swap.spef
foreach corner [corner_names] {
  read_spef -corner $corner $eco_dir/6_eco.swap.spef
}
report_stage $eco_dir/6_eco.swap

#------------------------------------------------------------------------------
# Repair with the derived libraries
#------------------------------------------------------------------------------

# Fill is taken out and put back around a repair, so it is not counted.
proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      dict set result [$inst getName] $master
    }
  }
  return $result
}

# Instances added, removed and resized between two snapshots
proc changes {before after} {
  set added {}
  set resized {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[dict get $before $name] ne $master} {
      lappend resized $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  list $added $resized $removed
}

proc misses {} {
  set counts [list \
    setup       [expr {[worst_slack -max] < $::eco_setup_margin}] \
    hold        [expr {[worst_slack -min] < $::eco_hold_margin}] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [sta::max_fanout_violation_count]]
  puts "eco: misses $counts"
  return $counts
}

set start_masters [masters]
set log [open $eco_dir/6_eco.changes.txt w]
puts $log [format "%-12s %8d" swapped_flops $swapped_flops]
puts $log [format "%-12s %8d" swapped_xp33 $swapped_other]

# Each repair runs only for a miss of its own kind, so that cells that meet
# every limit stay as signed off. A layout's settings may add a recovery of
# power and area within a setup margin (eco_recover_margin).
set misses [misses]
set recover [info exists ::eco_recover_margin]
if {[tcl::mathop::+ {*}[dict values $misses]] > 0 || $recover} {
  global_route -start_incremental

  set step_masters [masters]
  foreach {step kinds} {design {slew capacitance fanout} setup {setup} hold {hold}} {
    if {[tcl::mathop::+ {*}[lmap kind $kinds {dict get $misses $kind}]] == 0} {
      continue
    }
    switch $step {
      design {
        # A port buffer may be resized here, and stays a buffer at its port.
        set kept_buffers [port_buffers]
        unset_dont_touch [get_cells $kept_buffers]
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
        set_dont_touch [get_cells $kept_buffers]
      }
      setup {
        repair_setup $eco_setup_margin
      }
      hold {
        repair_timing -hold -hold_margin $eco_hold_margin
      }
    }
    set now [masters]
    lassign [changes $step_masters $now] added resized removed
    puts $log [format "%-12s added %6d resized %6d removed %6d" $step [llength $added] [llength $resized] [llength $removed]]
    set step_masters $now
  }

  # Recovery: cells are made smaller or take a higher Vt where setup keeps
  # the margin, and hold is mended again with the hold cells.
  if {$recover} {
    report_stage $eco_dir/6_eco.before_recovery
    set kept {}
    if {[info exists ::eco_recover_keep]} {
      foreach unit $::eco_recover_keep {
        foreach inst [$block getInsts] {
          if {[string match "$unit.*" [$inst getName]] && ![$inst isDoNotTouch]} {
            lappend kept [$inst getName]
          }
        }
      }
      set_dont_touch [get_cells $kept]
    }
    repair_timing -recover_power 100 -setup_margin $eco_recover_margin
    if {[llength $kept]} {
      unset_dont_touch [get_cells $kept]
    }
    puts "eco: recovery left [llength $kept] cells of [llength $::eco_recover_keep] units as they were"
    set now [masters]
    lassign [changes $step_masters $now] added resized removed
    puts $log [format "%-12s added %6d resized %6d removed %6d" recover [llength $added] [llength $resized] [llength $removed]]
    set step_masters $now
    if {[worst_slack -min] < $eco_hold_margin} {
      if {[llength $::hold_cells]} {
        unset_dont_use $::hold_cells
      }
      repair_timing -hold -hold_margin $eco_hold_margin
      if {[llength $::hold_cells]} {
        set_dont_use $::hold_cells
      }
      set now [masters]
      lassign [changes $step_masters $now] added resized removed
      puts $log [format "%-12s added %6d resized %6d removed %6d" hold_after [llength $added] [llength $resized] [llength $removed]]
      set step_masters $now
    }
    set after [misses]
    if {[dict get $after slew] + [dict get $after capacitance] + [dict get $after fanout] > 0} {
      repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
      set now [masters]
      lassign [changes $step_masters $now] added resized removed
      puts $log [format "%-12s added %6d resized %6d removed %6d" design_after [llength $added] [llength $resized] [llength $removed]]
      set step_masters $now
      misses
    }
  }

  # Both modes hold scan_en and scan_mode constant, so the repairs above do
  # not see the slew of the scan_en tree, which sign-off checks. A layout's
  # settings may repair that tree with the case analysis lifted, on the
  # global routes' parasitics, which gave sign-off's slew there within 2%.
  # The recovery may resize cells whose pins then leave their global routes,
  # so the incremental session is closed and opened again to route them
  # before the estimate.
  if {$eco_scan_tree} {
    foreach mode {shift func} {
      set_mode $mode
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
    set scan_misses [misses]
    if {[dict get $scan_misses slew] + [dict get $scan_misses capacitance] > 0} {
      repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
      set now [masters]
      lassign [changes $step_masters $now] added resized removed
      puts $log [format "%-12s added %6d resized %6d removed %6d" scan_tree [llength $added] [llength $resized] [llength $removed]]
      set step_masters $now
      misses
    }
    foreach {mode value} {shift 1 func 0} {
      set_mode $mode
      set_case_analysis $value [get_ports {scan_en scan_mode}]
    }
  }

  # Fill is taken out and cells are legalized only where a cell was added or
  # changed its width. Only new and resized cells may move.
  lassign [changes $start_masters [masters]] added resized removed
  set movable [concat $added $resized]
  set db [ord::get_db]
  set footprints [expr {[llength $added] + [llength $removed]}]
  foreach name $resized {
    set before [$db findMaster [dict get $start_masters $name]]
    set after  [[$block findInst $name] getMaster]
    if {[$before getWidth] != [$after getWidth]} {
      incr footprints
    }
  }
  if {$footprints > 0} {
    remove_fillers
    foreach inst [$block getInsts] {
      if {[$inst getName] ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }

  # Nets whose pins changed or moved lose their wires and are routed again.
  set touched {}
  foreach name $movable {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $log [format "%-12s %8d" nets_rerouted [dict size $touched]]
  global_route -end_incremental -congestion_report_file $eco_dir/6_eco.congestion.rpt
  detailed_route -output_drc $eco_dir/6_eco.drc.rpt -verbose 1 -droute_time_limit 1200

  if {$footprints > 0} {
    filler_placement $fill_cells
  }
  global_connect
} else {
  puts "eco: no repair needed after the swap"
}

lassign [changes $start_masters [masters]] added resized removed
puts $log [format "%-12s %8d" added [llength $added]]
puts $log [format "%-12s %8d" resized [llength $resized]]
puts $log [format "%-12s %8d" removed [llength $removed]]
close $log
check_placement -verbose

# No banned master after the swap and the repair
set left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    lappend left [$inst getName]
  }
}
puts "eco: banned instances left [llength $left]"
if {[llength $left] > 0} {
  error "eco: banned masters left on [lrange $left 0 9]"
}

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks eco
}

write_db      $eco_dir/6_eco.odb
write_def     $eco_dir/6_eco.def
write_verilog -remove_cells $fill_cells $eco_dir/6_eco.v
write_spare_list $eco_dir/6_eco.spares.txt

if {[info exists ::env(FLOW_EXTRACT)]} {
  flow_extract $rcx_rules
} else {
  extract_parasitics -ext_model_file $rcx_rules
}
write_spef $eco_dir/6_eco.spef
foreach corner [corner_names] {
  read_spef -corner $corner $eco_dir/6_eco.spef
}
report_stage  $eco_dir/6_eco
report_clocks $eco_dir/6_eco.clocks
