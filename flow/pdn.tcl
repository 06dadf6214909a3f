#------------------------------------------------------------------------------
# pdn.tcl
# Rails, M5 straps, M8 and M9 mesh and macro grids
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Standard-cell grid
#------------------------------------------------------------------------------

# The rails reach the M8 and M9 mesh through narrow M5 straps. A stack from
# a rail straight to M9 would put a pad on every layer from M3 to M8 at
# every rail, and at the M9 pitch those pads took half the M4 and M6
# tracks across each strap. The M5 straps need pads only on M3 and M4, and
# the stacks from M5 to M8 stand only where an M8 strap crosses.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset_m9

# The port buffers in the first and last site columns lie outside the
# regular M5 straps and switch every cycle, so a pair of straps over each
# of those columns feeds them once the cells are placed (flow/cts.tcl). The
# offsets place strap centres, and each pair keeps the same gap to its
# edge, which clears the pins' M4 and M6.
if {[info exists edge_pairs] && $edge_pairs} {
  set core_box    [[ord::get_db_block] getCoreArea]
  set core_width  [expr {([$core_box xMax] - [$core_box xMin]) / double([[ord::get_db_block] getDefUnits])}]
  set west_offset [expr {$edge_strap_inset + $m5_strap_width / 2}]
  set east_offset [expr {$core_width - $edge_strap_inset - 1.5 * $m5_strap_width - $m5_strap_spacing}]
  foreach edge_offset [list $west_offset $east_offset] {
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
      -pitch $m5_strap_pitch -offset $edge_offset -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

#------------------------------------------------------------------------------
# Macro grids
#------------------------------------------------------------------------------

# The macros' supply pins are M4 stripes that run to the pin edge. Their own
# M5 straps stay at least 1.5 um inside that edge, so that no supply via
# stands beside a signal pin, and the core grid keeps a halo's distance
# from the macro on every side.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -halo $macro_grid_halo

add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -max_rows 2 -cut_pitch $upper_cut_pitch

pdngen
