#------------------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair at both corners
#------------------------------------------------------------------------------

source flow/config.tcl

load_stage $results_dir/3_place.odb
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Straps over the edge columns
#------------------------------------------------------------------------------

# The grid is built again, with a pair of M5 straps over each edge column
# of port buffers. Built with the floorplan, the pairs took routing room
# along both edges in the placer's estimate, which moved the whole placement
# and added 1,600 repair cells (run 024).
pdngen -ripup
pdngen -reset
set edge_pairs 1
source flow/pdn.tcl

#------------------------------------------------------------------------------
# SRAM clock pins
#------------------------------------------------------------------------------

# The tree builder would put the fourteen macros on a tree of their own,
# clocked well before the registers. Their clock pins are taken off the clock
# net here and hung on the register tree once it stands.
set sram_pins {}
set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins set aside"

#------------------------------------------------------------------------------
# Clock port buffers
#------------------------------------------------------------------------------

# Each clock port gets a buffer beside its pin, like every other port, and
# the tree starts from it. Left to itself, the tree builder put the root of
# clk_core 33 um from the pin, and the port drove that wire. The net from the
# pin to the buffer is kept as it is, or the tree builder puts a root buffer
# of its own on it, one more level in series at the pin.
# The spare flip-flops are sinks like the registers. They are free of
# dont_touch until the tree stands, since their clock pins move to the port
# buffer's net and the tree builder stops on a sink that is dont_touch.
set spare_flops [get_cells spare_*_dff_*]
unset_dont_touch $spare_flops

source flow/by_pin.tcl
by_pin_sites
set clock_buffer [[ord::get_db] findMaster $clock_port_buffer]
foreach clock_port {clk_core clk_tx} {
  set bterm  [$block findBTerm $clock_port]
  set net    [$bterm getNet]
  set buffer [odb::dbInst_create $block $clock_buffer clkport_$clock_port]
  set tree   [odb::dbNet_create $block clkport_${clock_port}_net]
  $tree setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  set distance [place_by_pin $bterm $buffer ""]
  puts [format "cts: %s buffered by %s, %.3f um from its pin" $clock_port [$buffer getName] \
    [expr {$distance / double([$block getDefUnits])}]]
  set_dont_touch [get_nets [$net getName]]
}
global_connect

#------------------------------------------------------------------------------
# Trees
#------------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -no_inverters \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_reach

set_dont_touch $spare_flops

# The tree builder gives every gated branch a root of its own, of the root
# buffer's size. A layout's settings may give those roots a smaller buffer.
if {$clock_gated_root_buffer ne ""} {
  set smaller [[ord::get_db] findMaster $clock_gated_root_buffer]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_root_buffer} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match {ICG*} [[[$iterm getInst] getMaster] getName]]} {
        $inst swapMaster $smaller
        incr swapped
        break
      }
    }
  }
  puts "cts: $swapped roots of gated branches take $clock_gated_root_buffer"
}

# A layout's settings may stitch the chains again along the built trees.
if {$scan_order_on_tree} {
  source flow/scan_order.tcl
}

#------------------------------------------------------------------------------
# SRAM clock pins on the register tree
#------------------------------------------------------------------------------

# Each macro gets a buffer of its own, driven from the net that feeds the
# leaf buffer nearest to it, so that its clock pins sit at the depth of the
# registers. Hung on a leaf net directly, the macros' pins and wire made that
# leaf and its registers 60 ps late.
proc ungated_clock_net {net port} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0 && [ungated_clock_net [$out getNet] clk_core]} {
    lappend leaf_buffers $inst
  }
}
if {![llength $leaf_buffers]} {
  error "cts: no ungated leaf buffer of clk_core found for the SRAM clock pins"
}

set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set dbu [$block getDefUnits]
set sram_count 0
foreach entry $sram_pins {
  lassign $entry iterm old_net
  set sram [[$iterm getInst] getName]
  if {[dict exists $sram_nets $sram]} {
    $iterm connect [dict get $sram_nets $sram]
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$sram_count]
  set net    [odb::dbNet_create $block sram_clknet_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  dict set sram_nets $sram $net
  puts [format "cts: %s on %s from %s, leaf %.1f um away" $sram [$net getName] [$parent getName] \
    [expr {$best_distance / double($dbu)}]]
  incr sram_count
}
detailed_placement

#------------------------------------------------------------------------------
# Port budgets after the tree
#------------------------------------------------------------------------------

# The SDC is read again with the tree built, so that every port delay counts
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

source flow/report.tcl
report_clocks $results_dir/4_cts.tree

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

repair_design
repair_setup $setup_margin
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

global_connect
report_stage $results_dir/4_cts
report_clocks $results_dir/4_cts.clocks

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks cts
}

write_db      $results_dir/4_cts.odb
write_def     $results_dir/4_cts.def
