#------------------------------------------------------------------------------
# by_pin.tcl
# Cells placed on the free site nearest a pin
#------------------------------------------------------------------------------

# Row segments with their fence, and the fixed cells that already use them.
# A segment belongs to a fence when it lies wholly inside the fence's rows.
proc by_pin_sites {} {
  global by_pin_segments by_pin_used by_pin_at
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$region getName] [$box yMin] [$box yMax]]
  }

  set by_pin_segments {}
  set by_pin_at {}
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set fence ""
    foreach entry $fences {
      lassign $entry region low high
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        set fence $region
      }
    }
    dict lappend by_pin_at [$box yMin] [llength $by_pin_segments]
    lappend by_pin_segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $fence \
      [[$row getSite] getWidth]]
  }
  set by_pin_used [lrepeat [llength $by_pin_segments] {}]

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      by_pin_occupy [$box xMin] [$box yMin] [$box xMax]
    }
  }
}

proc by_pin_occupy {x1 y x2} {
  global by_pin_segments by_pin_used by_pin_at
  if {![dict exists $by_pin_at $y]} {
    return
  }
  foreach index [dict get $by_pin_at $y] {
    lassign [lindex $by_pin_segments $index] row_y low high
    if {$x1 < $high && $x2 > $low} {
      lset by_pin_used $index [concat [lindex $by_pin_used $index] [list [list $x1 $x2]]]
    }
  }
}

# Left edge nearest the target within the free gaps of one segment, or ""
proc by_pin_nearest {index target width} {
  global by_pin_segments by_pin_used
  lassign [lindex $by_pin_segments $index] row_y low high orient fence site
  set best ""
  set cursor $low
  foreach interval [concat [lsort -integer -index 0 [lindex $by_pin_used $index]] [list [list $high $high]]] {
    lassign $interval start end
    if {$start - $cursor >= $width} {
      set x [expr {min(max($target, $cursor), $start - $width)}]
      set x [expr {$low + $site * round(double($x - $low) / $site)}]
      if {$x < $cursor} { incr x $site }
      if {$x + $width > $start} { incr x -$site }
      if {$x >= $cursor && $x + $width <= $start &&
          ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
    set cursor [expr {max($cursor, $end)}]
  }
  return $best
}

# Puts the cell on the free site of the given fence ("" for none) nearest the
# pin, by Manhattan distance between the pin's centre and the cell's, fixes
# it there and returns that distance in database units.
proc place_by_pin {bterm inst fence} {
  global by_pin_segments
  set box    [$bterm getBBox]
  set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]

  set order {}
  set index 0
  foreach segment $by_pin_segments {
    lassign $segment row_y low high orient segment_fence
    if {$segment_fence eq $fence} {
      lappend order [list [expr {abs($row_y + $height / 2 - $pin_y)}] $index]
    }
    incr index
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $order] {
    lassign $candidate distance_y index
    if {$best ne "" && $distance_y >= [lindex $best 0]} {
      break
    }
    set x [by_pin_nearest $index [expr {$pin_x - $width / 2}] $width]
    if {$x eq ""} {
      continue
    }
    set cost [expr {$distance_y + abs($x + $width / 2 - $pin_x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $x]
    }
  }
  if {$best eq ""} {
    error "by_pin: no free site for [$inst getName] by port [$bterm getName]"
  }

  lassign $best cost index x
  lassign [lindex $by_pin_segments $index] row_y low high orient
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  by_pin_occupy $x $row_y [expr {$x + $width}]
  return $cost
}

# Die edge nearest a pin
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                  south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  lindex [lsort -real -index 1 -stride 2 $edges] 0
}

# Whether a pin on the die's edge lies below a macro: its centre within the
# macro's span along the edge, or within a gap of less than half a micron
# between two macros, with the macro touching the core's edge on that side.
proc pin_below_macro {bterm} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set gap   [expr {round(0.5 * [$block getDefUnits])}]
  set box   [$bterm getBBox]
  set edge  [pin_edge $bterm]
  if {$edge in {south north}} {
    set at [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set at [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set mbox [$inst getBBox]
    switch $edge {
      south { set touches [expr {[$mbox yMin] <= [$core yMin]}] }
      north { set touches [expr {[$mbox yMax] >= [$core yMax]}] }
      west  { set touches [expr {[$mbox xMin] <= [$core xMin]}] }
      east  { set touches [expr {[$mbox xMax] >= [$core xMax]}] }
    }
    if {!$touches} {
      continue
    }
    if {$edge in {south north}} {
      lappend spans [list [$mbox xMin] [$mbox xMax]]
    } else {
      lappend spans [list [$mbox yMin] [$mbox yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  foreach span $spans {
    lassign $span low high
    if {$at >= $low && $at <= $high} {
      return 1
    }
  }
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set left  [lindex $spans [expr {$i - 1}] 1]
    set right [lindex $spans $i 0]
    if {$right - $left < $gap && $at > $left && $at < $right} {
      return 1
    }
  }
  return 0
}
