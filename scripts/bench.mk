#------------------------------------------------------------------------------
# bench.mk
# The release 1.4 runs of the top-level testbench on a gate netlist, four-state
#------------------------------------------------------------------------------

.PHONY: gatesim-metal gatesim-metal-bad

# The netlist under test: the ECO's routed netlist by default. Until it is
# built, the changed RTL's synthesis stands in (GATESIM_NETLIST=
# build/metal_eco/1_synth.v, from 'make metal-synth'). The targets do not
# build the netlist, and a missing one fails the check.
GATESIM_NETLIST     ?= $(METAL_DIR)/6_metal.v
GATESIM_DIR         ?= build/checks-metal/gatesim
GATESIM_BAD_NETLIST := $(ECO_NETLIST)
GATESIM_BAD_DIR     := build/checks-metal/gatesim_bad

# The bench as design_metal_eco.json's bench gives it, with the define that
# gives the model POOL_MODE, and the runs of release 1.4 alone. Each run
# gets the core period last, as sign-off's runs do.
GATESIM_TB          := $(addprefix $(METAL_TB_DIR)/,rob_tb_pkg.sv rob_parser_model.sv rob_dma_model.sv rob_event_model.sv \
                       rob_passthru_model.sv alnair_rob_tb.sv)
GATESIM_DEFINES     := +define+ROB_POOL_MODE
GATESIM_RUNS        := hardshare poolmode
GATESIM_PERIOD      := +period_ns=0.909

# The cells are those of the four-state reset check: the kit's R cell models
# (L and SL mapped onto them in a copy of the netlist), its flop models, the
# project's models of the other sequential cells, and the macro models. Every
# register and memory starts from X. The bench holds scan_en, scan_mode and
# scan_in at 0 and never reads scan_out, so the stitched chains of a routed
# netlist need nothing of their own (xprop-final leaves out scan_out, which
# follows an unreset register).
gatesim-metal:
	@test -f $(GATESIM_NETLIST) || { echo "gatesim-metal: $(GATESIM_NETLIST) is missing, and it is not built here"; exit 1; }
	@rm -rf $(GATESIM_DIR)
	@mkdir -p $(GATESIM_DIR)
	$(call map_to_rvt,$(GATESIM_NETLIST),$(GATESIM_DIR)/netlist.v)
	@printf '%s\n' $(GATESIM_DEFINES) $(GATESIM_DIR)/netlist.v $(XPROP_CELLS) $(GATESIM_TB) > $(GATESIM_DIR)/files.f
	@echo "gatesim-metal: $(GATESIM_NETLIST), runs $(GATESIM_RUNS)"
	@failed=0; \
	for run in $(GATESIM_RUNS); do \
	  printf '%s\n' "-f $(GATESIM_DIR)/files.f" +test=$$run $(GATESIM_PERIOD) > $(GATESIM_DIR)/test=$$run.f; \
	  $(call four_state_run,$(GATESIM_DIR)/test=$$run.f,alnair_rob_tb,$(GATESIM_DIR)/test=$$run.log); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(GATESIM_DIR)/test=$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "gatesim-metal: test=$$run PASS"; \
	  else \
	    failed=1; \
	    grep -E "^(BENCH FAIL|ERROR)|FATAL|error" $(GATESIM_DIR)/test=$$run.log | head -5; \
	    echo "gatesim-metal: test=$$run FAIL (exit $$status), see $(GATESIM_DIR)/test=$$run.log"; \
	  fi; \
	done; \
	exit $$failed

# The frozen design's routed netlist has no POOL_MODE, so each run must
# fail, and with CFG_BAD where the model expects limit 3 to answer.
gatesim-metal-bad:
	@mkdir -p $(dir $(GATESIM_BAD_DIR))
	@if $(MAKE) --no-print-directory gatesim-metal GATESIM_NETLIST=$(GATESIM_BAD_NETLIST) GATESIM_DIR=$(GATESIM_BAD_DIR) \
	    > $(GATESIM_BAD_DIR).log 2>&1; then \
	  cat $(GATESIM_BAD_DIR).log; echo "gatesim-metal-bad: the frozen netlist passed the release 1.4 runs"; exit 1; fi
	@for run in $(GATESIM_RUNS); do \
	  grep -Eq "index 3 QP 0: expected 0x[0-9a-f]+, seen CFG_BAD" $(GATESIM_BAD_DIR)/test=$$run.log || \
	    { cat $(GATESIM_BAD_DIR).log; echo "gatesim-metal-bad: test=$$run did not find limit 3 a bad command"; exit 1; }; \
	  grep -m 1 "^BENCH FAIL" $(GATESIM_BAD_DIR)/test=$$run.log; \
	done
	@echo "gatesim-metal-bad: the frozen netlist failed as it should, without POOL_MODE"
