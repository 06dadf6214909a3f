#------------------------------------------------------------------------------
# checks.mk
# Design, scan shift and four-state checks
#------------------------------------------------------------------------------

.PHONY: check-design check-design-bad scan-shift scan-shift-bad xprop xprop-bad \
        check-design-final scan-shift-final xprop-final check-design-eco scan-shift-eco xprop-eco

CHECKS_DIR       ?= build/checks
CHECKS_FINAL_DIR ?= build/checks-final
FINAL_DEF        := $(SIGNED_LAYOUT).def
FINAL_NETLIST    := $(SIGNED_LAYOUT).v
CHECKS_ECO_DIR   := build/checks-eco
ECO_DEF          := $(ECO_DIR)/6_eco.def
ECO_NETLIST      := $(ECO_DIR)/6_eco.v

# The layout under check. The targets do not rebuild it, so that a check never
# starts a layout run; a missing file fails the check.
CHECK_DEF      ?= $(FLOW_DIR)/3_place.def
CHECK_NETLIST  ?= $(FLOW_DIR)/3_place.v
XPROP_NETLIST  ?= $(FLOW_DIR)/1_synth.v

CELL_MODELS    := $(PLATFORM_DIR)/verilog/stdcell
CELL_LOGIC     := $(foreach group,AO OA INVBUF SIMPLE,$(wildcard $(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
                  $(CELL_MODELS)/empty.v
MACRO_MODELS   := models/fakeram_256x128.sv models/fakeregfile_128x64.sv

# The kit has simulation models of its R cells only. The L and SL cells have
# the same function, so a copy of the netlist is mapped onto the R cells.
map_to_rvt     = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

#------------------------------------------------------------------------------
# Instance count, Vt mix and chains
#------------------------------------------------------------------------------

CHECK_DESIGN   := python3 scripts/check_design.py \
                  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-design:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_DESIGN) $(addprefix --planned ,$(PLANNED_INSTANCES)) $(CHECK_DEF) > $(CHECKS_DIR)/check_design.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/check_design.log; exit $$status

check-design-final:
	@$(MAKE) --no-print-directory check-design CHECK_DEF=$(FINAL_DEF) CHECKS_DIR=$(CHECKS_FINAL_DIR)

check-design-eco:
	@$(MAKE) --no-print-directory check-design CHECK_DEF=$(ECO_DEF) CHECKS_DIR=$(CHECKS_ECO_DIR)

# Every check must fail on the bad case.
check-design-bad:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/bad_design.py $(CHECKS_DIR)/bad_design.def
	@if $(CHECK_DESIGN) $(CHECKS_DIR)/bad_design.def > $(CHECKS_DIR)/bad_design.log 2>&1; then \
	  cat $(CHECKS_DIR)/bad_design.log; echo "check-design-bad: the bad design passed"; exit 1; fi
	@for check in instances spares slvt_share chains chain_balance chain_coverage scan_enable synchronizers lockups; do \
	  grep -Eq "^$$check .*FAIL" $(CHECKS_DIR)/bad_design.log || \
	    { cat $(CHECKS_DIR)/bad_design.log; echo "check-design-bad: no '$$check' failure"; exit 1; }; \
	done
	@echo "check-design-bad: the bad design failed every check as it should"

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------

VERILATOR       := verilator
VERILATOR_FLAGS := --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-SPECIFYIGN --top-module scan_shift_tb
SCAN_MODELS     := $(MACRO_MODELS) $(sort $(wildcard models/cells/*.sv)) $(CELL_LOGIC)

# $(call scan_shift_run,folder,netlist,chain list)
define scan_shift_run
	@mkdir -p $(1)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(1)/obj tests/scan/scan_shift_tb.sv $(2) $(SCAN_MODELS) \
	  > $(1)/build.log 2>&1 || { grep -m 20 "%Error" $(1)/build.log; exit 1; }
	$(1)/obj/Vscan_shift_tb +chain_list=$(3) +verilator+rand+reset+2 +verilator+seed+1 > $(1)/sim.log 2>&1; \
	  status=$$?; grep "^scan_shift" $(1)/sim.log; exit $$status
endef

# The chain list comes from the DEF of the same stage, and is written only
# when every chain traces from scan_in to scan_out.
.PHONY: scan-prepare
scan-prepare:
	@mkdir -p $(CHECKS_DIR)/scan
	@rm -f $(CHECKS_DIR)/scan/chains.txt
	@$(CHECK_DESIGN) --chain-list $(CHECKS_DIR)/scan/chains.txt $(CHECK_DEF) > $(CHECKS_DIR)/scan/chains.log 2>&1 || true
	@test -s $(CHECKS_DIR)/scan/chains.txt || { cat $(CHECKS_DIR)/scan/chains.log; echo "scan-shift: no chain list"; exit 1; }
	$(call map_to_rvt,$(CHECK_NETLIST),$(CHECKS_DIR)/scan/netlist.v)

scan-shift: scan-prepare
	$(call scan_shift_run,$(CHECKS_DIR)/scan,$(CHECKS_DIR)/scan/netlist.v,$(CHECKS_DIR)/scan/chains.txt)

# The first scan input of the netlist is tied low, which cuts one chain.
scan-shift-bad: scan-prepare
	@mkdir -p $(CHECKS_DIR)/scan_bad
	sed -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" $(CHECKS_DIR)/scan/netlist.v > $(CHECKS_DIR)/scan_bad/netlist.v
	@! cmp -s $(CHECKS_DIR)/scan/netlist.v $(CHECKS_DIR)/scan_bad/netlist.v || { echo "scan-shift-bad: no link was cut"; exit 1; }
	@if $(MAKE) --no-print-directory scan-shift-cut > $(CHECKS_DIR)/scan_bad/make.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_bad/make.log; echo "scan-shift-bad: the cut chain passed"; exit 1; fi
	@grep -q "mismatches  FAIL" $(CHECKS_DIR)/scan_bad/sim.log || \
	  { cat $(CHECKS_DIR)/scan_bad/make.log; echo "scan-shift-bad: no chain mismatched"; exit 1; }
	@grep "FAIL" $(CHECKS_DIR)/scan_bad/sim.log
	@echo "scan-shift-bad: the cut chain failed as it should"

scan-shift-final:
	@$(MAKE) --no-print-directory scan-shift CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_NETLIST) \
	  CHECKS_DIR=$(CHECKS_FINAL_DIR)

scan-shift-eco:
	@$(MAKE) --no-print-directory scan-shift CHECK_DEF=$(ECO_DEF) CHECK_NETLIST=$(ECO_NETLIST) \
	  CHECKS_DIR=$(CHECKS_ECO_DIR)

.PHONY: scan-shift-cut
scan-shift-cut:
	$(call scan_shift_run,$(CHECKS_DIR)/scan_bad,$(CHECKS_DIR)/scan_bad/netlist.v,$(CHECKS_DIR)/scan/chains.txt)

#------------------------------------------------------------------------------
# Four-state reset
#------------------------------------------------------------------------------

XPROP_TB       := tests/xprop/xprop_tb.sv
XPROP_RTL      := $(RTL_FILES) $(MACRO_MODELS) models/cells/ICGx1_ASAP7_75t_R.sv $(CELL_LOGIC)

# The netlist takes the kit's flop models that update with a nonblocking
# assignment, and the project's models of the other sequential cells.
XPROP_CELLS    := $(MACRO_MODELS) $(sort $(wildcard models/cells/*.sv)) $(CELL_MODELS)/dff.v $(CELL_LOGIC)

# $(call xprop_run,folder,files[,defines])
define xprop_run
	@mkdir -p $(1)
	@printf '%s\n' $(3) $(2) $(XPROP_TB) > $(1)/files.f
	@echo "xprop: $(1)"
	$(call four_state_run,$(1)/files.f,xprop_tb,$(1)/sim.log); \
	  status=$$?; grep -E "^xprop|FATAL|error" $(1)/sim.log; exit $$status
endef

xprop:
	$(call xprop_run,$(CHECKS_DIR)/xprop_rtl,$(XPROP_RTL))
	@mkdir -p $(CHECKS_DIR)/xprop_netlist
	$(call map_to_rvt,$(XPROP_NETLIST),$(CHECKS_DIR)/xprop_netlist/netlist.v)
	$(call xprop_run,$(CHECKS_DIR)/xprop_netlist,$(CHECKS_DIR)/xprop_netlist/netlist.v $(XPROP_CELLS))

# On the routed netlist the chains are stitched, and scan_out follows the
# last register of each chain, which is a data register without reset.
xprop-final:
	@mkdir -p $(CHECKS_FINAL_DIR)/xprop_netlist
	$(call map_to_rvt,$(FINAL_NETLIST),$(CHECKS_FINAL_DIR)/xprop_netlist/netlist.v)
	$(call xprop_run,$(CHECKS_FINAL_DIR)/xprop_netlist,$(CHECKS_FINAL_DIR)/xprop_netlist/netlist.v $(XPROP_CELLS),+define+XPROP_STITCHED)

xprop-eco:
	@mkdir -p $(CHECKS_ECO_DIR)/xprop_netlist
	$(call map_to_rvt,$(ECO_NETLIST),$(CHECKS_ECO_DIR)/xprop_netlist/netlist.v)
	$(call xprop_run,$(CHECKS_ECO_DIR)/xprop_netlist,$(CHECKS_ECO_DIR)/xprop_netlist/netlist.v $(XPROP_CELLS),+define+XPROP_STITCHED)

# A copy of the RTL in which the event output register has no reset must fail.
xprop-bad:
	@rm -rf $(CHECKS_DIR)/xprop_bad
	@mkdir -p $(CHECKS_DIR)/xprop_bad/rtl
	cp $(RTL_FILES) $(CHECKS_DIR)/xprop_bad/rtl/
	sed -i "s/evt_valid_q <= 1'b0;/evt_valid_q <= evt_valid_q;/" $(CHECKS_DIR)/xprop_bad/rtl/rob_events.sv
	@! cmp -s rtl/rob_events.sv $(CHECKS_DIR)/xprop_bad/rtl/rob_events.sv || { echo "xprop-bad: the reset was not removed"; exit 1; }
	@if $(MAKE) --no-print-directory xprop-unreset > $(CHECKS_DIR)/xprop_bad/make.log 2>&1; then \
	  cat $(CHECKS_DIR)/xprop_bad/make.log; echo "xprop-bad: the RTL without the reset passed"; exit 1; fi
	@grep -q "^xprop: evt_valid unknown" $(CHECKS_DIR)/xprop_bad/sim.log || \
	  { cat $(CHECKS_DIR)/xprop_bad/make.log; echo "xprop-bad: evt_valid was not found unknown"; exit 1; }
	@grep "FAIL" $(CHECKS_DIR)/xprop_bad/sim.log
	@echo "xprop-bad: the unknown output was found as it should"

.PHONY: xprop-unreset
xprop-unreset:
	$(call xprop_run,$(CHECKS_DIR)/xprop_bad,$(addprefix $(CHECKS_DIR)/xprop_bad/,$(RTL_FILES)) $(MACRO_MODELS) models/cells/ICGx1_ASAP7_75t_R.sv $(CELL_LOGIC))
