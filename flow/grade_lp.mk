#------------------------------------------------------------------------------
# grade_lp.mk
# Settings of the 1,100 MHz power and area recovery, read when GRADE=lp
#------------------------------------------------------------------------------

# The recovery is a new layout of the release 1.4 function on the updated
# kit at 1,100 MHz. Like the 1,200 MHz grade it runs the same stages,
# scripts and checks as the first layout, with the settings below: its own
# build folders, the release 1.4 function's RTL, the func SDC of 1,100 MHz,
# the derived kit's views, and flow/grade_lp_respin.tcl (release 1.8's
# levers over release 1.6's flow/grade_lp.tcl) on top of flow/config.tcl.
# Release 1.6's layout builds from its release commit. The Makefile reads
# this file before the others, which keep these names only where they are
# not set here.

GRADE_KIT       := build/kit
# Release 1.6's recipe first, then release 1.8's levers, which source it.
GRADE_CONFIG    ?= flow/grade_lp.tcl flow/grade_lp_respin.tcl
GRADE_PREREQ    := kit

FLOW_DIR        ?= build/lp

# The routed layout takes the kit-update ECO's script as its ECO stage,
# which repairs what the routed parasitics show and then recovers power
# within the margin that the spare plan keeps (flow/grade_lp.tcl); that
# stage's layout is the recovery's.
ECO_DIR         := $(FLOW_DIR)/eco
SIGNED_LAYOUT   := $(ECO_DIR)/6_eco
CHECKS_DIR      := build/checks-lp
# Its own list of the ports whose buffers stand far from their pins
FAR_PORTS       := flow/far_ports_lp.txt
CHECKS_FINAL_DIR := build/checks-lp-final

# The release 1.4 function's RTL, kept in one place for every layout that
# uses it: the units of rtl1200/ in place of the frozen ones of the same
# name, and the frozen units for the rest.
GRADE_RTL       := $(sort $(wildcard rtl1200/*.sv))
RTL_FILES       := rtl1200/rob_pkg.sv $(filter-out rtl1200/rob_pkg.sv,$(GRADE_RTL)) \
                   $(filter-out rtl/rob_pkg.sv $(patsubst rtl1200/%,rtl/%,$(GRADE_RTL)),$(sort $(wildcard rtl/*.sv)))

SDC_FUNC        := constraints/func.sdc

# Synthesis, equivalence and the GDS take the derived kit's views, named by
# their real paths, since the equivalence tool takes no path through a link.
GRADE_LIB_NAMES := $(foreach vt,RVT LVT SLVT,\
                     $(foreach group,AO INVBUF OA SIMPLE,$(notdir $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
                     asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLOW_LIBS       := $(addprefix $(abspath $(GRADE_KIT))/lib/,$(GRADE_LIB_NAMES))
SYNTH_LEFS      := $(abspath $(GRADE_KIT))/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(abspath $(GRADE_KIT))/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
GDS_LEFS        := $(SYNTH_LEFS)

HANDOFF_DIR     := build/handoff-lp
HANDOFF_KIT     := $(GRADE_KIT)

READBACK_VIEWS  := $(HANDOFF_DIR)
READBACK_DEF    := $(SIGNED_LAYOUT).def
READBACK_KIT    := $(GRADE_KIT)
READBACK_DIR    := build/readback-lp

BANNED_NETLIST  := $(SIGNED_LAYOUT).v

POWER_SIGNOFF_DIR := build/signoff-lp

EARLY_CONFIG    := signoff/alnair_rob_lp.toml
EARLY_DIR       := build/signoff-early-lp

export FLOW_GRADE        := lp
export FLOW_GRADE_CONFIG := flow/grade_lp_respin.tcl
export FLOW_KIT   := $(GRADE_KIT)
