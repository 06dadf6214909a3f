#------------------------------------------------------------------------------
# picture.tcl
# Picture of a layout stage from its DEF
#------------------------------------------------------------------------------

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Style and size
#------------------------------------------------------------------------------

# units: cells coloured by unit, macros, fences and channels, no wiring
# routed: every signal wire over the macros and fences, no cells
# change: the spares that a metal-only change uses and its nets, over the
# cells and wiring around them
set style routed
if {[info exists ::env(PICTURE_STYLE)]} {
  set style $::env(PICTURE_STYLE)
}
if {$style ni {units routed change}} {
  error "picture: PICTURE_STYLE must be units, routed or change, not '$style'"
}

# Used spares and touched nets of a change, from its record
set used_spares {}
set change_nets {}
if {$style eq "change"} {
  set file [open $::env(PICTURE_USED)]
  foreach line [split [read $file] \n] {
    if {[string match spare_* [lindex $line 0]]} {
      lappend used_spares [lindex $line 0]
    }
  }
  close $file
  set file [open $::env(PICTURE_NETS)]
  set change_nets [split [string trim [read $file]] \n]
  close $file
  if {![llength $used_spares] || ![llength $change_nets]} {
    error "picture: the change names no used spare or no net"
  }
}

# Die and image
set die       [$block getDieArea]
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_low   [expr {[$die yMin] / double($dbu)}]
set die_high  [expr {[$die yMax] / double($dbu)}]
set margin    2.0

# A width in pixels wins over a resolution in microns per pixel. The image
# is always asked for by width, since the GUI leaves out the channels'
# hatching when it is given a resolution.
set span [expr {$die_right - $die_left + 2 * $margin}]
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
} elseif {[info exists ::env(PICTURE_RESOLUTION)]} {
  set width [expr {round($span / $::env(PICTURE_RESOLUTION))}]
} else {
  set width [expr {round($span / 0.15)}]
}
set resolution [expr {$span / $width}]

# A change is drawn over the box of its cells and wires, with a margin.
if {$style eq "change"} {
  set box {}
  foreach name $change_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "picture: no net $name in $::env(PICTURE_DEF)"
    }
    foreach iterm [$net getITerms] {
      lappend box [[$iterm getInst] getBBox]
    }
  }
  foreach name $used_spares {
    lappend box [[$block findInst $name] getBBox]
  }
  set die_left  [expr {max($die_left,  [tcl::mathfunc::min {*}[lmap b $box {$b xMin}]] / double($dbu) - 6)}]
  set die_right [expr {min($die_right, [tcl::mathfunc::max {*}[lmap b $box {$b xMax}]] / double($dbu) + 6)}]
  set die_low   [expr {max($die_low,   [tcl::mathfunc::min {*}[lmap b $box {$b yMin}]] / double($dbu) - 6)}]
  set die_high  [expr {min($die_high,  [tcl::mathfunc::max {*}[lmap b $box {$b yMax}]] / double($dbu) + 6)}]
  set span [expr {$die_right - $die_left + 2 * $margin}]
  set resolution [expr {$span / $width}]
}

#------------------------------------------------------------------------------
# Units and legend
#------------------------------------------------------------------------------

# The GUI draws each of its 16 highlight groups in a fixed colour, listed
# here in group order. A unit takes the group of its colour, and the legend
# writes its swatch in the same named colour.
set highlight_colors {green yellow cyan magenta red dark_green dark_magenta blue
                      orange purple lime teal pink brown indigo turquoise}

set units {
  u_egress                             green      u_egress
  u_bitmap                             yellow     u_bitmap
  u_ingress                            cyan       u_ingress
  u_classifier                         magenta    u_classifier
  u_drain                              orange     u_drain
  u_passthru                           pink       u_passthru
  u_events                             turquoise  u_events
  u_payload_fifo                       red        u_payload_fifo
  u_config                             blue       u_config
  u_pool                               brown      u_pool
  {u_core_reset_sync u_tx_reset_sync}  lime       {reset synchronizers}
  spare                                purple     {spare cells}
}

# The GUI draws obstructions half as bright again as their layer, so the
# macros (filled by their M4 obstruction) show as macro_shown.
set macro_layer   #506080
set macro_shown   #7890c0
set fence_color   #ffffff70
set channel_color #909090

# Cells outside the units keep the GUI's own outline gray
set legend [list \
  #a0a0a4        "\u2588" {other cells} \
  $macro_shown   "\u2588" {SRAM macro} \
  $fence_color   "\u2588" {pass-through fence} \
  $channel_color "\u25a8" {macro channel}]

# Legend rows below the die, in pixels
set legend_rows  4
set legend_pitch 22
set legend_top   [expr {$die_low - $margin - 8 * $resolution}]
set legend_step  [expr {$span / 4.0}]

set area [list [expr {$die_left - $margin}] [expr {$die_low - $margin}] \
               [expr {$die_right + $margin}] [expr {$die_high + $margin}]]
if {$style eq "units"} {
  lset area 1 [expr {$legend_top - ($legend_rows * $legend_pitch + 6) * $resolution}]
}

#------------------------------------------------------------------------------
# Display
#------------------------------------------------------------------------------

# Hidden in both styles
set hidden {
  Nets/Power Nets/Ground
  Misc/Instances/Names
  {Instances/Physical/Fill cell} Instances/Physical/Welltap
  {Shape Types/Pins} Blockages/Routing
}
# Cut and routing layers
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [$layer getName]
  }
}

if {$style eq "units"} {
  lappend hidden Nets/Signal Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog \
    Misc/Instances/Pins
  foreach layer $layers {
    if {$layer ne "M4"} {
      lappend hidden Layers/$layer
    }
  }
} elseif {$style eq "change"} {
  lappend hidden Nets/Signal Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog \
    Misc/Instances/Pins Blockages/Placement
  foreach layer $layers {
    if {$layer ne "M4"} {
      lappend hidden Layers/$layer
    }
  }
} elseif {$style eq "routed"} {
  lappend hidden {Instances/StdCells/Buffers/Inverters/Timing opt.} \
    Instances/StdCells/Buffers/Inverters/Netlist \
    Instances/StdCells/Combinational Instances/StdCells/Sequential \
    {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate} \
    {Instances/StdCells/Level shifter} {Instances/Physical/Tie high/low}
}

set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

#------------------------------------------------------------------------------
# Drawing
#------------------------------------------------------------------------------

# Highlights, labels and colours need the GUI, so the drawing is the script
# of an offscreen GUI session, which closes when the script ends.
set image [file rootname $::env(PICTURE_PNG)].ppm

set draw {
  gui::set_display_controls Misc/Regions        color $fence_color
  gui::set_display_controls Blockages/Placement color $channel_color

  if {$style eq "units"} {
    # Macro fill, the only shapes on M4
    gui::set_display_controls Layers/M4 color $macro_layer

    # Unit highlights
    set group_of {}
    set count {}
    foreach {prefixes color text} $units {
      foreach prefix $prefixes {
        dict set group_of $prefix [lsearch -exact $highlight_colors $color]
        dict set count $prefix 0
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set name   [$inst getName]
      set prefix [lindex [split $name .] 0]
      if {[string match spare_* $name]} {
        set prefix spare
      }
      if {[dict exists $group_of $prefix]} {
        gui::highlight_inst $name [dict get $group_of $prefix]
        dict incr count $prefix
      }
    }

    # Stop on a unit without cells, which would leave a stale legend
    dict for {prefix cells} $count {
      puts [format "picture: %-20s %6d cells" $prefix $cells]
      if {$cells == 0} {
        error "picture: unit $prefix has no cells in $::env(PICTURE_DEF)"
      }
    }

    # Legend
    set entries {}
    foreach {prefixes color text} $units {
      lappend entries $color "\u2588" $text
    }
    lappend entries {*}$legend
    set index 0
    foreach {color swatch text} $entries {
      set x [expr {$die_left - $margin + ($index / $legend_rows) * $legend_step + 10 * $resolution}]
      set y [expr {$legend_top - ($index % $legend_rows + 0.5) * $legend_pitch * $resolution}]
      add_label -position [list $x $y] -anchor "left center" -color $color -size 13 $swatch
      add_label -position [list [expr {$x + 20 * $resolution}] $y] -anchor "left center" \
        -color #d8d8d8 -size 11 $text
      incr index
    }
  } elseif {$style eq "change"} {
    # Only the change's wiring, over the cells: the used spares red, the
    # change's nets yellow, the free spares purple. The legend stands in the
    # caption, since the zoomed area has no free margin for it.
    gui::set_display_controls Layers/M4 color $macro_layer
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match spare_* $name] && $name ni $used_spares} {
        gui::highlight_inst $name [lsearch -exact $highlight_colors purple]
      }
    }
    foreach name $used_spares {
      gui::highlight_inst $name [lsearch -exact $highlight_colors red]
    }
    foreach name $change_nets {
      gui::highlight_net $name [lsearch -exact $highlight_colors yellow]
    }
    puts "picture: [llength $used_spares] used spares, [llength $change_nets] nets"

  } else {
    # Faint white wiring, so that brightness shows the wiring density and
    # the macros and fences show through. A colour per layer would double
    # the size of the file.
    foreach layer $layers {
      gui::set_display_controls Layers/$layer color #ffffff10
    }
  }

  save_image -area $area -width $width {*}$options $image
}
gui::show $draw false

#------------------------------------------------------------------------------
# PNG
#------------------------------------------------------------------------------

# The GUI antialiases and writes 32-bit PNG, which puts the unit picture near
# 600 KB at 800 pixels and the routed one over 1 MB at 1000. Both are saved
# as PPM and written here again. The unit picture goes onto the 216-colour
# cube (six levels per channel), which also snaps the legend swatches to the
# cells' colours, and the routed picture, all in grays, onto 8-bit gray.
proc png_chunk {type body} {
  set crc [zlib crc32 $type$body]
  return [binary format I [string length $body]]$type$body[binary format I $crc]
}

# PPM from the GUI
set file [open $image rb]
set data [read $file]
close $file
file delete $image
if {![regexp {^P6\s(\d+)\s(\d+)\s255\s} $data header columns rows]} {
  error "picture: $image is not a binary PPM"
}
binary scan $data @[string length $header]cu* values
if {[llength $values] != 3 * $columns * $rows} {
  error "picture: $image holds [llength $values] bytes for $columns x $rows pixels"
}

# Scanlines, each led by filter type 0
set indexed [expr {$style in {units change}}]
set scanlines {}
set row {}
foreach {red green blue} $values {
  if {$indexed} {
    lappend row [expr {($red * 5 + 127) / 255 * 36 + ($green * 5 + 127) / 255 * 6
                       + ($blue * 5 + 127) / 255}]
  } else {
    lappend row [expr {($red + $green + $blue) / 3}]
  }
  if {[llength $row] == $columns} {
    append scanlines [binary format cc* 0 $row]
    set row {}
  }
}

# Signature and chunks
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
if {$indexed} {
  set palette {}
  foreach red {0 51 102 153 204 255} {
    foreach green {0 51 102 153 204 255} {
      foreach blue {0 51 102 153 204 255} {
        append palette [binary format ccc $red $green $blue]
      }
    }
  }
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $columns $rows 8 3 0 0 0]]
  puts -nonewline $file [png_chunk PLTE $palette]
} else {
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $columns $rows 8 0 0 0 0]]
}
puts -nonewline $file [png_chunk IDAT [zlib compress $scanlines 9]]
puts -nonewline $file [png_chunk IEND ""]
close $file
