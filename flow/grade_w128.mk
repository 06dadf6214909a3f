#------------------------------------------------------------------------------
# grade_w128.mk
# Settings of the window-128 derivative, read when GRADE=w128
#------------------------------------------------------------------------------

# The derivative is the release 1.4 function with the window at 128, laid
# out on the updated kit at 1,100 MHz in an outline of its own. It runs the
# stages, scripts and checks of the other layouts with the settings below,
# and flow/grade_w128.tcl on top of flow/config.tcl.

GRADE_KIT       := build/kit
# The recovery's settings first, then the derivative's, which source them.
GRADE_CONFIG    ?= flow/grade_lp.tcl flow/grade_w128.tcl
GRADE_PREREQ    := kit

FLOW_DIR        ?= build/w128

# Its own floorplan and pin table: four 256x128 macros in the header band,
# and the pins of section 22.10 of the specification.
FLOORPLAN_TCL   := flow/floorplan_w128.tcl
PIN_TABLE       := flow/pins_w128.txt

# The routed layout takes the ECO stage, which repairs what the routed
# parasitics show and recovers power within the margin that the spare plan
# keeps, as the recovery's does; that stage's layout is the derivative's.
ECO_DIR         := $(FLOW_DIR)/eco
SIGNED_LAYOUT   := $(ECO_DIR)/6_eco
CHECKS_DIR      := build/checks-w128
CHECKS_FINAL_DIR := build/checks-w128-final

# Its own list of the ports whose buffers stand far from their pins
FAR_PORTS       := flow/far_ports_w128.txt

# The derivative's RTL: its own units in rtl128/, the release 1.4 function's
# units of rtl1200/ for the rest of those, and the frozen units of rtl/.
W128_RTL        := $(sort $(wildcard rtl128/*.sv))
W128_BASE_RTL   := $(filter-out $(patsubst rtl128/%,rtl1200/%,$(W128_RTL)),$(sort $(wildcard rtl1200/*.sv)))
RTL_FILES       := rtl128/rob_pkg.sv $(filter-out rtl128/rob_pkg.sv,$(W128_RTL)) $(W128_BASE_RTL) \
                   $(filter-out rtl/rob_pkg.sv $(patsubst rtl128/%,rtl/%,$(W128_RTL)) $(patsubst rtl1200/%,rtl/%,$(W128_BASE_RTL)),\
                     $(sort $(wildcard rtl/*.sv)))

SDC_FUNC        := constraints/func.sdc

# Synthesis, equivalence and the GDS take the derived kit's views, as the
# recovery's do.
GRADE_LIB_NAMES := $(foreach vt,RVT LVT SLVT,\
                     $(foreach group,AO INVBUF OA SIMPLE,$(notdir $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
                     asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLOW_LIBS       := $(addprefix $(abspath $(GRADE_KIT))/lib/,$(GRADE_LIB_NAMES))
SYNTH_LEFS      := $(abspath $(GRADE_KIT))/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(abspath $(GRADE_KIT))/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
GDS_LEFS        := $(SYNTH_LEFS)

HANDOFF_DIR     := build/handoff-w128
HANDOFF_KIT     := $(GRADE_KIT)
HANDOFF_EXTRA   := $(HANDOFF_DIR)/alnair_rob_pins.txt

READBACK_VIEWS  := $(HANDOFF_DIR)
READBACK_DEF    := $(SIGNED_LAYOUT).def
READBACK_KIT    := $(GRADE_KIT)
READBACK_DIR    := build/readback-w128

BANNED_NETLIST  := $(SIGNED_LAYOUT).v

POWER_SIGNOFF_DIR := build/signoff-w128

EARLY_CONFIG    := signoff/alnair_rob_w128.toml
EARLY_DIR       := build/signoff-early-w128

export FLOW_GRADE        := w128
export FLOW_GRADE_CONFIG := flow/grade_w128.tcl
export FLOW_KIT          := $(GRADE_KIT)

#------------------------------------------------------------------------------
# Pin table
#------------------------------------------------------------------------------

.PHONY: pin-plan

# The table is generated and committed, and rebuilt by hand when the outline
# changes; the floorplan fails on any pin off the die's edge.
pin-plan:
	python3 scripts/pin_plan.py --config flow/config.tcl $(addprefix --config ,$(GRADE_CONFIG)) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --macro fakeram_256x128=4 --macro fakeregfile_128x64=8 --ports flow/pins.txt --out $(PIN_TABLE)

# Planned instances of the function in the routed layout (specification,
# section 22.8)
PLANNED_INSTANCES := 43000

# The east pins squeezed into 57.5 um must fail the pin plan's spacing rule.
.PHONY: pin-plan-bad
pin-plan-bad:
	@mkdir -p $(FLOW_DIR)
	@echo "set pin_east_high 60.0" > $(FLOW_DIR)/pin_plan_bad.tcl
	@if python3 scripts/pin_plan.py --config flow/config.tcl $(addprefix --config ,$(GRADE_CONFIG)) --config $(FLOW_DIR)/pin_plan_bad.tcl \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	    --macro fakeram_256x128=4 --macro fakeregfile_128x64=8 --ports flow/pins.txt --out $(FLOW_DIR)/pins_bad.txt \
	    > $(FLOW_DIR)/pin_plan_bad.log 2>&1; then \
	  cat $(FLOW_DIR)/pin_plan_bad.log; echo "pin-plan-bad: east pins 0.056 um apart passed"; exit 1; fi
	@grep -q "from the last pin of its layer" $(FLOW_DIR)/pin_plan_bad.log || \
	  { cat $(FLOW_DIR)/pin_plan_bad.log; echo "pin-plan-bad: no spacing failure"; exit 1; }
	@cat $(FLOW_DIR)/pin_plan_bad.log
	@echo "pin-plan-bad: the squeezed east pins failed as they should"

#------------------------------------------------------------------------------
# Pass-through slots
#------------------------------------------------------------------------------

.PHONY: pin-x-bad

# A placed layout with both pins of pass-through bit 5 one M7 track east of
# their slot keeps the bit order, and must fail the floorplan check on the
# two pins' x alone.
pin-x-bad: $(FLOW_DIR)/3_place.def
	python3 tests/cases/bad_pin_x.py $< $(FLOW_DIR)/bad_pin_x.def 'txp_in_data[5]' 'txp_out_data[5]'
	@if $(CHECK_FLOORPLAN) --synth-units $(FLOW_DIR)/synth_units.txt $(FLOW_DIR)/bad_pin_x.def > $(FLOW_DIR)/bad_pin_x.log 2>&1; then \
	  cat $(FLOW_DIR)/bad_pin_x.log; echo "pin-x-bad: the moved pin passed"; exit 1; fi
	@for edge in in out; do \
	  grep -q "^MISS  pass-through x: txp_$${edge}_data\[5\] has its left edge at 17.920 um, planned 17.856 um" $(FLOW_DIR)/bad_pin_x.log || \
	    { cat $(FLOW_DIR)/bad_pin_x.log; echo "pin-x-bad: no 'pass-through x' failure for txp_$${edge}_data[5]"; exit 1; }; \
	done
	@test $$(grep -c "^MISS" $(FLOW_DIR)/bad_pin_x.log) -eq 2 || \
	  { cat $(FLOW_DIR)/bad_pin_x.log; echo "pin-x-bad: failures beyond the moved pin"; exit 1; }
	@grep "^MISS" $(FLOW_DIR)/bad_pin_x.log
	@echo "pin-x-bad: the moved pin failed as it should"

#------------------------------------------------------------------------------
# Pin table of the hand-off
#------------------------------------------------------------------------------

.PHONY: pin-table pin-table-bad

# The hand-off's pin table is written from the signed layout's DEF, one
# rectangle for each signal pin, the pass-through pins' x among them, and it
# must equal the committed table from which the floorplan drew the pins.
PIN_TABLE_DEF ?= $(SIGNED_LAYOUT).def
PIN_TABLE_OUT ?= $(HANDOFF_DIR)/alnair_rob_pins.txt

$(HANDOFF_DIR)/alnair_rob_pins.txt: $(SIGNED_LAYOUT).odb scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(SIGNED_LAYOUT).def --source "the derivative's signed layout, $(SIGNED_LAYOUT).def" --out $@

pin-table:
	@python3 scripts/pin_table.py $(PIN_TABLE_DEF) --source "$(PIN_TABLE_DEF)" --out $(FLOW_DIR)/pin_table_check.txt > /dev/null
	@grep -v '^#' $(PIN_TABLE) > $(FLOW_DIR)/pin_table_planned.txt
	@grep -v '^#' $(FLOW_DIR)/pin_table_check.txt > $(FLOW_DIR)/pin_table_layout.txt
	@if ! diff $(FLOW_DIR)/pin_table_planned.txt $(FLOW_DIR)/pin_table_layout.txt > $(FLOW_DIR)/pin_table_check.diff; then \
	  head -20 $(FLOW_DIR)/pin_table_check.diff; echo "pin-table: $(PIN_TABLE_DEF) differs from $(PIN_TABLE)"; exit 1; fi
	@echo "pin-table: the $$(grep -vc '^#' $(PIN_TABLE)) pins of $(PIN_TABLE_DEF) equal $(PIN_TABLE)"

# The placed DEF with both pins of pass-through bit 5 moved one M7 track
# must differ from the table at those two pins alone.
pin-table-bad: $(FLOW_DIR)/3_place.def
	python3 tests/cases/bad_pin_x.py $< $(FLOW_DIR)/bad_pin_table.def 'txp_in_data[5]' 'txp_out_data[5]'
	@if $(MAKE) --no-print-directory pin-table PIN_TABLE_DEF=$(FLOW_DIR)/bad_pin_table.def > $(FLOW_DIR)/bad_pin_table.log 2>&1; then \
	  cat $(FLOW_DIR)/bad_pin_table.log; echo "pin-table-bad: the moved pins passed"; exit 1; fi
	@test "$$(grep -c '^[<>]' $(FLOW_DIR)/pin_table_check.diff)" = 4 && \
	  grep -q '^> txp_in_data\[5\] .* 17920 ' $(FLOW_DIR)/pin_table_check.diff && \
	  grep -q '^> txp_out_data\[5\] .* 17920 ' $(FLOW_DIR)/pin_table_check.diff || \
	  { cat $(FLOW_DIR)/bad_pin_table.log; echo "pin-table-bad: not the two moved pins alone"; exit 1; }
	@grep '^[<>]' $(FLOW_DIR)/pin_table_check.diff
	@echo "pin-table-bad: the moved pins failed as they should"
