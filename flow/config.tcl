#------------------------------------------------------------------------------
# config.tcl
# Layout settings by stage
#------------------------------------------------------------------------------

set design_top          alnair_rob
set results_dir         $::env(FLOW_RESULTS)

# Checks that only the layout tool's run record can make
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

#------------------------------------------------------------------------------
# Kit
#------------------------------------------------------------------------------

set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set lib_dir             $platform_dir/lib/NLDM
set site                asap7sc7p5t
set row_height          0.270
set site_width          0.054
set tap_cell            TAPCELL_ASAP7_75t_R

set tech_lef            $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Slow corner in all three Vt, macros last (typical view only)
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib

# Fast corner for hold, with the same typical macro views. The kit holds two
# dates of the fast SIMPLE RVT library, so each file is named. A library name
# can be read only once, so the macros' views for this corner are run-time
# copies under another name (flow.mk).
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set name $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_$date.lib
    lappend fast_libs [expr {$group eq "SEQ" ? $name : "$name.gz"}]
  }
}
lappend fast_libs $results_dir/macros/fakeram_256x128_fast.lib $results_dir/macros/fakeregfile_128x64_fast.lib

set rc_script           $platform_dir/setRC.tcl
set tracks_script       $platform_dir/openRoad/make_tracks.tcl
set func_sdc            constraints/func.sdc
set shift_sdc           constraints/shift.sdc

# Cells the layout may not add
set dont_use_cells {
  *x1p*_ASAP7*  *xp*_ASAP7*
  DFFHQx4_*     DFFLQx4_*     SDF*
  DHL*          DLL*
  ICGx2*        ICGx3*        ICGx4*        ICGx5*        ICGx6*        ICGx8*
}

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Standard-cell area of the first synthesis of the full RTL, in um2. The
# outline follows from it and is frozen with the RTL.
set synth_cell_area     5590.2
set target_utilization  0.52
set aspect_ratio        1.3

# Macro rows and channels, in um. y positions of the macros are kept on
# multiples of 2.16 um, which puts their M4 pins on M4 tracks and on rows.
set macro_y_grid        2.16

# The core is inset from the die by whole rows, so that the outermost rails,
# their via landings and the strap ends stay inside the die. The south inset
# is one macro grid step, since the header-band macros sit flush with the
# core's south edge and must stay on the grid. West and east need none: the
# rails and straps end flush there.
set core_inset_south    2.16
set core_inset_north    0.27
set ram_channel         10.80
set context_channel     21.60
set ram_pair_gap        0.216
set fifo_channel        8.64
set fifo_pair_gap       10.80
set ram_row_west_share  0.35
set macro_halo          1.08
set pin_edge_keepout    0.144

# Pass-through fences, sized for their cells at this density
set fence_min_rows      6
set fence_density       0.58

# Pins
set pin_table           flow/pins.txt

# Rows and taps
set tap_distance        25

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

set rail_width          0.018
set m5_strap_width      0.120
set m5_strap_spacing    0.072
set m5_strap_pitch      2.700
set m5_strap_offset     2.580
set edge_strap_inset    0.222
set strap_width         1.600
set strap_pitch         5.400
set strap_offset_m9     1.350
set m8_strap_pitch      10.800
set m8_strap_offset     2.700
set macro_strap_width   0.216
set macro_strap_pitch   4.320
set macro_grid_halo     {1.080 0.810}
set upper_cut_pitch     0.114

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set place_density       0.65
# Further options of the timing-driven placement
set place_timing_options {}
set scan_chains         16
set scan_band_height    5.40
set scan_lockup_cell    DLLx1_ASAP7_75t_R
# 1: the chains are stitched again along the clock trees once they are built
# (scan_order.tcl)
set scan_order_on_tree  0
set signal_layers       M2-M7
set clock_layers        M4-M7
set port_buffer         BUFx2_ASAP7_75t_R
set reset_bypass_cells  {u_core_reset_sync.u_mode u_core_reset_sync.u_bypass u_tx_reset_sync.u_mode u_tx_reset_sync.u_bypass}
set setup_margin        0
# Cells whose output nets setup repair leaves as they are
set setup_repair_held   {}
# 0 leaves out the repair's cures against crosstalk from placement on
set noise_cures         1
# 1 repairs the slew of the scan_en tree on the global routes with the case
# analysis lifted. Without it sign-off read up to 0.373 ns there against
# 0.32 (runs 061 and 065).
set route_scan_tree     1

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# A wire out to a spare and back, each hop driven by an x1 gate at SS with
# the updated kit's capacitance and 5% OCV, fits the ECO's setup margin up
# to 11.29 um, and every logic cell must have a spare of each role within
# that reach. The sites stand on a checkerboard lattice, which reaches every
# row within its pitch and leaves room for legalization and the cluster's
# own extent.
set spare_pitch         8.64
set spare_reach         11.29
# 1 moves a placed cell beyond the reach towards its spare
set reach_moves         0
set spare_fix_gates     40
set spare_fix_flops     4
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_ties          1
set spare_cluster {
  nand2  NAND2x1_ASAP7_75t_R   1
  nor2   NOR2x1_ASAP7_75t_R    1
  inv    INVx1_ASAP7_75t_R     1
  aoi21  AOI21x1_ASAP7_75t_R   1
  oai21  OAI21x1_ASAP7_75t_R   1
  xor2   XOR2x1_ASAP7_75t_R    1
  xnor2  XNOR2x1_ASAP7_75t_R   1
  mux2   AO22x1_ASAP7_75t_R    1
  buf2   BUFx2_ASAP7_75t_R     1
  buf4   BUFx4_ASAP7_75t_R     1
  dff    DFFHQNx1_ASAP7_75t_R  1
}

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# M5 has 19 ohm/um against the platform's estimate of 51 for clock wires.
# The port buffer drives the trunk from the die edge to the root of the
# tree near the centre, and the root drives the first branches across the
# core. With BUFx12 cells there the tree builder added a stage of buffers
# with a fanout of one below the root.
set clock_wire_layer    M5
set clock_port_buffer   BUFx16f_ASAP7_75t_L
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Buffer of the roots of gated branches; empty keeps the root buffer
set clock_gated_root_buffer {}
set clock_max_skew      20
# A gated branch of six bitmap registers spread over 69 um, hung on its
# root alone, read 56.0 ps of clock slew at TT with the 50 ps target and
# 60.9 ps on the updated kit, against the limit of 60 ps (run 065).
set clock_max_slew      45
set clock_cluster_size  30
set clock_cluster_reach 100
# Limits of the routed trees at the functional corners, in ps: the spread
# of the register arrivals (the tree builder's 20 ps and the 20 to 25 ps
# that it expects routing to add), their mean, and the port registers'
# distance from that mean (section 15's 30 ps).
set clock_tree_limits {
  clk_core slow  50  300  30
  clk_core fast  40  200  30
  clk_tx   slow  20  200  30
  clk_tx   fast  20  130  30
}
set sram_clock_pins     {clk rclk wclk}
set sram_clock_buffer   BUFx4_ASAP7_75t_L
set hold_margin         10
# Hold repair alone takes the HB delay cells, as in the grade, the recovery
# and the derivative. With buffers alone it put 6,912 hold buffers in the
# layout, and the function ended 11.0% over its instance target (run 065).
set hold_cells          {HB*xp67_ASAP7_75t_*}
# 1 keeps hold repair off the nets between the ports and their buffers. With
# the HB cells, hold repair put one between wcmd_ready and its port buffer
# (run 065).
set port_nets_held      1

# Setup repair with the nets of setup_repair_held kept from it. The hold
# ends there, and later stages may repair them again.
proc repair_setup {margin} {
  set held {}
  if {[llength $::setup_repair_held]} {
    set held [get_nets -of_objects [get_pins -filter "direction==output" $::setup_repair_held]]
    set_dont_touch $held
    puts "repair_setup: [llength $held] nets held"
  }
  repair_timing -setup -setup_margin $margin
  if {[llength $held]} {
    unset_dont_touch $held
  }
}

# Hold repair may also take the cells of hold_cells, which the dont-use list
# bars for every other step.
proc repair_hold {} {
  if {[llength $::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold -hold_margin $::hold_margin
  if {[llength $::hold_cells]} {
    set_dont_use $::hold_cells
  }
}

#------------------------------------------------------------------------------
# Kit-update ECO
#------------------------------------------------------------------------------

# The ECO times the routed wires with the derived extraction rules. On the
# signed-off layout the same extraction gave sign-off's hold slack to within
# a picosecond, so the ECO repairs only real misses, without margin, and
# leaves every cell that meets the limits where it is.
set eco_setup_margin    0
set eco_hold_margin     0
set eco_slew_margin     0
set eco_cap_margin      0
# 1 repairs the slew of the scan_en tree with the case analysis lifted, as
# route_scan_tree does, since the derived kit's capacitance raises it again
set eco_scan_tree       1

# The derived kit's views keep the installed kit's file names.
proc use_derived_kit {kit_dir} {
  set ::tech_lef  $kit_dir/lef/[file tail $::tech_lef]
  set ::cell_lefs [lmap lef $::cell_lefs {string cat $kit_dir/lef/ [file tail $lef]}]
  set ::rc_script $kit_dir/setRC.tcl
  foreach corner {slow_libs fast_libs} {
    set derived {}
    foreach lib [set ::$corner] {
      if {[string match asap7sc7p5t_* [file tail $lib]]} {
        set lib $kit_dir/lib/[file tail $lib]
        if {![file exists $lib]} {
          error "config: no derived view $lib"
        }
      }
      lappend derived $lib
    }
    set ::$corner $derived
  }
}

#------------------------------------------------------------------------------
# Loading a stage after placement
#------------------------------------------------------------------------------

proc port_buffers {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::port_buffer} {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  return $names
}

# Both corners, macros' typical views in each. The SDC is read after the
# tree with propagated clocks, so that port budgets follow the tree.
proc load_stage {odb} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb

  # The database does not hold dont_touch, so the port buffers and the
  # spares get it again.
  set_dont_touch [get_cells [port_buffers]]
  set_dont_touch [get_cells $::reset_bypass_cells]
  set spares [get_cells -quiet spare_*]
  if {![llength $spares]} {
    error "load_stage: $odb holds no spare cells"
  }
  set_dont_touch $spares
  set_dont_touch [get_nets spare_*_tie_*_net]

  set ::clock_tree_built [expr {![string match *3_place.odb $odb]}]

  read_sdc -mode func $::func_sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # The nets between the ports and their port buffers are held after
  # placement, so that hold repair puts no cell on them.
  if {$::port_nets_held} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
          && [$bterm getName] ni {clk_core clk_tx}} {
        lappend nets [$net getName]
      }
    }
    set_dont_touch [get_nets $nets]
  }
}

# Hold repair covers the shift mode beside the functional one: the scan
# paths, and the reset pins of the synchronizers, whose removal check exists
# only in shift, where the reset bypasses them.
proc add_shift_mode {} {
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
  read_sdc -mode shift $::shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

# Spare list of the hand-off: instance, master, lower-left corner in um and
# the region of the cluster's site
proc write_spare_list {path} {
  set sites [open $::results_dir/spare_sites.txt]
  set regions [dict create]
  foreach line [split [read $sites] \n] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      dict set regions [format %03d [lindex $line 0]] [lindex $line 3]
    }
  }
  close $sites
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set out [open $path w]
  puts $out [format "%-24s %-24s %9s %9s  %s" instance master x y region]
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [format "%-24s %-24s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $regions $cluster]]
    incr count
  }
  close $out
  puts "spares: $count cells listed in $path"
}

#------------------------------------------------------------------------------
# Speed grade
#------------------------------------------------------------------------------

# A grade's settings (flow/grade_NAME.tcl) are read last and win over the
# ones above; make names them in FLOW_GRADE_CONFIG for a grade's layout only.
if {[info exists ::env(FLOW_GRADE_CONFIG)] && $::env(FLOW_GRADE_CONFIG) ne ""} {
  source $::env(FLOW_GRADE_CONFIG)
}
