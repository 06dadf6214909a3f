#------------------------------------------------------------------------------
# grade_1200.tcl
# Layout settings of the 1,200 MHz grade, read after config.tcl
#------------------------------------------------------------------------------

# The grade is laid out on the updated kit from the start: the derived
# views, the derived extraction and the derived kit's dont_use marks.
use_derived_kit $::env(FLOW_KIT)

set func_sdc            constraints/func_1200.sdc

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# The ICRC cone of the ingress unit, west in the payload band, holds the
# grade's worst paths, and the uniform lattice spread it. Over that box the
# lattice pitch doubles, which leaves a quarter of the clusters, and the
# reach there doubles with it. Box x1 y1 x2 y2, pitch and reach in um.
set spare_thin {
  0.0 91.8 66.0 134.0  17.28 22.58
}

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# The trees keep release 1.3's leaves of 30 sinks within 100 um. Leaves of
# 20 within 30 um cut the routed clk_core skew at SS from 37.3 to 28.4 ps,
# but took 9 levels in place of 7, 48 ps more insertion delay, 408 more
# clock buffers and 1,133 more hold cells, and put the function over its
# instance target. The grade's trees keep the slew target of 50 ps, at
# which their clock pins read at most 36.1 ps at TT (run 065).
set clock_max_slew      50

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# Hold repair strung two or three BUFx4 on each scan link, and the function
# ended 11.8% over its instance target. Hold repair alone takes the HB delay
# cells, which the dont-use list bars, and one takes a link's hold. Freed
# for every step, they also served as weak buffers on scan-enable nets.
set hold_cells {HB*xp67_ASAP7_75t_*}

# Laid out again with the FIFO mend, the grade's function came to 52,960
# instances (+10.3% of its target), most of the rise in hold cells on the
# rx_tdata input registers, 1,651 against the current kit's 953. Hold repair
# before the ECO stage keeps a margin of 8 ps, and the ECO stage its own.
set hold_margin         8

# The grade's hold repair may take the nets between the ports and their
# buffers, as in its closed layout (run 065).
set port_nets_held      0

# With the HB cells free, hold repair put them on the nets between 50 ports
# and their port buffers, so each stage after placement holds those nets.
# The clock ports are left to the tree stage, which splits their nets.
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

# On the grade's routed layout sign-off read 3% more slew than this stage's
# extraction at eleven scan-enable pins (0.331 ns against 0.32), so the
# stage repairs slew and load with a margin of 10%, in percent of the limit.
set eco_slew_margin     10
set eco_cap_margin      10

# Sign-off read 2.1 ps less hold than this stage's extraction at a FIFO
# macro's write address pin (-1.2 ps against +0.9 ps at FF, run 065), so the
# stage repairs hold below a margin of 5 ps.
set eco_hold_margin     5
