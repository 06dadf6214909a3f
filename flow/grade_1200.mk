#------------------------------------------------------------------------------
# grade_1200.mk
# Settings of the 1,200 MHz grade (release 1.5), read when GRADE=1200
#------------------------------------------------------------------------------

# The grade is a new layout of the release 1.4 function on the updated kit.
# It runs the same stages, scripts and checks as the 1,100 MHz layout, with
# the settings below: its own build folders, the grade's RTL, its func SDC,
# the derived kit's views, and flow/grade_1200.tcl on top of flow/config.tcl.
# The Makefile reads this file before the others, which keep these names
# only where they are not set here.

GRADE_KIT       := build/kit
GRADE_CONFIG    ?= flow/grade_1200.tcl
GRADE_PREREQ    := kit

FLOW_DIR        ?= build/g1200

# The routed layout takes the kit-update ECO's script as its ECO stage,
# which repairs what the routed parasitics show (the slew of hold cells
# before macro pins), and that stage's layout is the grade's.
ECO_DIR         := $(FLOW_DIR)/eco
SIGNED_LAYOUT   := $(ECO_DIR)/6_eco
CHECKS_DIR      := build/checks-g1200
CHECKS_FINAL_DIR := build/checks-g1200-final

# The grade's RTL: the units of rtl1200/ in place of the frozen ones of the
# same name, and the frozen units for the rest.
GRADE_RTL       := $(sort $(wildcard rtl1200/*.sv))
RTL_FILES       := rtl1200/rob_pkg.sv $(filter-out rtl1200/rob_pkg.sv,$(GRADE_RTL)) \
                   $(filter-out rtl/rob_pkg.sv $(patsubst rtl1200/%,rtl/%,$(GRADE_RTL)),$(sort $(wildcard rtl/*.sv)))

SDC_FUNC        := constraints/func_1200.sdc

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

HANDOFF_DIR     := build/handoff-1200
HANDOFF_KIT     := $(GRADE_KIT)

READBACK_VIEWS  := $(HANDOFF_DIR)
READBACK_DEF    := $(SIGNED_LAYOUT).def
READBACK_KIT    := $(GRADE_KIT)
READBACK_DIR    := build/readback-1200

BANNED_NETLIST  := $(SIGNED_LAYOUT).v

EARLY_CONFIG    := signoff/alnair_rob_1200.toml
EARLY_DIR       := build/signoff-early-1200

export FLOW_GRADE        := 1200
export FLOW_GRADE_CONFIG := $(GRADE_CONFIG)
export FLOW_KIT   := $(GRADE_KIT)
