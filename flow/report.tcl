#------------------------------------------------------------------------------
# report.tcl
# Timing, area and Vt reports of a layout stage
#------------------------------------------------------------------------------

proc unit_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return port
  }
  set inst [string range $pin_name 0 [expr {$slash - 1}]]
  set dot  [string first . $inst]
  expr {$dot < 0 ? "top" : [string range $inst 0 [expr {$dot - 1}]]}
}

# Units along a path, with the buffers that repair put at the top level
# between two cells of one unit left out.
proc path_units {path_end} {
  # The path lists its pins from the end back to the clock source; the data
  # path begins at the startpoint.
  set start [get_full_name [$path_end startpoint]]
  set units {}
  set begun 0
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {$name eq $start} {
      set begun 1
    }
    if {$begun} {
      lappend units [unit_of $name]
    }
  }
  set kept {}
  for {set i 0} {$i < [llength $units]} {incr i} {
    set unit [lindex $units $i]
    if {$unit eq "top" && [lindex $kept end] eq [lindex $units $i+1]} {
      continue
    }
    if {[lindex $kept end] ne $unit} {
      lappend kept $unit
    }
  }
  join $kept " > "
}

proc report_stage {prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  #----------------------------------------------------------------------------
  # Setup slack by path group
  #----------------------------------------------------------------------------

  set worst {}
  set total {}
  set count {}
  foreach clock [all_clocks] {
    dict set total [get_name $clock] 0.0
    dict set count [get_name $clock] 0
  }
  set worst_ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set failing    [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end [concat $worst_ends $failing] {
    set name  [$path_end path_group_name]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  foreach path_end $failing {
    set name  [$path_end path_group_name]
    if {![dict exists $total $name]} {
      dict set total $name 0.0
    }
    dict set total $name [expr {[dict get $total $name] + [$path_end slack] * 1e12}]
    dict incr count $name
  }

  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

  #----------------------------------------------------------------------------
  # Worst endpoints
  #----------------------------------------------------------------------------

  set paths [open $prefix.paths.txt w]
  puts $paths [format "%-8s %-12s %-52s %-52s %s" slack_ps group endpoint startpoint units]
  set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 19] {
    puts $paths [format "%-8.1f %-12s %-52s %-52s %s" [expr {[$path_end slack] * 1e12}] \
      [$path_end path_group_name] [get_full_name [$path_end endpoint]] \
      [get_full_name [$path_end startpoint]] [path_units $path_end]]
  }
  close $paths
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.checks.txt

  #----------------------------------------------------------------------------
  # Cells, area and Vt mix
  #----------------------------------------------------------------------------

  set cells 0
  set slvt  0
  set area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + $inst_area}]
    if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  #----------------------------------------------------------------------------
  # Summary
  #----------------------------------------------------------------------------

  set summary [open $prefix.summary.txt w]
  dict for {name slack} $worst {
    set tns   [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
    set fails [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
    puts $summary [format "wns_ps.%-10s %10.1f" [string map {" " _} $name] $slack]
    puts $summary [format "tns_ps.%-10s %10.1f" [string map {" " _} $name] $tns]
    puts $summary [format "failing.%-9s %10d" [string map {" " _} $name] $fails]
  }
  puts $summary [format "%-17s %10.1f" hold_ps $hold]
  foreach corner [corner_names] {
    puts $summary [format "%-17s %10.1f" setup_ps.$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-17s %10.1f" tns_ps.$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-17s %10.1f" hold_ps.$corner [worst_slack -min -corner $corner]]
    puts $summary [format "%-17s %10.1f" hold_tns_ps.$corner [total_negative_slack -min -corner $corner]]
  }
  puts $summary [format "%-17s %10d" instances $cells]
  puts $summary [format "%-17s %10.1f" cell_area_um2 $area]
  puts $summary [format "%-17s %10.1f" macro_area_um2 $macro_area]
  puts $summary [format "%-17s %10.1f" core_area_um2 $core_area]
  puts $summary [format "%-17s %10.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
  close $summary

  puts "report: [file tail $prefix] summary"
  puts [exec cat $prefix.summary.txt]
}

# The clock of a setup check, or nothing for a path under an exception
proc target_clock {path_end} {
  set clock [$path_end target_clk]
  if {$clock in {"" NULL} || [$path_end path_group_name] ne [get_name $clock]} {
    return ""
  }
  get_name $clock
}

proc corner_names {} {
  set names {}
  foreach corner [sta::corners] {
    lappend names [$corner name]
  }
  return $names
}

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# Latency, skew and the spread of the port registers about the mean arrival
# of all registers of each clock, at each corner. The arrival of a register
# is the capture latency of the setup path to it (launch for outputs), in ps.
proc report_clocks {prefix} {
  set block [ord::get_db_block]
  set out [open $prefix.txt w]
  foreach corner [corner_names] {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set all {}
      foreach path_end [find_timing_paths -path_delay max -to [all_registers -clock $name -edge_triggered] \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -corner $corner] {
        set pin [get_full_name [$path_end endpoint]]
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[target_clock $path_end] eq $name} {
          dict set all $pin [expr {[$path_end target_clk_delay] * 1e12}]
        }
      }
      if {![dict size $all]} {
        continue
      }
      set values [dict values $all]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]

      # Each register by its instance, at the capture latency of its D or SI pin
      set latency {}
      dict for {pin time} $all {
        dict set latency [string range $pin 0 [expr {[string last / $pin] - 1}]] $time
      }
      set port_registers {}
      foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
                          -group_path_count 100000 -endpoint_path_count 1 -corner $corner] {
        lappend port_registers [get_full_name [$path_end endpoint]]
      }
      foreach path_end [find_timing_paths -path_delay max -to [all_outputs] \
                          -group_path_count 100000 -endpoint_path_count 1 -corner $corner] {
        lappend port_registers [get_full_name [$path_end startpoint]]
      }
      set port_times {}
      foreach pin [lsort -unique $port_registers] {
        set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $latency $inst]} {
          lappend port_times [list $inst [dict get $latency $inst]]
        }
      }
      set spread 0.0
      set worst ""
      foreach item $port_times {
        lassign $item pin time
        if {abs($time - $mean) > $spread} {
          set spread [expr {abs($time - $mean)}]
          set worst $pin
        }
      }
      puts $out [format "%-6s %-9s clock pins %5d  latency %6.1f to %6.1f  mean %6.1f  skew %6.1f  port registers %5d  spread %5.1f  %s" \
        $corner $name [llength $values] $low $high $mean [expr {$high - $low}] [llength $port_times] $spread $worst]
    }
  }
  close $out
  puts "report: [file tail $prefix]"
  puts [exec cat $prefix.txt]
}

# Every buffer and clock gate of each clock's tree by its level below the
# port, with its place and driver, and the sinks counted by level.
proc report_tree_levels {prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set out   [open $prefix.txt w]
  puts $out "# clock level kind instance master x_um y_um driver fanout"
  foreach clock_port {clk_core clk_tx} {
    set net  [[$block findBTerm $clock_port] getNet]
    set todo [list [list $net 0 $clock_port]]
    set sinks {}
    while {[llength $todo]} {
      set todo [lassign $todo entry]
      lassign $entry net level driver
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[string match BUF* $master]} {
          set output [$inst findITerm Y]
        } elseif {[string match ICG* $master]} {
          set output [$inst findITerm GCLK]
        }
        if {$output eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
          dict incr sinks $level
          continue
        }
        set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
        lassign [$inst getLocation] x y
        puts $out [format "%s %d %s %s %s %.3f %.3f %s %d" $clock_port $level $kind [$inst getName] $master \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $driver \
          [expr {[llength [[$output getNet] getITerms]] - 1}]]
        lappend todo [list [$output getNet] [expr {$level + 1}] [$inst getName]]
      }
    }
    dict for {level count} $sinks {
      puts $out [format "%s %d sinks %d" $clock_port $level $count]
    }
  }
  close $out
}
