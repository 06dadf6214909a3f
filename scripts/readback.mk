#------------------------------------------------------------------------------
# readback.mk
# Hand-off views read back, and the layouts' hashes
#------------------------------------------------------------------------------

.PHONY: readback readback-bad check-layout-hashes check-layout-hashes-bad layout-hashes

# The views and the layout that they were written from. The flat sessions
# read the database and parasitics that stand beside the DEF. Views after
# the kit-update ECO also name the derived kit (READBACK_KIT=build/kit).
READBACK_VIEWS ?= build/handoff
READBACK_DEF   ?= build/flow/6_final.def
READBACK_ODB   ?= $(READBACK_DEF:.def=.odb)
READBACK_SPEF  ?= $(READBACK_DEF:.def=.spef)
READBACK_KIT   ?=
READBACK_DIR   ?= build/readback

CHECK_READBACK := python3 scripts/check_readback.py

# $(call readback_env,step,corner)
readback_env = READBACK_STEP=$(1) READBACK_CORNER=$(2) READBACK_OUT=$(READBACK_DIR)/$(1)_$(2).txt \
	READBACK_VIEWS=$(READBACK_VIEWS) READBACK_KIT=$(READBACK_KIT) READBACK_TOP_V=$(READBACK_DIR)/alnair_rob_top.v \
	READBACK_TOP_SDC=$(READBACK_DIR)/alnair_rob_top_$(2).sdc READBACK_ODB=$(READBACK_ODB) READBACK_SPEF=$(READBACK_SPEF) \
	READBACK_DRIVERS=$(READBACK_DIR)/alnair_rob_$(firstword $(subst _, ,$(1)))_drivers.sdc

# $(call readback_session,step,corner)
define readback_session
	$(call readback_env,$(1),$(2)) \
	$(call pnr_run,flow/readback.tcl,$(READBACK_DIR)/$(1)_$(2).log) || \
	  { grep -E "ERROR|Error" $(READBACK_DIR)/$(1)_$(2).log | tail -20; exit 1; }
endef

# A session of a mode's SDC stops at the first constraint that matches
# nothing, or at a netlist cell without a timing view. The comparison reports
# the stop from the log, so the make run goes on.
# $(call readback_mode_session,step,corner)
define readback_mode_session
	$(call readback_env,$(1),$(2)) \
	$(call pnr_run,flow/readback.tcl,$(READBACK_DIR)/$(1)_$(2).log) || \
	  echo "readback: $(1)_$(2) stopped, see $(READBACK_DIR)/$(1)_$(2).log"
endef

#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

# The sessions are short, so four threads serve.
readback: PNR_THREADS = 4

# Nothing here rebuilds the views or the layout; a missing file fails.
readback: $(FAST_MACROS)
	@mkdir -p $(READBACK_DIR)
	@rm -f $(READBACK_DIR)/top_*.txt $(READBACK_DIR)/flat_*.txt $(READBACK_DIR)/func_* $(READBACK_DIR)/shift_*
	$(CHECK_READBACK) top --views $(READBACK_VIEWS) --functional-sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) \
	  --out $(READBACK_DIR)
	$(call readback_session,top,slow)
	$(call readback_session,top,fast)
	$(call readback_session,flat,slow)
	$(call readback_session,flat,fast)
	$(call readback_mode_session,func_views,slow)
	$(call readback_mode_session,func_views,fast)
	$(call readback_mode_session,func_layout,slow)
	$(call readback_mode_session,func_layout,fast)
	$(call readback_mode_session,shift_views,slow)
	$(call readback_mode_session,shift_views,fast)
	$(call readback_mode_session,shift_layout,slow)
	$(call readback_mode_session,shift_layout,fast)
	@$(CHECK_READBACK) compare --dir $(READBACK_DIR) --views $(READBACK_VIEWS) --def $(READBACK_DEF) \
	  --flat-source "$(READBACK_ODB) and $(READBACK_SPEF) with $(SDC_FUNC)" \
	  --shift-source "$(READBACK_ODB) and $(READBACK_SPEF) with $(SDC_SHIFT)" > $(READBACK_DIR)/readback.log; \
	  status=$$?; cat $(READBACK_DIR)/readback.log; exit $$status

#------------------------------------------------------------------------------
# Bad case
#------------------------------------------------------------------------------

# A copy of the views with one pin of the abstract moved, one arc of the
# slow model made slower, the case analysis on scan_mode dropped from the
# shift SDC and the maximum delay on rx_tvalid made later in the func SDC
# must fail on exactly those four. The top takes its constraints from the
# func SDC, so rx_tvalid fails there too. A second copy, whose netlist holds
# a tap cell, must fail on that cell alone, in every session that links the
# netlist.
READBACK_BAD_DIR ?= build/readback/bad

# $(call readback_bad_run,folder,expected failures,names that may fail)
define readback_bad_run
	@if $(MAKE) --no-print-directory readback READBACK_VIEWS=$(1)/views READBACK_DIR=$(1) > $(1)/make.log 2>&1; then \
	  cat $(1)/make.log; echo "readback-bad: the bad views in $(1) passed"; exit 1; fi
	@for miss in $(2); do \
	  grep -q "^FAIL $$miss" $(1)/readback.log || \
	    { cat $(1)/make.log; echo "readback-bad: no '$$miss' failure in $(1)"; exit 1; }; \
	done
	@! grep "^FAIL" $(1)/readback.log | grep -v $(foreach name,$(3),-e "$(name)") || \
	  { echo "readback-bad: failures beyond the planted faults in $(1)"; exit 1; }
	@grep "^FAIL" $(1)/readback.log
endef

readback-bad:
	@rm -rf $(READBACK_BAD_DIR)
	python3 tests/cases/bad_views.py --views $(READBACK_VIEWS) --out $(READBACK_BAD_DIR)/views \
	  --pin cp_ready --arc cp_valid --constant scan_mode --delay rx_tvalid
	python3 tests/cases/bad_views.py --views $(READBACK_VIEWS) --out $(READBACK_BAD_DIR)/netlist/views \
	  --cell TAPCELL_ASAP7_75t_R
	$(call readback_bad_run,$(READBACK_BAD_DIR),"pins: cp_ready shapes differ" "timing slow: cp_valid setup" \
	  "shift slow: case analysis on scan_mode" "shift fast: case analysis on scan_mode" \
	  "func slow: rx_tvalid setup" "func fast: rx_tvalid setup" \
	  "timing slow: rx_tvalid setup" "timing fast: rx_tvalid setup",cp_ready cp_valid scan_mode rx_tvalid)
	$(call readback_bad_run,$(READBACK_BAD_DIR)/netlist,\
	  $(foreach mode,func shift,$(foreach corner,slow fast,"$(mode) $(corner): the hand-off netlist holds TAPCELL_ASAP7_75t_R")),\
	  TAPCELL_ASAP7_75t_R)
	@echo "readback-bad: the bad views failed as they should"

#------------------------------------------------------------------------------
# Layout hashes
#------------------------------------------------------------------------------

# The release holds the DEF and GDS of the six layouts to the hashes that the
# list records for its run. Whoever records a release writes the list from
# the build with make layout-hashes LAYOUT_RUN=024
# LAYOUT_GENERATOR="make signoff SIGNOFF_ARGS=--release at commit <hash>".
LAYOUT_HASHES     ?= runs/layout_hashes.txt
LAYOUT_HASHES_DIR ?= build/checks/layout-hashes
LAYOUT_FILES      := build/flow/6_final.def build/flow/6_final.gds $(ECO_DIR)/6_eco.def $(ECO_DIR)/6_eco.gds \
                     $(METAL_DIR)/6_metal.def $(METAL_DIR)/6_metal.gds build/g1200/eco/6_eco.def build/g1200/eco/6_eco.gds \
                     build/lp/eco/6_eco.def build/lp/eco/6_eco.gds build/w128/eco/6_eco.def build/w128/eco/6_eco.gds
LAYOUT_HASH       := python3 scripts/layout_hashes.py

check-layout-hashes:
	@mkdir -p $(LAYOUT_HASHES_DIR)
	@$(LAYOUT_HASH) check --list $(LAYOUT_HASHES) $(LAYOUT_FILES) > $(LAYOUT_HASHES_DIR)/check.log 2>&1; \
	  status=$$?; cat $(LAYOUT_HASHES_DIR)/check.log; exit $$status

layout-hashes:
	@test -n "$(LAYOUT_RUN)" -a -n "$(LAYOUT_GENERATOR)" || \
	  { echo "layout-hashes: LAYOUT_RUN and LAYOUT_GENERATOR must name the run and what built it"; exit 1; }
	$(LAYOUT_HASH) write --list $(LAYOUT_HASHES) --run "$(LAYOUT_RUN)" --generator "$(LAYOUT_GENERATOR)" $(LAYOUT_FILES)

# Small stand-ins for the layout files, so that the bad case runs
# without a layout. The list written from them must pass, and a copy with the
# first hash changed, the last entry left out and a line cut off must fail on
# exactly those three.
LAYOUT_HASHES_BAD_DIR ?= build/checks/layout-hashes-bad
LAYOUT_STAND_INS      := $(addprefix $(LAYOUT_HASHES_BAD_DIR)/,$(LAYOUT_FILES))

check-layout-hashes-bad:
	@rm -rf $(LAYOUT_HASHES_BAD_DIR)
	@mkdir -p $(sort $(dir $(LAYOUT_STAND_INS)))
	@for file in $(LAYOUT_STAND_INS); do echo "$$file" > $$file; done
	$(LAYOUT_HASH) write --list $(LAYOUT_HASHES_BAD_DIR)/good.txt --run "bad case" \
	  --generator "check-layout-hashes-bad" $(LAYOUT_STAND_INS)
	@$(LAYOUT_HASH) check --list $(LAYOUT_HASHES_BAD_DIR)/good.txt $(LAYOUT_STAND_INS) \
	  > $(LAYOUT_HASHES_BAD_DIR)/good.log 2>&1 || \
	  { cat $(LAYOUT_HASHES_BAD_DIR)/good.log; echo "check-layout-hashes-bad: the good list failed"; exit 1; }
	python3 tests/cases/bad_layout_hashes.py --list $(LAYOUT_HASHES_BAD_DIR)/good.txt \
	  --out $(LAYOUT_HASHES_BAD_DIR)/bad.txt --change $(firstword $(LAYOUT_STAND_INS)) --drop $(lastword $(LAYOUT_STAND_INS))
	@if $(LAYOUT_HASH) check --list $(LAYOUT_HASHES_BAD_DIR)/bad.txt $(LAYOUT_STAND_INS) \
	  > $(LAYOUT_HASHES_BAD_DIR)/bad.log 2>&1; then \
	  cat $(LAYOUT_HASHES_BAD_DIR)/bad.log; echo "check-layout-hashes-bad: the bad list passed"; exit 1; fi
	@for miss in "hash $(firstword $(LAYOUT_STAND_INS)):" "missing $(lastword $(LAYOUT_STAND_INS)): not in the list" \
	  "unparsed line $$(( $(words $(LAYOUT_FILES)) + 3 )):"; do \
	  grep -q "^FAIL $$miss" $(LAYOUT_HASHES_BAD_DIR)/bad.log || \
	    { cat $(LAYOUT_HASHES_BAD_DIR)/bad.log; echo "check-layout-hashes-bad: no '$$miss' failure"; exit 1; }; \
	done
	@test $$(grep -c "^FAIL" $(LAYOUT_HASHES_BAD_DIR)/bad.log) -eq 3 || \
	  { cat $(LAYOUT_HASHES_BAD_DIR)/bad.log; echo "check-layout-hashes-bad: failures beyond the planted faults"; exit 1; }
	@grep "^FAIL" $(LAYOUT_HASHES_BAD_DIR)/bad.log
	@echo "check-layout-hashes-bad: the bad list failed as it should"
