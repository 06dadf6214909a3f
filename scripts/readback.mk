#------------------------------------------------------------------------------
# readback.mk
# Hand-off views read back at a small top level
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

# $(call readback_session,step,corner)
define readback_session
	READBACK_STEP=$(1) READBACK_CORNER=$(2) READBACK_OUT=$(READBACK_DIR)/$(1)_$(2).txt \
	READBACK_VIEWS=$(READBACK_VIEWS) READBACK_KIT=$(READBACK_KIT) READBACK_TOP_V=$(READBACK_DIR)/alnair_rob_top.v \
	READBACK_TOP_SDC=$(READBACK_DIR)/alnair_rob_top.sdc READBACK_ODB=$(READBACK_ODB) READBACK_SPEF=$(READBACK_SPEF) \
	$(call pnr_run,flow/readback.tcl,$(READBACK_DIR)/$(1)_$(2).log) || \
	  { grep -E "ERROR|Error" $(READBACK_DIR)/$(1)_$(2).log | tail -20; exit 1; }
endef

#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

# The sessions are short, so four threads serve.
readback: PNR_THREADS = 4

# Nothing here rebuilds the views or the layout; a missing file fails.
readback: $(FAST_MACROS)
	@mkdir -p $(READBACK_DIR)
	@rm -f $(READBACK_DIR)/top_*.txt $(READBACK_DIR)/flat_*.txt
	$(CHECK_READBACK) top --views $(READBACK_VIEWS) --functional-sdc $(SDC_FUNC) --out $(READBACK_DIR)
	$(call readback_session,top,slow)
	$(call readback_session,top,fast)
	$(call readback_session,flat,slow)
	$(call readback_session,flat,fast)
	@$(CHECK_READBACK) compare --dir $(READBACK_DIR) --views $(READBACK_VIEWS) --def $(READBACK_DEF) \
	  --flat-source "$(READBACK_ODB) and $(READBACK_SPEF) with $(SDC_FUNC)" > $(READBACK_DIR)/readback.log; \
	  status=$$?; cat $(READBACK_DIR)/readback.log; exit $$status

#------------------------------------------------------------------------------
# Bad case
#------------------------------------------------------------------------------

# A copy of the views with one pin of the abstract moved and one arc of the
# slow model made slower must fail, on exactly those two.
READBACK_BAD_DIR := build/readback/bad

readback-bad:
	@rm -rf $(READBACK_BAD_DIR)
	python3 tests/cases/bad_views.py --views $(READBACK_VIEWS) --out $(READBACK_BAD_DIR)/views \
	  --pin cp_ready --arc cp_valid
	@if $(MAKE) --no-print-directory readback READBACK_VIEWS=$(READBACK_BAD_DIR)/views \
	  READBACK_DIR=$(READBACK_BAD_DIR) > $(READBACK_BAD_DIR)/make.log 2>&1; then \
	  cat $(READBACK_BAD_DIR)/make.log; echo "readback-bad: the bad views passed"; exit 1; fi
	@for miss in "pins: cp_ready shapes differ" "timing slow: cp_valid setup"; do \
	  grep -q "^FAIL $$miss" $(READBACK_BAD_DIR)/readback.log || \
	    { cat $(READBACK_BAD_DIR)/make.log; echo "readback-bad: no '$$miss' failure"; exit 1; }; \
	done
	@! grep "^FAIL" $(READBACK_BAD_DIR)/readback.log | grep -v -e "cp_ready" -e "cp_valid" || \
	  { echo "readback-bad: failures beyond the two faults"; exit 1; }
	@grep "^FAIL" $(READBACK_BAD_DIR)/readback.log
	@echo "readback-bad: the bad views failed as they should"
