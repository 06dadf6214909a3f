#------------------------------------------------------------------------------
# grade_lp.tcl
# Layout settings of the 1,100 MHz power and area recovery, read after
# config.tcl
#------------------------------------------------------------------------------

# The recovery is laid out on the updated kit from the start: the derived
# views, the derived extraction and the derived kit's dont_use marks.
use_derived_kit $::env(FLOW_KIT)

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# The lattice of the 1,200 MHz grade: over the ICRC cone of the ingress
# unit the pitch doubles, and the reach there doubles with it. Box x1 y1 x2
# y2, pitch and reach in um.
set spare_thin {
  0.0 91.8 66.0 134.0  17.28 22.58
}

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# Hold repair alone takes the HB delay cells, as in the 1,200 MHz grade.
set hold_cells {HB*xp67_ASAP7_75t_*}

# The nets between the ports and their port buffers are held after
# placement, so that hold repair puts no cell on them.
if {[info commands load_stage_block] eq ""} {
  rename load_stage load_stage_block
  proc load_stage {odb} {
    load_stage_block $odb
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

#------------------------------------------------------------------------------
# ECO stage
#------------------------------------------------------------------------------

set eco_slew_margin     10
set eco_cap_margin      10
