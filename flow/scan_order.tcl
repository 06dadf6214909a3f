#------------------------------------------------------------------------------
# scan_order.tcl
# Scan chains ordered on the clock tree, once the tree is built
#------------------------------------------------------------------------------

# The chains stitched by location after global placement (scan_stitch.tcl)
# join flip-flops of different leaves of the clock tree, and each link whose
# capture clock arrives later than its launch clock by more than the
# launching flop's clock-to-output needs hold cells. Here every chain is
# stitched again along the built tree: the flip-flops are taken in a walk of
# the tree from its root, so that a link joins flip-flops of one leaf, or of
# two leaves of the same or a neighbouring branch. At each net of the tree
# the branches behind clock gates and the buffers below it are walked before
# its own flip-flops, so that a link between a gated and an ungated
# flip-flop of one leaf runs from the later clock to the earlier one.
# Neighbouring items are taken nearest first from the last flip-flop.
#
# As in scan_stitch.tcl, clk_tx flip-flops come first, the order is cut into
# scan_chains chains whose lengths differ by at most one, and a lockup latch
# stands where a chain passes between the domains. The chains keep their
# scan ports and their port buffers.

set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_order_is_flop {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

# A net's loads that carry the clock on: buffers and clock gates
proc scan_order_children {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match {BUF*} $master] && $pin eq "A") || ([string match {ICG*} $master] && $pin eq "CLK")} {
      set out [$inst findITerm [expr {[string match {ICG*} $master] ? "GCLK" : "Y"}]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend result [list [string match {ICG*} $master] $inst [$out getNet]]
      }
    }
  }
  return $result
}

proc scan_order_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Walk of the tree below a net. Items are taken nearest first from the
# last point: gated branches, then buffered branches, then the net's own
# flip-flops.
proc scan_order_walk {net} {
  global scan_order_list scan_order_point scan_order_seen
  if {[dict exists $scan_order_seen [$net getName]]} {
    return
  }
  dict set scan_order_seen [$net getName] 1
  set gated {}
  set buffered {}
  set flops {}
  foreach child [scan_order_children $net] {
    lassign $child is_gate inst out
    if {$is_gate} {
      lappend gated [list $inst $out]
    } else {
      lappend buffered [list $inst $out]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [scan_order_is_flop $inst]} {
      lappend flops $inst
    }
  }
  foreach group [list $gated $buffered] {
    while {[llength $group]} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach item $group {
        lassign [scan_order_center [lindex $item 0]] x y
        set distance [expr {abs($x - [lindex $scan_order_point 0]) + abs($y - [lindex $scan_order_point 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set item [lindex $group $best]
      set group [lreplace $group $best $best]
      scan_order_walk [lindex $item 1]
    }
  }
  while {[llength $flops]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach inst $flops {
      lassign [scan_order_center $inst] x y
      set distance [expr {abs($x - [lindex $scan_order_point 0]) + abs($y - [lindex $scan_order_point 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend scan_order_list $inst
    set scan_order_point [scan_order_center $inst]
  }
}

#------------------------------------------------------------------------------
# The chains as stitched
#------------------------------------------------------------------------------

# Buffers and inverters that repair put on the scan ports' nets
proc scan_order_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Head: the net from the scan_in port buffer, through any repeaters, that
# reaches the chain's first SI pin. Tail: the input of the scan_out port
# buffer. Repeaters between the last flip-flop and that buffer may also
# drive functional loads, so the chain is cut at the buffer itself.
proc scan_order_head {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [scan_order_is_repeater $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan_order: no SI pin found from scan_in\[$chain\]"
}

proc scan_order_tail {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [scan_order_driver $net]
  if {$driver eq "" || ![scan_order_is_repeater [$driver getInst]]} {
    error "scan_order: scan_out\[$chain\] has no port buffer"
  }
  return [[$driver getInst] findITerm A]
}

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [scan_order_head $chain]
  lappend tails [scan_order_tail $chain]
}

#------------------------------------------------------------------------------
# Order along the trees
#------------------------------------------------------------------------------

set scan_order_list {}
set scan_order_seen [dict create]
foreach port {clk_tx clk_core} {
  set root [$block findNet clkport_${port}_net]
  if {$root eq "NULL"} {
    error "scan_order: no net clkport_${port}_net"
  }
  lassign [scan_order_center [$block findInst clkport_$port]] x y
  set scan_order_point [list $x $y]
  set before [llength $scan_order_list]
  scan_order_walk $root
  dict set domain_count $port [expr {[llength $scan_order_list] - $before}]
}

set total 0
foreach inst [$block getInsts] {
  if {[scan_order_is_flop $inst]} {
    incr total
  }
}
if {[llength $scan_order_list] != $total} {
  error "scan_order: the walk of the trees reached [llength $scan_order_list] of $total scan flip-flops"
}

#------------------------------------------------------------------------------
# Stitch again
#------------------------------------------------------------------------------

foreach inst $scan_order_list {
  [$inst findITerm SI] disconnect
}
# The scan_out port buffers are dont_touch, and are freed while their input
# moves to the new last flip-flop.
foreach pin $tails {
  set held([[$pin getInst] getName]) [[$pin getInst] isDoNotTouch]
  [$pin getInst] setDoNotTouch 0
  $pin disconnect
}

# The old lockup latches go, and with them their output nets, which now
# have no load.
set removed_lockups 0
foreach inst [$block getInsts] {
  if {[string match {scan_lockup_*} [$inst getName]]} {
    set out [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
    incr removed_lockups
  }
}

# A connection to a net that the tree stage holds (a clock leaf) frees it
# for the moment of the change only.
proc scan_order_connect {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc scan_order_output {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_order_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_order_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} {
      set source [[$driver getInst] findITerm A]
    }
    if {$source eq "NULL" || [$source getNet] eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

set latch   [$db findMaster $scan_lockup_cell]
set chain_ends {}
set lockups 0
set links   0
set same_leaf 0
set first   0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set members [lrange $scan_order_list $first [expr {$first + $length - 1}]]
  incr first $length
  set previous [lindex $heads $chain]
  set previous_domain ""
  set previous_clock  ""
  set previous_flop   ""
  foreach flop $members {
    set domain [scan_order_domain $flop]
    if {$domain ni {clk_core clk_tx}} {
      error "scan_order: flop [$flop getName] is clocked by no clock port ($domain)"
    }
    set clock [[$flop findITerm CLK] getNet]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set lockup [odb::dbInst_create $block $latch "scan_lockup_${chain}_$lockups"]
      scan_order_connect [$lockup findITerm D] $previous
      scan_order_connect [$lockup findITerm CLK] $previous_clock
      lassign [$previous_flop getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      set previous [scan_order_output $lockup Q "scan_order_lockup_${chain}_${lockups}_q"]
      incr lockups
    } elseif {$previous_clock ne "" && $clock eq $previous_clock} {
      incr same_leaf
    }
    scan_order_connect [$flop findITerm SI] $previous
    set previous [scan_order_output $flop QN "scan_order_link_[incr links]"]
    set previous_domain $domain
    set previous_clock  $clock
    set previous_flop   $flop
  }
  lappend chain_ends [list $chain $length [[lindex $members 0] getName] [[lindex $members end] getName]]
  set tail [lindex $tails $chain]
  scan_order_connect $tail $previous
  [$tail getInst] setDoNotTouch $held([[$tail getInst] getName])
  puts [format "scan_order: chain %2d, %4d flops" $chain $length]
}

# Repeaters that drove only an SI pin of the old order are left without a
# load, and go.
set kept [dict create]
foreach name [port_buffers] {
  dict set kept $name 1
}
set dropped 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![scan_order_is_repeater $inst]} {
      continue
    }
    if {[dict exists $kept [$inst getName]] || [$inst isDoNotTouch] || [string match {spare_*} [$inst getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr dropped
    set again 1
  }
}

set list [open $results_dir/4_cts.scan_chains.txt w]
puts $list [format "%-5s %6s  %-48s %s" chain flops first last]
foreach entry $chain_ends {
  lassign $entry chain length head tail
  puts $list [format "%-5d %6d  %-48s %s" $chain $length $head $tail]
}
close $list

puts "scan_order: $total flops in $scan_chains chains along the trees ([dict get $domain_count clk_tx] clk_tx,\
  [dict get $domain_count clk_core] clk_core), $lockups lockup latches ($removed_lockups before),\
  $same_leaf of $links links within one leaf net, $dropped repeaters without a load removed"
if {$first != $total} {
  error "scan_order: $first of $total flops were stitched"
}
