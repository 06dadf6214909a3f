#------------------------------------------------------------------------------
# readback.tcl
# Hand-off views read back, at a small top level and flat
#------------------------------------------------------------------------------

source flow/config.tcl

# Views after the kit-update ECO are read with the derived kit.
if {[info exists ::env(READBACK_KIT)] && $::env(READBACK_KIT) ne ""} {
  use_derived_kit $::env(READBACK_KIT)
}

# One corner a session, as the views were written
set step        $::env(READBACK_STEP)
set corner      $::env(READBACK_CORNER)
set corner_libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
set report      [open $::env(READBACK_OUT) w]

# The macros have a typical view only. The sessions of a mode's SDC read it
# under its own library name at both corners, because the hand-off SDC names
# that library in its derates.
if {$step ni {top flat}} {
  set corner_libs [concat [lrange $corner_libs 0 end-2] [lrange $slow_libs end-1 end]]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}

# The sessions time gate inputs as the views were written.
proc signoff_inputs {} {
  if {[info commands flow_signoff_inputs] ne ""} {
    flow_signoff_inputs
  }
}

if {$step eq "top"} {

  #----------------------------------------------------------------------------
  # Top level
  #----------------------------------------------------------------------------

  set views $::env(READBACK_VIEWS)
  read_lef $views/alnair_rob.lef
  read_liberty $views/alnair_rob_$corner.lib
  read_verilog $::env(READBACK_TOP_V)
  link_design alnair_rob_top

  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set inst   [$block findInst u_rob]
  set master [$inst getMaster]

  #----------------------------------------------------------------------------
  # Floorplan and block
  #----------------------------------------------------------------------------

  # The core leaves 10.8 um round the block and the die another 10.8 um, both
  # whole rows and sites, so the block is placed on the site grid.
  set margin 10.8
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$width + 4 * $margin}] [expr {$height + 4 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + 3 * $margin}] [expr {$height + 3 * $margin}]]
  place_inst -name u_rob -location [list [expr {2 * $margin}] [expr {2 * $margin}]] -status FIXED

  set core [$block getCoreArea]
  set row  [lindex [$block getRows] 0]
  set box  [$inst getBBox]
  puts $report "units $dbu"
  puts $report "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  puts $report "grid [join [$row getOrigin]] [[$row getSite] getWidth] [[$row getSite] getHeight]"
  puts $report "block [$inst getName] [$master getName] [$inst getPlacementStatus] [$inst getOrient]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[catch {check_placement -verbose} message]} {
    puts $report "legal no $message"
  } else {
    puts $report "legal yes"
  }

  #----------------------------------------------------------------------------
  # Pins of the abstract
  #----------------------------------------------------------------------------

  # Shapes in the block's own coordinates, as the abstract gives them
  if {$corner eq "slow"} {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
          puts $report "pin [$mterm getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }

  #----------------------------------------------------------------------------
  # Timing through the model
  #----------------------------------------------------------------------------

  read_sdc $::env(READBACK_TOP_SDC)
  set_propagated_clock [all_clocks]
  signoff_inputs
  foreach port [get_ports *] {
    puts $report "port [get_full_name $port] [get_property $port direction]\
      [get_property $port slack_max] [get_property $port slack_min]"
  }

} elseif {$step eq "flat"} {

  #----------------------------------------------------------------------------
  # Flat layout
  #----------------------------------------------------------------------------

  read_db $::env(READBACK_ODB)

  # Port delays count from the clock edge at the port, as at the top, where
  # the block's registers cannot be named as a reference.
  set ::clock_tree_built 0
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(READBACK_SPEF)
  signoff_inputs

  # Worst slack in ps from a port to the registers that it reaches, or from
  # the registers to an output port. A bound with -ignore_clock_latency leaves
  # out the register's clock latency, which the model folds into its arcs and
  # the top cannot take out again. Such a path is given that latency, from
  # the clock port's first load to the register, before it counts.
  proc port_slack {port side} {
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000]
    }
    set worst INF
    foreach end $ends {
      if {$input && [$end target_clk] eq "NULL"} {
        continue
      }
      if {!$input && [[get_property $end startpoint] is_top_level_port]} {
        continue
      }
      set slack [expr {[$end slack] * 1e12}]
      set clock_pin ""
      if {[$end is_path_delay] && $input && [$end target_clk_delay] == 0} {
        set clock_path [[$end target_clk_path] pins]
        set clock_pin  [lindex $clock_path 0]
        set early_late [expr {$side eq "max" ? "min" : "max"}]
        set sign       [expr {$side eq "max" ? 1 : -1}]
      } elseif {[$end is_path_delay] && !$input && [$end source_clk_latency] == 0} {
        set clock_path [[$end path] pins]
        set clock_pin  [lindex $clock_path [expr {[lsearch -exact $clock_path [get_property $end startpoint]] + 1}]]
        set early_late $side
        set sign       [expr {$side eq "max" ? -1 : 1}]
      }
      if {$clock_pin ne ""} {
        set root    [lindex $clock_path end-1]
        set latency [expr {[get_property $clock_pin arrival_${early_late}_rise]
                           - [get_property $root arrival_${early_late}_rise]}]
        set slack   [expr {$slack + $sign * $latency}]
        puts $::report "latency_free [get_full_name $port] $side [get_full_name $clock_pin] $latency"
      }
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    puts $report "port [get_full_name $port] [get_property $port direction]\
      [port_slack $port max] [port_slack $port min]"
  }

} else {

  #----------------------------------------------------------------------------
  # SDC of a mode, flat
  #----------------------------------------------------------------------------

  set mode [lindex [split $step _] 0]

  if {[string match *_views $step]} {
    set views $::env(READBACK_VIEWS)

    # The netlist must link on the kit's timing views alone, so a tap or fill
    # cell left in it fails the link, and the comparison names it.
    read_verilog $views/alnair_rob.v
    link_design alnair_rob
    read_sdc $views/alnair_rob_${mode}_$corner.sdc

    # The hand-off SDC carries no port drivers, so the session takes those of
    # the mode's constraints, as the top does.
    read_sdc $::env(READBACK_DRIVERS)
    read_spef $views/alnair_rob.spef

  } else {
    read_db $::env(READBACK_ODB)

    # Port delays count from the register nearest the tree's mean arrival,
    # as in the hand-off SDC, which was written the same way from this
    # layout at the same corner.
    set ::clock_tree_built 1
    read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
    set_propagated_clock [all_clocks]
    read_spef $::env(READBACK_SPEF)
    write_sdc -map_hpins [file rootname $::env(READBACK_OUT)].sdc
  }

  signoff_inputs

  # Clocks
  foreach clock [all_clocks] {
    set waveform [join [lmap edge [$clock waveform] {format %.3f [expr {$edge * 1e12}]}] ,]
    set sources  [join [lmap source [get_property $clock sources] {get_full_name $source}] ,]
    puts $report "clock [get_name $clock] [get_property $clock period] $waveform $sources [$clock is_propagated]"
  }

  # Constants set and propagated
  set constants 0
  foreach pin [concat [lmap port [get_ports *] {sta::get_port_pin $port}] [get_pins -hierarchical *]] {
    set case  [sta::pin_case_logic_value $pin]
    set logic [sta::pin_logic_value $pin]
    if {$case ne "X" || $logic ne "X"} {
      puts $report "case [get_full_name $pin] $case $logic"
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constants
    }
  }
  puts $report "constants $constants"

  # Both sides are the flat block with the same bounds, those given with
  # -ignore_clock_latency among them, so the ports' own slacks compare as
  # they are.
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    puts $report "port [get_full_name $port] [get_property $port direction]\
      [get_property $port slack_max] [get_property $port slack_min]"
  }

  # Register to register, by capturing clock
  set launch [all_registers -clock_pins]
  foreach clock [all_clocks] {
    set capture [all_registers -clock $clock -data_pins]
    foreach {check side} {setup max hold min} {
      set worst INF
      set ends  {- -}
      foreach end [find_timing_paths -from $launch -to $capture -path_delay $side \
                     -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
          set ends  [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
        }
      }
      puts $report "register [get_name $clock] $check $worst [join $ends]"
    }
  }
  puts $report end
}

close $report

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks readback
}
