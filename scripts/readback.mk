#------------------------------------------------------------------------------
# readback.mk
# Hand-off views read back, at a small top level and flat
#------------------------------------------------------------------------------

.PHONY: readback readback-bad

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
	READBACK_TOP_SDC=$(READBACK_DIR)/alnair_rob_top.sdc READBACK_ODB=$(READBACK_ODB) READBACK_SPEF=$(READBACK_SPEF) \
	READBACK_SHIFT_DRIVERS=$(READBACK_DIR)/alnair_rob_shift_drivers.sdc

# $(call readback_session,step,corner)
define readback_session
	$(call readback_env,$(1),$(2)) \
	$(call pnr_run,flow/readback.tcl,$(READBACK_DIR)/$(1)_$(2).log) || \
	  { grep -E "ERROR|Error" $(READBACK_DIR)/$(1)_$(2).log | tail -20; exit 1; }
endef

# A shift session stops at the first constraint that matches nothing. The
# comparison reports the stop from the log, so the make run goes on.
# $(call readback_shift_session,step,corner)
define readback_shift_session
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
	@rm -f $(READBACK_DIR)/top_*.txt $(READBACK_DIR)/flat_*.txt $(READBACK_DIR)/shift_*
	$(CHECK_READBACK) top --views $(READBACK_VIEWS) --functional-sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) \
	  --out $(READBACK_DIR)
	$(call readback_session,top,slow)
	$(call readback_session,top,fast)
	$(call readback_session,flat,slow)
	$(call readback_session,flat,fast)
	$(call readback_shift_session,shift_views,slow)
	$(call readback_shift_session,shift_views,fast)
	$(call readback_shift_session,shift_layout,slow)
	$(call readback_shift_session,shift_layout,fast)
	@$(CHECK_READBACK) compare --dir $(READBACK_DIR) --views $(READBACK_VIEWS) --def $(READBACK_DEF) \
	  --flat-source "$(READBACK_ODB) and $(READBACK_SPEF) with $(SDC_FUNC)" \
	  --shift-source "$(READBACK_ODB) and $(READBACK_SPEF) with $(SDC_SHIFT)" > $(READBACK_DIR)/readback.log; \
	  status=$$?; cat $(READBACK_DIR)/readback.log; exit $$status

#------------------------------------------------------------------------------
# Bad case
#------------------------------------------------------------------------------

# A copy of the views with one pin of the abstract moved, one arc of the
# slow model made slower and the case analysis on scan_mode dropped from the
# shift SDC must fail, on exactly those three.
READBACK_BAD_DIR ?= build/readback/bad

readback-bad:
	@rm -rf $(READBACK_BAD_DIR)
	python3 tests/cases/bad_views.py --views $(READBACK_VIEWS) --out $(READBACK_BAD_DIR)/views \
	  --pin cp_ready --arc cp_valid --constant scan_mode
	@if $(MAKE) --no-print-directory readback READBACK_VIEWS=$(READBACK_BAD_DIR)/views \
	  READBACK_DIR=$(READBACK_BAD_DIR) > $(READBACK_BAD_DIR)/make.log 2>&1; then \
	  cat $(READBACK_BAD_DIR)/make.log; echo "readback-bad: the bad views passed"; exit 1; fi
	@for miss in "pins: cp_ready shapes differ" "timing slow: cp_valid setup" \
	  "shift slow: case analysis on scan_mode" "shift fast: case analysis on scan_mode"; do \
	  grep -q "^FAIL $$miss" $(READBACK_BAD_DIR)/readback.log || \
	    { cat $(READBACK_BAD_DIR)/make.log; echo "readback-bad: no '$$miss' failure"; exit 1; }; \
	done
	@! grep "^FAIL" $(READBACK_BAD_DIR)/readback.log | grep -v -e "cp_ready" -e "cp_valid" -e "scan_mode" || \
	  { echo "readback-bad: failures beyond the three faults"; exit 1; }
	@grep "^FAIL" $(READBACK_BAD_DIR)/readback.log
	@echo "readback-bad: the bad views failed as they should"
