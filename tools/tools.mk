#------------------------------------------------------------------------------
# tools.mk
# Tool commands and their options
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

SYNTH            := gatesyn
SYNTH_THREADS    := 8
SYNTH_SCRIPT     := tools/synth.tcl

# The SDC sources signoff's port-budget helper, which lies outside the project.
SIGNOFF_SDC_DIR  := /opt/signoff

# $(call synth_run,log) runs the script on the variables that flow.mk sets.
synth_run = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT) > $(1) 2>&1

#------------------------------------------------------------------------------
# Place and route
#------------------------------------------------------------------------------

PNR              := laypnr
PNR_THREADS      := 8
PNR_HOOKS        := tools/pnr_hooks.tcl
PNR_EXTRACT      := tools/pnr_extract.tcl

# --no-guess stops a stage at a constraint that matches nothing, and the run
# record fails it on the checks that the stage names in pnr_hooks.tcl.
# $(call pnr_run,script,log)
pnr_run = $(PNR) -threads $(PNR_THREADS) --no-guess --run-record $(2).run.json -exit $(1) > $(2) 2>&1

#------------------------------------------------------------------------------
# Simulation and equivalence
#------------------------------------------------------------------------------

SIM              := poppy
SIM_THREADS      := 4

# Four-state run of a file list, from X, without cell timing.
# $(call four_state_run,files,top,log)
four_state_run = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --build-threads $(SIM_THREADS) \
                 --threads 1 > $(3) 2>&1

EQCHECK          := eqcheck
EQCHECK_THREADS  := 8
EQCHECK_WALL_S   := 1200
EQCHECK_SCRIPT   := tools/eqcheck.sh

# $(call equivalence_run,folder,netlist,hints), with the design named by the
# variables TOP, CLOCKS, RESETS, HELD_LOW, SCAN_OUT, RTL_FILES and LIBS.
equivalence_run = EQCHECK="$(EQCHECK)" SYNTH="$(SYNTH)" EQCHECK_THREADS=$(EQCHECK_THREADS) \
                  EQCHECK_WALL_S=$(EQCHECK_WALL_S) bash $(EQCHECK_SCRIPT) $(1) $(2) $(3)

# The tool's own name for the equivalence step; it must not become the
# default goal of the makefile that includes this one.
default_goal := $(.DEFAULT_GOAL)
.PHONY: eqcheck
eqcheck: equivalence
.DEFAULT_GOAL := $(default_goal)

# The drain unit's surviving mutant against the RTL, from reset.
# $(call mutant_equiv_run,folder,power-up value of the stuck flag)
mutant_equiv_run = EQCHECK="$(EQCHECK)" SYNTH="$(SYNTH)" EQCHECK_THREADS=$(EQCHECK_THREADS) \
                   EQCHECK_WALL_S=$(EQCHECK_WALL_S) bash tools/mutant_equiv.sh $(1) $(2)
