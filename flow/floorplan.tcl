#------------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro rows, pins and fences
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

read_verilog $results_dir/1_synth.v
link_design $design_top
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

#------------------------------------------------------------------------------
# Macros by master
#------------------------------------------------------------------------------

set rams  {}
set fifos {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch [$master getName] {
    fakeram_256x128    { lappend rams  $inst }
    fakeregfile_128x64 { lappend fifos $inst }
    default            { error "floorplan: no place is planned for macro [$inst getName] ([$master getName])" }
  }
}
if {[llength $rams] != 6 || [llength $fifos] != 8} {
  error "floorplan: expected 6 fakeram_256x128 and 8 fakeregfile_128x64, found [llength $rams] and [llength $fifos]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# Outline = (cell area + macro area) / utilization, 1.3 times as wide as
# tall, frozen with the RTL. The height is kept on the macro grid. The core
# spans the die's width and is inset at the north and south.
set die_area    [expr {($synth_cell_area + $macro_area) / $target_utilization}]
set die_height  [snap [expr {sqrt($die_area / $aspect_ratio)}] $macro_y_grid]
set die_width   [snap [expr {$die_area / $die_height}] $site_width]
set core_width  $die_width
set core_low    $core_inset_south
set core_high   [expr {$die_height - $core_inset_north}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.2f um, core y %.2f to %.2f um" \
  $synth_cell_area $macro_area $die_width $die_height $core_low $core_high]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_low $core_width $core_high]
source $tracks_script

#------------------------------------------------------------------------------
# Header band: context and bitmap macros along the south edge
#------------------------------------------------------------------------------

# The unit with four macros holds the bitmap, the one with two the context.
# Within a unit the instance names sort by bank.
set ram_units {}
foreach inst $rams {
  set unit [lindex [split [$inst getName] .] 0]
  dict lappend ram_units $unit $inst
}
set bitmap_rams  {}
set context_rams {}
dict for {unit insts} $ram_units {
  set sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  switch [llength $insts] {
    4       { set bitmap_rams  $sorted }
    2       { set context_rams $sorted }
    default { error "floorplan: unit $unit holds [llength $insts] fakeram_256x128, expected 4 (bitmap) or 2 (context)" }
  }
}
if {[llength $bitmap_rams] != 4 || [llength $context_rams] != 2} {
  error "floorplan: cannot tell bitmap from context macros in [dict keys $ram_units]"
}

# West to east: low halves, context, high halves. Each pair faces its pins
# (left edge, M4) into a shared channel: MY on the west, R0 on the east.
# Both banks' macros of one half share their write data and feed one bank
# select, so a half's channel sends only 128 read and 128 write bits on to
# the loop logic. Pairs by bank sent all 1,024 across the other macros on
# M6, the only horizontal layer above them.
set ram_pairs [list \
  [list [lindex $bitmap_rams 0] [lindex $bitmap_rams 2]] \
  $context_rams \
  [list [lindex $bitmap_rams 1] [lindex $bitmap_rams 3]]]
set ram_pair_channels [list $ram_channel $context_channel $ram_channel]

lassign [macro_size [lindex $rams 0]] ram_width ram_height
set ram_row_width [expr {6 * $ram_width + 2 * $ram_channel + $context_channel + 2 * $ram_pair_gap}]
set x [snap_down [expr {($core_width - $ram_row_width) * $ram_row_west_share}] $site_width]
set ram_channels {}
foreach pair $ram_pairs channel $ram_pair_channels {
  lassign $pair west east
  place_macro -macro_name [$west getName] -location [list $x $core_low] -orientation MY -exact
  set channel_left [expr {$x + $ram_width}]
  set x [snap_up [expr {$channel_left + $channel}] $site_width]
  place_macro -macro_name [$east getName] -location [list $x $core_low] -orientation R0 -exact
  lappend ram_channels [list $channel_left $core_low $x [expr {$core_low + $ram_height}]]
  set x [snap_up [expr {$x + $ram_width + $ram_pair_gap}] $site_width]
}
set ram_top [expr {$core_low + $ram_height}]

#------------------------------------------------------------------------------
# Pass-through cells
#------------------------------------------------------------------------------

# Stage 1 is the register behind a txp_in pin, stage 2 the register in front
# of a txp_out pin. Single-input cells on the way (buffers, inverters) and the
# gate in front of a stage register's D pin go with their register.
proc is_register {inst} {
  expr {[[$inst getMaster] isSequential]}
}

proc single_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc stage_cells_from_input {bterm} {
  set cells {}
  set front [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend cells $inst
          set driver [single_driver [[$inst findITerm D] getNet]]
          if {$driver ne "" && ![is_register $driver]} {
            lappend cells $driver
          }
        } else {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
          lappend cells $inst
        }
      }
    }
    set front $next
  }
  return $cells
}

proc stage_cells_from_output {bterm} {
  set cells {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [single_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    if {[is_register $driver]} {
      set gate [single_driver [[$driver findITerm D] getNet]]
      if {$gate ne "" && ![is_register $gate]} {
        lappend cells $gate
      }
      break
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  return $cells
}

set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {txp_in_*} $name]} {
    lappend stage1 {*}[stage_cells_from_input $bterm]
  } elseif {[string match {txp_out_*} $name]} {
    lappend stage2 {*}[stage_cells_from_output $bterm]
  }
}
# Kept by name, since the scan swap below replaces the register instances.
set stage1 [lsort -unique [lmap inst $stage1 { $inst getName }]]
set stage2 [lsort -unique [lmap inst $stage2 { $inst getName }]]
foreach {label cells} [list 1 $stage1 2 $stage2] {
  set registers 0
  foreach name $cells {
    incr registers [is_register [$block findInst $name]]
  }
  if {$registers != 576} {
    error "floorplan: pass-through stage $label has $registers registers, expected 576"
  }
}

#------------------------------------------------------------------------------
# Scan flops
#------------------------------------------------------------------------------

# Swapped before the fences are sized, since the scan twins are larger.
source flow/scan_swap.tcl

#------------------------------------------------------------------------------
# Pass-through fences
#------------------------------------------------------------------------------

# Each fence spans the die width and holds its stage at fence_density.
# Stage 1 also holds the port buffer in front of every bit, below its pin on
# the north edge. Stage 2's port buffers sit by their pins on the south edge,
# outside the fence.
proc fence_rows {cells buffers} {
  upvar #0 core_width core_width row_height row_height port_buffer port_buffer
  upvar #0 fence_density fence_density fence_min_rows fence_min_rows
  set dbu    [[ord::get_db_block] getDefUnits]
  set buffer [[ord::get_db] findMaster $port_buffer]
  set area   [expr {$buffers * [$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
  foreach cell $cells {
    set master [[[ord::get_db_block] findInst $cell] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set rows [expr {int(ceil($area / ($core_width * $row_height * $fence_density)))}]
  expr {max($rows, $fence_min_rows)}
}

proc make_fence {name cells y_low y_high} {
  upvar #0 core_width core_width
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region 0 [expr {round($y_low * $dbu)}] \
    [expr {round($core_width * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst $cell]
  }
  puts [format "floorplan: fence %s, %d cells, y %.2f to %.2f" $name [llength $cells] $y_low $y_high]
}

set stage1_rows [fence_rows $stage1 576]
set stage2_rows [fence_rows $stage2 0]

# Stage 1 runs along the north edge, stage 2 along the top of the macro row,
# one halo above it.
set stage1_low  [expr {$core_high - $stage1_rows * $row_height}]
set stage2_low  [expr {$macro_y_grid * ceil(($ram_top + $macro_halo) / $macro_y_grid)}]
set stage2_high [expr {$stage2_low + $stage2_rows * $row_height}]
make_fence passthru_stage1 $stage1 $stage1_low $core_high
make_fence passthru_stage2 $stage2 $stage2_low $stage2_high

#------------------------------------------------------------------------------
# Payload band: FIFO macros in a row
#------------------------------------------------------------------------------

# Four facing pairs, centred in x and in the band between the two fences.
set fifos [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fifos]
lassign [macro_size [lindex $fifos 0]] fifo_width fifo_height
set fifo_row_width [expr {8 * $fifo_width + 4 * $fifo_channel + 3 * $fifo_pair_gap}]
set band_low  [expr {$stage2_high + $macro_halo}]
set band_high [expr {$stage1_low - $macro_halo}]
set fifo_y [snap [expr {($band_low + $band_high - $fifo_height) / 2}] $macro_y_grid]
set x [snap_down [expr {($core_width - $fifo_row_width) / 2}] $site_width]
set fifo_channels {}
foreach {west east} $fifos {
  place_macro -macro_name [$west getName] -location [list $x $fifo_y] -orientation MY -exact
  set channel_left [expr {$x + $fifo_width}]
  set x [snap_up [expr {$channel_left + $fifo_channel}] $site_width]
  place_macro -macro_name [$east getName] -location [list $x $fifo_y] -orientation R0 -exact
  lappend fifo_channels [list $channel_left $fifo_y $x [expr {$fifo_y + $fifo_height}]]
  set x [snap_up [expr {$x + $fifo_width + $fifo_pair_gap}] $site_width]
}

foreach inst [concat $rams $fifos] {
  $inst setPlacementStatus FIRM
}

#------------------------------------------------------------------------------
# Channel mouths and pin edges
#------------------------------------------------------------------------------

# Soft blockages keep global placement out of the FIFO channels and a short
# stretch beyond their ends, so that the pins' hold buffers and escape routes
# find room there later. In the RAM channels only the mouth is kept free:
# the bank select and the context logic belong beside the pins.
set mouth 4.32
foreach box $fifo_channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round(($y1 - $mouth) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($y2 + $mouth) * $dbu)}]]
  $blockage setSoft
}
foreach box $ram_channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round(($y2 - $mouth) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(min($y2 + $mouth, $stage2_low) * $dbu)}]]
  $blockage setSoft
}

# A via dropped onto a macro pin from M5 reaches, with its M4 enclosure, the
# corner of the macro's own supply stripe beside the pin. An M5 obstruction
# along the pin edge, inside the macro, makes the router leave each pin on M4
# into the channel first.
set pin_edge_layer [[ord::get_db_tech] findLayer M5]
set pin_edge_depth [expr {round($pin_edge_keepout * $dbu)}]
foreach inst [concat $rams $fifos] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x1 [$box xMin]
    set x2 [expr {$x1 + $pin_edge_depth}]
  } else {
    set x2 [$box xMax]
    set x1 [expr {$x2 - $pin_edge_depth}]
  }
  odb::dbObstruction_create $block $pin_edge_layer $x1 [$box yMin] $x2 [$box yMax]
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# The pins are frozen at release 1.0: every signal pin is drawn from the
# table, with its layer, status and rectangle, so that moving the core or
# the macros cannot move a pin.
set pin_count 0
set pin_file [open $pin_table]
while {[gets $pin_file line] >= 0} {
  if {[string match {#*} $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer_name status x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "floorplan: pin table names port $name on $layer_name, which the design or the kit lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  incr pin_count
}
close $pin_file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no row in the pin table"
  }
}
puts "floorplan: $pin_count pins from $pin_table"

#------------------------------------------------------------------------------
# Rows, taps and power grid
#------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

# Macros: inside the core, on the site grid, R0 or MY, no overlap, and flush
# with the south edge for the header band.
set core [$block getCoreArea]
set placed_boxes {}
foreach inst [concat $rams $fifos] {
  set box    [$inst getBBox]
  set name   [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "floorplan: macro $name is $orient, only R0 and MY keep its pins on M4"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro $name lies outside the core"
  }
  if {[$box xMin] % round($site_width * $dbu) || [$box yMin] % round($row_height * $dbu)} {
    error "floorplan: macro $name is off the site grid"
  }
  foreach other $placed_boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      error "floorplan: macros $name and $other_name overlap"
    }
  }
  lappend placed_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $rams {
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    error "floorplan: macro [$inst getName] is not flush with the south edge"
  }
}

# Every supply pin on its net, and both nets one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "floorplan: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

report_design_area

# A grade may leave out the repair's cures against crosstalk (noise_cures 0)
# for every later stage.
if {!$noise_cures} {
  flow_noise_cures 0
}

if {[info commands flow_stage_checks] ne ""} {
  flow_stage_checks floorplan
}

write_db  $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
