#------------------------------------------------------------------------------
# place.tcl
# Global and detailed placement with timing repair
#------------------------------------------------------------------------------

source flow/config.tcl

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

read_db $results_dir/2_floorplan.odb
read_sdc $func_sdc
source $rc_script

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Constraint checks
#------------------------------------------------------------------------------

# Every endpoint must be timed before placement spends effort on it.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops]} {
  error "place: the constraints leave endpoints, inputs or registers unconstrained (see above)"
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

# Case analysis would keep the scan ports unbuffered, yet scan_en reaches every
# flop and clock gate. It is lifted for the buffering steps and set again
# before timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]

# A first placement, for wire length alone, gives the places by which the
# chains are stitched.
global_placement -density $place_density
source flow/scan_stitch.tcl

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer

# Port buffers stay through placement and repair, which would otherwise drop
# some of them. The buffers of the txp_in ports join the stage 1 fence.
set stage1 [[$block findRegion passthru_stage1] getGroups]
set port_buffers {}
set port_pairs   {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set name [$bterm getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer} {
      continue
    }
    lappend port_buffers [$inst getName]
    lappend port_pairs [list $bterm $inst]
    if {[string match {txp_in_*} $name]} {
      $stage1 addInst $inst
    }
  }
}
set_dont_touch [get_cells $port_buffers]
set_dont_touch [get_cells $reset_bypass_cells]
puts "place: [llength $port_buffers] port buffers kept"

#------------------------------------------------------------------------------
# Port buffers by their pins
#------------------------------------------------------------------------------

# Each buffer is fixed on the free site nearest its pin before global
# placement. The buffers of txp_in pins stay in the stage 1 fence, all others
# outside both fences. The pins are taken south to north, west to east.
source flow/by_pin.tcl
by_pin_sites

set placed_pins {}
foreach pair $port_pairs {
  lassign $pair bterm inst
  set box [$bterm getBBox]
  lappend placed_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $bterm $inst]
}
set placed_pins [lsort -integer -index 0 [lsort -integer -index 1 $placed_pins]]

# A grade may name a fence and a port pattern (far_port_fence): the buffers
# of those ports whose pins lie below a macro, with no row within reach,
# then stand in that fence's rows nearest the pin and drive it over the
# macro, instead of from the nearest channel.
set far_fence   ""
set far_pattern ""
set far_count   0
if {[info exists far_port_fence]} {
  lassign $far_port_fence far_fence far_pattern
}

set port_report [open $results_dir/3_place.port_buffers.txt w]
puts $port_report [format "%-24s %-28s %-6s %9s" port buffer edge distance]
set worst_by_edge {}
foreach entry $placed_pins {
  lassign $entry pin_y pin_x bterm inst
  set fence    [expr {[string match {txp_in_*} [$bterm getName]] ? "passthru_stage1" : ""}]
  if {$far_fence ne "" && [string match $far_pattern [$bterm getName]] && [pin_below_macro $bterm]} {
    set fence $far_fence
    [[$block findRegion $far_fence] getGroups] addInst $inst
    incr far_count
  }
  set distance [expr {[place_by_pin $bterm $inst $fence] / double([$block getDefUnits])}]
  set edge     [pin_edge $bterm]
  puts $port_report [format "%-24s %-28s %-6s %9.3f" [$bterm getName] [$inst getName] $edge $distance]
  if {![dict exists $worst_by_edge $edge] || $distance > [lindex [dict get $worst_by_edge $edge] 0]} {
    dict set worst_by_edge $edge [list $distance [$bterm getName]]
  }
}
close $port_report
if {$far_fence ne ""} {
  puts "place: $far_count port buffers of $far_pattern below macros stand in $far_fence"
}
dict for {edge worst} $worst_by_edge {
  puts [format "place: port buffers on the %s edge, worst %.3f um (%s)" $edge {*}$worst]
}

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

global_connect
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place {*}$place_timing_options

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

source flow/spares.tcl

estimate_parasitics -placement
repair_design

set_case_analysis 0 [get_ports {scan_en scan_mode}]

#------------------------------------------------------------------------------
# Detailed placement and timing repair
#------------------------------------------------------------------------------

detailed_placement

# The spares keep their legal places from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
repair_setup $setup_margin
detailed_placement
improve_placement

# A cell that placement leaves further from a spare of some role than the
# spare reach is moved towards that spare and legalized again, so that a
# metal fix there keeps its setup margin.
if {$reach_moves} {
  set units [$block getDefUnits]
  set bucket [expr {$spare_reach * $units}]
  set spare_centres [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> role]} {
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend spare_centres [list [expr {int($cx / $bucket)}] [expr {int($cy / $bucket)}]] [list $role $cx $cy]
    }
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"
          || [string match spare_* [$inst getName]] || [string match {TAP*} [$master getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set bx [expr {int($x / $bucket)}]
      set by [expr {int($y / $bucket)}]
      set nearest [dict create]
      foreach i {-1 0 1} {
        foreach j {-1 0 1} {
          set key [list [expr {$bx + $i}] [expr {$by + $j}]]
          if {![dict exists $spare_centres $key]} {
            continue
          }
          foreach spare [dict get $spare_centres $key] {
            lassign $spare role cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {![dict exists $nearest $role] || $distance < [lindex [dict get $nearest $role] 0]} {
              dict set nearest $role [list $distance $cx $cy]
            }
          }
        }
      }
      set dx 0
      set dy 0
      dict for {role found} $nearest {
        lassign $found distance cx cy
        set excess [expr {$distance - ($spare_reach - 0.5) * $units}]
        if {$excess <= 0 || $distance <= $spare_reach * $units} {
          continue
        }
        set step_x [expr {min(abs($cx - $x), $excess)}]
        set step_y [expr {$excess - $step_x}]
        set dx [expr {$cx > $x ? $step_x : -$step_x}]
        set dy [expr {$cy > $y ? $step_y : -$step_y}]
        break
      }
      if {$dx != 0 || $dy != 0} {
        lassign [$inst getLocation] lx ly
        $inst setLocation [expr {int($lx + $dx)}] [expr {int($ly + $dy)}]
        incr moved
      }
    }
    puts "place: pass $pass moved $moved cells towards their spares"
    if {$moved == 0} {
      break
    }
    detailed_placement
  }
}

estimate_parasitics -placement

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
if {![check_setup -unconstrained_endpoints]} {
  error "place: repair left endpoints unconstrained"
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

source flow/report.tcl
report_stage $results_dir/3_place

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks place
}

write_db      $results_dir/3_place.odb
write_def     $results_dir/3_place.def
write_verilog $results_dir/3_place.v
