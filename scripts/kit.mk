#------------------------------------------------------------------------------
# kit.mk
# Kit update views, their QA and ECO checks
#------------------------------------------------------------------------------

.PHONY: kit check-kit check-kit-bad check-banned check-banned-bad check-macros check-macros-bad cell-mix

KIT_DIR    := build/kit
KIT_QA_DIR := build/kit-qa

#------------------------------------------------------------------------------
# Derived kit
#------------------------------------------------------------------------------

KIT_LIB_DIR   := $(KIT_DIR)/lib
KIT_TECH_LEF  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_SC_LEFS   := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
KIT_SET_RC    := $(KIT_DIR)/setRC.tcl
KIT_BANNED    := $(KIT_DIR)/banned_cells.txt
KIT_SUMMARY   := $(KIT_DIR)/summary.txt

KIT_SOURCES := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib)) \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl

kit: $(KIT_SUMMARY)

# The summary is written last, so it stands for a complete derivation.
$(KIT_SUMMARY): scripts/derive_kit.py $(KIT_SOURCES)
	python3 scripts/derive_kit.py $(PLATFORM_DIR) $(KIT_DIR)

#------------------------------------------------------------------------------
# Kit QA
#------------------------------------------------------------------------------

CHECK_KIT := python3 scripts/check_kit.py $(PLATFORM_DIR)

check-kit: $(KIT_SUMMARY)
	@mkdir -p $(KIT_QA_DIR)
	@$(CHECK_KIT) $(KIT_DIR) > $(KIT_QA_DIR)/check_kit.log 2>&1; status=$$?; \
	  cat $(KIT_QA_DIR)/check_kit.log; exit $$status

# A copy of the derived kit with a banned cell left without dont_use, an
# allowed cell marked dont_use, a banned cell deleted from a LEF, a
# capacitance left unscaled, a resistance scaled and a banned cell left off
# the list.
check-kit-bad: $(KIT_SUMMARY)
	@mkdir -p $(KIT_QA_DIR)
	python3 tests/cases/bad_kit.py $(PLATFORM_DIR) $(KIT_DIR) $(KIT_QA_DIR)/bad
	@if $(CHECK_KIT) $(KIT_QA_DIR)/bad > $(KIT_QA_DIR)/bad_kit.log 2>&1; then \
	  cat $(KIT_QA_DIR)/bad_kit.log; echo "check-kit-bad: the bad kit passed"; exit 1; fi
	@for check in ban_list liberty_banned liberty_others lef_kept rules_capacitance setrc_resistance; do \
	  grep -Eq "^$$check .*FAIL" $(KIT_QA_DIR)/bad_kit.log || \
	    { cat $(KIT_QA_DIR)/bad_kit.log; echo "check-kit-bad: no '$$check' failure"; exit 1; }; \
	done
	@for fault in "missing from the list: SDFHx1_ASAP7_75t_SL" "INVxp33_ASAP7_75t_R lacks dont_use" \
	              "INVx1_ASAP7_75t_L marked dont_use" "asap7sc7p5t_28_SL_1x_220121a.lef: NAND2xp33_ASAP7_75t_SL missing" \
	              "(Metal 1 OVER 0): coupling" "(M3): resistance"; do \
	  grep -Fq "$$fault" $(KIT_QA_DIR)/bad_kit.log || \
	    { cat $(KIT_QA_DIR)/bad_kit.log; echo "check-kit-bad: '$$fault' not reported"; exit 1; }; \
	done
	@grep -v "PASS$$" $(KIT_QA_DIR)/bad_kit.log
	@echo "check-kit-bad: the bad kit failed every planted fault as it should"

#------------------------------------------------------------------------------
# Banned cells in the ECO netlist
#------------------------------------------------------------------------------

BANNED_NETLIST ?= build/eco/6_eco.v
CHECK_BANNED   := python3 scripts/check_banned.py --banned $(KIT_BANNED)

check-banned: $(KIT_SUMMARY)
	@mkdir -p $(KIT_QA_DIR)
	@$(CHECK_BANNED) $(BANNED_NETLIST) > $(KIT_QA_DIR)/check_banned.log 2>&1; status=$$?; \
	  cat $(KIT_QA_DIR)/check_banned.log; exit $$status

# The signed-off netlist holds SLVT flip-flops, so it must fail.
check-banned-bad: $(KIT_SUMMARY)
	@mkdir -p $(KIT_QA_DIR)
	@if $(CHECK_BANNED) $(FLOW_DIR)/6_final.v > $(KIT_QA_DIR)/banned_bad.log 2>&1; then \
	  cat $(KIT_QA_DIR)/banned_bad.log; echo "check-banned-bad: the signed-off netlist passed"; exit 1; fi
	@grep -Eq "^banned_instances +[1-9][0-9]* of .*FAIL" $(KIT_QA_DIR)/banned_bad.log || \
	  { cat $(KIT_QA_DIR)/banned_bad.log; echo "check-banned-bad: no banned instance counted"; exit 1; }
	@cat $(KIT_QA_DIR)/banned_bad.log
	@echo "check-banned-bad: the signed-off netlist failed as it should"

#------------------------------------------------------------------------------
# Macro placement
#------------------------------------------------------------------------------

MACRO_DEF       ?= build/eco/6_eco.def
MACRO_START_DEF ?= $(FLOW_DIR)/6_final.def
CHECK_MACROS    := python3 scripts/check_macros.py --start $(MACRO_START_DEF)

check-macros:
	@mkdir -p $(KIT_QA_DIR)
	@$(CHECK_MACROS) $(MACRO_DEF) > $(KIT_QA_DIR)/check_macros.log 2>&1; status=$$?; \
	  cat $(KIT_QA_DIR)/check_macros.log; exit $$status

check-macros-bad:
	@mkdir -p $(KIT_QA_DIR)
	@if $(CHECK_MACROS) tests/cases/bad_macros.def > $(KIT_QA_DIR)/macros_bad.log 2>&1; then \
	  cat $(KIT_QA_DIR)/macros_bad.log; echo "check-macros-bad: the bad placement passed"; exit 1; fi
	@for check in macro_origins macro_orients; do \
	  grep -Eq "^$$check .*FAIL" $(KIT_QA_DIR)/macros_bad.log || \
	    { cat $(KIT_QA_DIR)/macros_bad.log; echo "check-macros-bad: no '$$check' failure"; exit 1; }; \
	done
	@cat $(KIT_QA_DIR)/macros_bad.log
	@echo "check-macros-bad: the moved and the flipped macro were found as they should"

#------------------------------------------------------------------------------
# Cell mix of the signed-off netlist
#------------------------------------------------------------------------------

cell-mix: $(KIT_SUMMARY)
	@mkdir -p $(KIT_QA_DIR)
	@python3 scripts/cell_mix.py --platform $(PLATFORM_DIR) --banned $(KIT_BANNED) $(FLOW_DIR)/6_final.v \
	  > $(KIT_QA_DIR)/cell_mix.txt; status=$$?; cat $(KIT_QA_DIR)/cell_mix.txt; exit $$status
