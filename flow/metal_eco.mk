#------------------------------------------------------------------------------
# metal_eco.mk
# Release 1.4: the changed RTL, its synthesis, and the metal-only change on
# the updated-kit layout
#------------------------------------------------------------------------------

# The changed RTL is the frozen RTL in rtl/ with eco/hard_share.patch
# applied, and nothing else, and the changed design's testbench is tb/ with
# eco/hard_share_tb.patch. Both copies stand under build/metal_eco, and the
# release 1.3 layouts and bench keep building from rtl/ and tb/ alone.
METAL_DIR       := build/metal_eco
METAL_RTL_DIR   := $(METAL_DIR)/rtl
METAL_TB_DIR    := $(METAL_DIR)/tb
METAL_PATCH     := eco/hard_share.patch
METAL_TB_PATCH  := eco/hard_share_tb.patch
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_RTL_DIR)/%,$(RTL_FILES))
TB_FILES        := $(sort $(wildcard tb/*.sv))

.PHONY: metal-rtl metal-synth

metal-rtl:   $(METAL_DIR)/applied
metal-synth: $(METAL_DIR)/1_synth.v

$(METAL_DIR)/applied.inputs: FORCE
	$(call stamp,$(RTL_FILES) $(METAL_PATCH) $(TB_FILES) $(METAL_TB_PATCH),)

# $(call apply_copy,source files,patch,folder)
define apply_copy
	rm -rf $(3)
	mkdir -p $(3)/copy/$(firstword $(subst /, ,$(firstword $(1))))
	cp $(1) $(3)/copy/$(firstword $(subst /, ,$(firstword $(1))))/
	patch -p1 --no-backup-if-mismatch -d $(3)/copy < $(2)
	mv $(3)/copy/*/* $(3)/ && rm -r $(3)/copy
endef

$(METAL_DIR)/applied: $(METAL_DIR)/applied.inputs
	$(call apply_copy,$(RTL_FILES),$(METAL_PATCH),$(METAL_RTL_DIR))
	$(call apply_copy,$(TB_FILES),$(METAL_TB_PATCH),$(METAL_TB_DIR))
	cd $(METAL_DIR) && sha256sum rtl/*.sv tb/*.sv > applied.new
	mv $(METAL_DIR)/applied.new $@

$(METAL_RTL_FILES): $(METAL_DIR)/applied

# Synthesis of the changed RTL, with the script and settings of the frozen
# one. Sign-off's equivalence checks compare the changed layout with it.
$(METAL_DIR)/1_synth.inputs: FORCE $(METAL_DIR)/applied
	$(call stamp,$(METAL_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_THREADS) $(SYNTH))

$(METAL_DIR)/1_synth.v: $(METAL_DIR)/1_synth.inputs
	@echo "synth: $(words $(METAL_RTL_FILES)) changed RTL files"
	@rm -rf $(METAL_DIR)/1_synth.hints $(METAL_DIR)/1_synth.stages
	DESIGN_TOP=alnair_rob SYNTH_DIR=$(METAL_DIR) SYNTH_NETLIST=$@ SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RTL="$(METAL_RTL_FILES)" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_SDC=$(SDC_FUNC) \
	$(call synth_run,$(METAL_DIR)/1_synth.log) || { tail -20 $(METAL_DIR)/1_synth.log; exit 1; }
	@cat $(METAL_DIR)/synth_units.txt

#------------------------------------------------------------------------------
# Plan of the change
#------------------------------------------------------------------------------

# The change's gates go on the free spares nearest the cells they join, in
# the updated-kit layout of the kit-update ECO.
METAL_CHANGE := flow/hard_share.eco
METAL_ENV     = METAL_KIT=$(KIT_DIR) METAL_START=$(ECO_DIR)/6_eco.odb METAL_SPEF=$(ECO_DIR)/6_eco.spef \
                METAL_EDITS=$(METAL_DIR)/6_metal.edits.txt METAL_RESULTS=$(METAL_DIR)
SPARE_FIX     = $(shell sed -n 's/^set spare_fix_\(gates\|flops\) *\([0-9]*\).*/\2/p' flow/config.tcl)
SPARE_REACH   = $(shell sed -n 's/^set spare_reach *//p' flow/config.tcl)

.PHONY: metal-plan metal-eco metal-gds handoff-metal

metal-plan: $(METAL_DIR)/6_metal.edits.txt
metal-eco:  $(METAL_DIR)/6_metal.odb
metal-gds:  $(METAL_DIR)/6_metal.gds

$(METAL_DIR)/6_metal.plan.inputs: FORCE $(ECO_DIR)/6_eco.odb
	$(call stamp,$(METAL_CHANGE) scripts/eco_plan.py flow/config.tcl $(ECO_DIR)/6_eco.v $(ECO_DIR)/6_eco.def \
	  $(ECO_DIR)/6_eco.spares.txt,)

$(METAL_DIR)/6_metal.edits.txt: $(METAL_DIR)/6_metal.plan.inputs
	python3 scripts/eco_plan.py $(METAL_CHANGE) --netlist $(ECO_DIR)/6_eco.v --def $(ECO_DIR)/6_eco.def \
	  --spares $(ECO_DIR)/6_eco.spares.txt --max-gates $(word 1,$(SPARE_FIX)) --max-flops $(word 2,$(SPARE_FIX)) \
	  --reach $(SPARE_REACH) --plan $(METAL_DIR)/6_metal.plan.txt --edits $@ --nets $(METAL_DIR)/6_metal.nets.txt

# The change's points and moved pins found again on a kit-update ECO layout
# that was laid out anew: POINTS_FROM names a folder with the 6_eco.v and
# 6_eco.def that the change was written for. The result is taken into the
# change by hand, and the equivalence run of the changed layout proves it.
POINTS_FROM ?=
.PHONY: metal-points
metal-points: $(ECO_DIR)/6_eco.odb
	@test -n "$(POINTS_FROM)" || { echo "metal-points: POINTS_FROM must name the old layout's folder"; exit 1; }
	@mkdir -p $(METAL_DIR)
	python3 scripts/find_points.py $(METAL_CHANGE) --old-netlist $(POINTS_FROM)/6_eco.v --old-def $(POINTS_FROM)/6_eco.def \
	  --new-netlist $(ECO_DIR)/6_eco.v --new-def $(ECO_DIR)/6_eco.def --liberty $(wildcard $(KIT_DIR)/lib/*_TT_*.lib*) \
	  --out $(METAL_DIR)/hard_share.found.eco --report $(METAL_DIR)/hard_share.points.txt

# A change whose point names another driver, and one with more gates than
# the spare plan allows, must each stop the planner.
.PHONY: metal-plan-bad
metal-plan-bad: $(METAL_DIR)/6_metal.plan.inputs
	@mkdir -p $(METAL_DIR)/plan-bad
	sed 's/^point index1 \( *\S* *\)_06773_ /point index1 \1_06772_ /' $(METAL_CHANGE) > $(METAL_DIR)/plan-bad/driver.eco
	@! cmp -s $(METAL_CHANGE) $(METAL_DIR)/plan-bad/driver.eco || { echo "metal-plan-bad: no driver was changed"; exit 1; }
	@for case in driver gates; do \
	  limit=$(word 1,$(SPARE_FIX)); change=$(METAL_DIR)/plan-bad/driver.eco; \
	  if [ $$case = gates ]; then limit=8; change=$(METAL_CHANGE); fi; \
	  if python3 scripts/eco_plan.py $$change --netlist $(ECO_DIR)/6_eco.v --def $(ECO_DIR)/6_eco.def \
	    --spares $(ECO_DIR)/6_eco.spares.txt --max-gates $$limit --max-flops $(word 2,$(SPARE_FIX)) --reach $(SPARE_REACH) \
	    --plan $(METAL_DIR)/plan-bad/$$case.plan.txt --edits $(METAL_DIR)/plan-bad/$$case.edits.txt \
	    --nets $(METAL_DIR)/plan-bad/$$case.nets.txt > $(METAL_DIR)/plan-bad/$$case.log 2>&1; then \
	    cat $(METAL_DIR)/plan-bad/$$case.log; echo "metal-plan-bad: the $$case case was planned"; exit 1; fi; \
	done
	@grep -q "point index1: net _04607_ is driven by _06773_" $(METAL_DIR)/plan-bad/driver.log || \
	  { cat $(METAL_DIR)/plan-bad/driver.log; echo "metal-plan-bad: no driver failure"; exit 1; }
	@grep -Eq "[0-9]+ gates and 1 flip-flops, over the plan's 8 and 4" $(METAL_DIR)/plan-bad/gates.log || \
	  { cat $(METAL_DIR)/plan-bad/gates.log; echo "metal-plan-bad: no gate count failure"; exit 1; }
	@cat $(METAL_DIR)/plan-bad/driver.log $(METAL_DIR)/plan-bad/gates.log
	@echo "metal-plan-bad: the bad changes stopped the planner as they should"

#------------------------------------------------------------------------------
# Metal-only change
#------------------------------------------------------------------------------

# Joins on the database, a route of the touched nets alone with every other
# net held as it is, and the routed nets spliced into the joined DEF
METAL_SCRIPTS := flow/config.tcl flow/metal_eco.tcl flow/metal_route.tcl flow/metal_import.tcl flow/metal_final.tcl \
                 flow/report.tcl scripts/hold_nets.py $(PNR_HOOKS) $(PNR_EXTRACT)

$(METAL_DIR)/6_metal.inputs: FORCE $(METAL_DIR)/6_metal.edits.txt $(ECO_DIR)/6_eco.odb
	$(call stamp,$(METAL_DIR)/6_metal.edits.txt $(ECO_DIR)/6_eco.odb $(ECO_DIR)/6_eco.spef $(SDC_FUNC) $(SDC_SHIFT) \
	  $(METAL_SCRIPTS) tools/tools.mk $(KIT_FILES),$(PNR) $(PNR_THREADS))

$(METAL_DIR)/6_metal.odb: $(METAL_DIR)/6_metal.inputs
	$(METAL_ENV) $(call pnr_run,flow/metal_eco.tcl,$(METAL_DIR)/6_metal.edit.log) || \
	  { grep -E "ERROR|Error" $(METAL_DIR)/6_metal.edit.log | tail -20; exit 1; }
	@grep -E "^metal_eco:" $(METAL_DIR)/6_metal.edit.log
	python3 scripts/hold_nets.py hold $(METAL_DIR)/6_metal.patched.def --nets $(METAL_DIR)/6_metal.touched.txt \
	  --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --out $(METAL_DIR)/6_metal.scratch.def
	$(METAL_ENV) $(call pnr_run,flow/metal_route.tcl,$(METAL_DIR)/6_metal.route.log) || \
	  { grep -E "ERROR|Error" $(METAL_DIR)/6_metal.route.log | tail -20; exit 1; }
	python3 scripts/hold_nets.py splice $(METAL_DIR)/6_metal.patched.def $(METAL_DIR)/6_metal.routed.def \
	  --nets $(METAL_DIR)/6_metal.touched.txt --out $(METAL_DIR)/6_metal.spliced.def
	$(METAL_ENV) $(call pnr_run,flow/metal_import.tcl,$(METAL_DIR)/6_metal.import.log) || \
	  { grep -E "ERROR|Error" $(METAL_DIR)/6_metal.import.log | tail -20; exit 1; }
	$(METAL_ENV) $(call pnr_run,flow/metal_final.tcl,$(METAL_DIR)/6_metal.final.log) || \
	  { grep -E "ERROR|Error" $(METAL_DIR)/6_metal.final.log | tail -20; exit 1; }
	python3 scripts/eco_record.py --before-def $(ECO_DIR)/6_eco.def --after-def $(METAL_DIR)/6_metal.def \
	  --used $(METAL_DIR)/6_metal.used.txt --wires-before $(METAL_DIR)/6_metal.wires_before.txt \
	  --wires $(METAL_DIR)/6_metal.wires.txt --plan $(METAL_DIR)/6_metal.plan.txt \
	  --plan-timing $(METAL_DIR)/6_metal.plan_timing.txt --timing $(METAL_DIR)/6_metal.timing.txt \
	  --before-summary $(ECO_DIR)/6_eco.summary.txt --after-summary $(METAL_DIR)/6_metal.summary.txt \
	  --reach $(SPARE_REACH) --out $(METAL_DIR)/6_metal.record.txt

$(METAL_DIR)/6_metal.def $(METAL_DIR)/6_metal.v $(METAL_DIR)/6_metal.spef $(METAL_DIR)/6_metal.spares.txt \
$(METAL_DIR)/6_metal.used.txt: $(METAL_DIR)/6_metal.odb

# The record's bad case: the changed DEF with one cell moved by one site
# must fail the record.
.PHONY: metal-record-bad
metal-record-bad: $(METAL_DIR)/6_metal.odb
	@mkdir -p $(METAL_DIR)/record-bad
	awk '/^COMPONENTS/ { inside = 1 } \
	  inside && !done && match($$0, /PLACED \( [0-9]+ /) { \
	    x = substr($$0, RSTART + 9, RLENGTH - 10); \
	    $$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
	  $(METAL_DIR)/6_metal.def > $(METAL_DIR)/record-bad/moved.def
	@! cmp -s $(METAL_DIR)/6_metal.def $(METAL_DIR)/record-bad/moved.def || { echo "metal-record-bad: no cell was moved"; exit 1; }
	@if python3 scripts/eco_record.py --before-def $(ECO_DIR)/6_eco.def --after-def $(METAL_DIR)/record-bad/moved.def \
	  --used $(METAL_DIR)/6_metal.used.txt --wires-before $(METAL_DIR)/6_metal.wires_before.txt \
	  --wires $(METAL_DIR)/6_metal.wires.txt --plan $(METAL_DIR)/6_metal.plan.txt \
	  --plan-timing $(METAL_DIR)/6_metal.plan_timing.txt --timing $(METAL_DIR)/6_metal.timing.txt \
	  --before-summary $(ECO_DIR)/6_eco.summary.txt --after-summary $(METAL_DIR)/6_metal.summary.txt \
	  --reach $(SPARE_REACH) --out $(METAL_DIR)/record-bad/record.txt; then \
	  echo "metal-record-bad: the moved cell passed the record"; exit 1; fi
	@grep -E "^MISS  1 cells moved" $(METAL_DIR)/record-bad/record.txt || \
	  { cat $(METAL_DIR)/record-bad/record.txt; echo "metal-record-bad: no moved cell in the record"; exit 1; }
	@echo "metal-record-bad: the moved cell failed the record as it should"

# The GDS is streamed with the derived LEFs, from the change's own folder.
$(METAL_DIR)/klayout.lyt: $(KLAYOUT_TECH) $(METAL_DIR)/6_metal.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(ECO_GDS_LEFS)) --reference-dir $(METAL_DIR)

$(METAL_DIR)/6_metal.gds: $(METAL_DIR)/6_metal.odb $(METAL_DIR)/klayout.lyt scripts/resave_gds.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=alnair_rob -rd in_def=$(METAL_DIR)/6_metal.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(METAL_DIR)/6_metal.stream.gds \
	  -rd tech_file=$(METAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_DIR)/6_metal.gds.log 2>&1 || { tail -20 $(METAL_DIR)/6_metal.gds.log; exit 1; }
	@grep -E "WARNING|ERROR" $(METAL_DIR)/6_metal.gds.log | sort | uniq -c
	python3 scripts/resave_gds.py $(METAL_DIR)/6_metal.stream.gds $@
	@rm $(METAL_DIR)/6_metal.stream.gds

#------------------------------------------------------------------------------
# Equivalence of the changed layout
#------------------------------------------------------------------------------

# The changed layout's netlist against the changed RTL must be proved equal,
# and against the frozen RTL it must fail, at the new register and the
# outputs that the change reaches.
.PHONY: equivalence-metal equivalence-metal-bad

# A spare flip-flop that stands for an RTL register takes that register's
# name from synthesis in the netlist that the run reads, so that the two
# pair by name.
$(METAL_DIR)/6_metal.named.v: $(METAL_DIR)/6_metal.v $(METAL_DIR)/1_synth.v $(METAL_DIR)/6_metal.edits.txt
	python3 scripts/name_registers.py $< --synth $(METAL_DIR)/1_synth.v --edits $(METAL_DIR)/6_metal.edits.txt --out $@

equivalence-metal: $(METAL_DIR)/6_metal.named.v $(METAL_DIR)/1_synth.v
	TOP=alnair_rob CLOCKS="clk_core clk_tx" RESETS="rst_core_n rst_tx_n" HELD_LOW=scan_en SCAN_OUT=scan_out \
	RTL_FILES="$(METAL_RTL_FILES)" LIBS="$$(realpath $(ECO_SLOW_LIBS)) $(MACRO_LIBS)" \
	$(call equivalence_run,$(METAL_DIR)/equivalence,$(METAL_DIR)/6_metal.named.v,$(METAL_DIR)/1_synth.hints)

# The bad case: the changed layout's netlist against the frozen RTL must
# fail, at the new points alone. From the reset the comparison with the
# frozen RTL gives no answer (a command reaches the classifier only after
# its packet passes the ICRC, Alnair-ROB Specification, section 8.1), so the
# reference is the kit-update ECO's netlist, which equivalence-eco proves
# equal to the frozen RTL, and the registers are compared one to one by
# name, the spare flip-flop with its unused self. The run must find a
# difference, list every point that differs, and each must be the change's:
# the spare flip-flop that holds POOL_MODE, the command-kind register (index
# 3 is CFG_BAD in the frozen RTL, section 8.2), the drop rule's register and
# the two that a drop steers (class_stage, bitmap_op[0]), and the event
# body's bit 0 (the read of index 3). EQUIV_BAD_NETLIST names the netlist
# under test; the ECO's own netlist there must fail this check.
EQUIV_BAD_NETLIST ?= $(METAL_DIR)/6_metal.v
EQUIV_BAD_DIR     ?= $(METAL_DIR)/equivalence-bad
EQUIV_BAD_POINTS  := u_classifier\.(access_kind\[[0-3]\]|class_pool_drop|class_stage|bitmap_op\[0\]|event_body\[0\])

equivalence-metal-bad: $(METAL_DIR)/6_metal.v $(METAL_DIR)/6_metal.used.txt $(ECO_NETLIST)
	@flop=$$(awk '$$3 == "hard_share" { print $$1 }' $(METAL_DIR)/6_metal.used.txt); \
	test -n "$$flop" || { echo "equivalence-metal-bad: no POOL_MODE flip-flop in the record"; exit 1; }; \
	if EQUIV_PAIRED=1 REF_NETLIST=$(ECO_NETLIST) TOP=alnair_rob CLOCKS="clk_core clk_tx" RESETS="rst_core_n rst_tx_n" \
	  HELD_LOW=scan_en SCAN_OUT=scan_out LIBS="$$(realpath $(ECO_SLOW_LIBS)) $(MACRO_LIBS)" \
	  $(call equivalence_run,$(EQUIV_BAD_DIR),$(EQUIV_BAD_NETLIST),none) > $(EQUIV_BAD_DIR).log 2>&1; then \
	  cat $(EQUIV_BAD_DIR).log; echo "equivalence-metal-bad: the changed layout equals the frozen one"; exit 1; fi; \
	cat $(EQUIV_BAD_DIR).log; \
	test "$$(cat $(EQUIV_BAD_DIR)/verdict.txt 2>/dev/null)" = differ || \
	  { echo "equivalence-metal-bad: no difference was shown, the verdict is '$$(cat $(EQUIV_BAD_DIR)/verdict.txt 2>/dev/null)'"; exit 1; }; \
	echo "points that differ:"; cat $(EQUIV_BAD_DIR)/points.txt; \
	! grep -q "^truncated" $(EQUIV_BAD_DIR)/points.txt || { echo "equivalence-metal-bad: the list of points is cut short"; exit 1; }; \
	! grep -Ev "^differs ($$flop|"'($(EQUIV_BAD_POINTS))\$$[A-Z0-9_]+'"):data$$" $(EQUIV_BAD_DIR)/points.txt || \
	  { echo "equivalence-metal-bad: a point outside the change differs"; exit 1; }; \
	for point in "$$flop:" "u_classifier\.access_kind\[" "u_classifier\.class_pool_drop" "u_classifier\.event_body\[0\]"; do \
	  grep -q "^differs $$point" $(EQUIV_BAD_DIR)/points.txt || { echo "equivalence-metal-bad: no difference at $$point"; exit 1; }; \
	done
	@echo "equivalence-metal-bad: the changed layout differs from the frozen one at the change's points alone, as it should"

#------------------------------------------------------------------------------
# Hand-off views of the changed layout
#------------------------------------------------------------------------------

HANDOFF_METAL_DIR := build/handoff-metal

$(eval $(call handoff_rules,$(HANDOFF_METAL_DIR),$(METAL_DIR)/6_metal,$(KIT_DIR),$(METAL_DIR)/6_metal.odb))

handoff-metal: $(call handoff_views,$(HANDOFF_METAL_DIR)) $(METAL_DIR)/6_metal.gds
	cp $(METAL_DIR)/6_metal.gds $(HANDOFF_METAL_DIR)/alnair_rob.gds
	cp $(METAL_DIR)/6_metal.spef $(HANDOFF_METAL_DIR)/alnair_rob.spef
	cp $(METAL_DIR)/6_metal.spares.txt $(HANDOFF_METAL_DIR)/alnair_rob_spares.txt
	@ls $(HANDOFF_METAL_DIR)/alnair_rob*

#------------------------------------------------------------------------------
# Own checks of the changed layout
#------------------------------------------------------------------------------

.PHONY: signoff-metal-suite13 signoff-metal-run check-floorplan-metal check-design-metal scan-shift-metal xprop-metal readback-metal

# The existing suite alone on the changed RTL: the bench of
# design_metal_eco.json without the two runs of release 1.4, so that its
# throughput, latency, coverage and mutant figures compare with the frozen
# design's. The derived design file and configuration stand under
# build/metal_eco/suite13, written here from the committed ones.
SUITE13_DIR := $(METAL_DIR)/suite13

signoff-metal-suite13: metal-rtl macro-libs
	@mkdir -p $(SUITE13_DIR)
	python3 -c 'import json, sys; d = json.load(open("design_metal_eco.json")); \
	  d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if p not in ("+test=hardshare", "+test=poolmode")]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(SUITE13_DIR)/design.json
	sed 's|^design  = "design_metal_eco.json"|design  = "$(SUITE13_DIR)/design.json"|' signoff/alnair_rob_metal_eco.toml \
	  > $(SUITE13_DIR)/alnair_rob_metal_eco.toml
	@grep -q '^design  = "$(SUITE13_DIR)/design.json"' $(SUITE13_DIR)/alnair_rob_metal_eco.toml || \
	  { echo "signoff-metal-suite13: the design line was not replaced"; exit 1; }
	signoff run $(SUITE13_DIR)/alnair_rob_metal_eco.toml --only design,bench,coverage,mutants --out build/signoff-metal-suite13

signoff-metal-run:
	signoff run signoff/alnair_rob_metal_eco.toml $(SIGNOFF_ARGS) --out build/signoff-metal

# Unused spares are held to the plan and used ones to the change's record.
check-floorplan-metal:
	@$(MAKE) --no-print-directory check-floorplan-final FLOORPLAN_DEF=$(METAL_DIR)/6_metal.def \
	  FLOORPLAN_VIEWS="--gds $(METAL_DIR)/6_metal.gds --abstract $(HANDOFF_METAL_DIR)/alnair_rob.lef \
	  --spare-list $(HANDOFF_METAL_DIR)/alnair_rob_spares.txt --eco-record $(METAL_DIR)/6_metal.used.txt \
	  --reference-def $(ECO_DIR)/6_eco.def"

check-design-metal:
	@$(MAKE) --no-print-directory check-design CHECK_DEF=$(METAL_DIR)/6_metal.def CHECKS_DIR=build/checks-metal

scan-shift-metal:
	@$(MAKE) --no-print-directory scan-shift CHECK_DEF=$(METAL_DIR)/6_metal.def CHECK_NETLIST=$(METAL_DIR)/6_metal.v \
	  CHECKS_DIR=build/checks-metal

xprop-metal:
	@mkdir -p build/checks-metal/xprop_netlist
	$(call map_to_rvt,$(METAL_DIR)/6_metal.v,build/checks-metal/xprop_netlist/netlist.v)
	$(call xprop_run,build/checks-metal/xprop_netlist,build/checks-metal/xprop_netlist/netlist.v $(XPROP_CELLS),+define+XPROP_STITCHED)

readback-metal:
	@$(MAKE) --no-print-directory readback READBACK_VIEWS=$(HANDOFF_METAL_DIR) READBACK_DEF=$(METAL_DIR)/6_metal.def \
	  READBACK_KIT=$(KIT_DIR) READBACK_DIR=build/readback-metal

#------------------------------------------------------------------------------
# Picture of the change
#------------------------------------------------------------------------------

$(METAL_DIR)/6_metal_change.png: $(METAL_DIR)/6_metal.odb flow/picture.tcl
	PICTURE_DEF=$(METAL_DIR)/6_metal.def PICTURE_PNG=$@ PICTURE_STYLE=change PICTURE_WIDTH=900 \
	PICTURE_USED=$(METAL_DIR)/6_metal.used.txt PICTURE_NETS=$(METAL_DIR)/6_metal.touched.txt \
	$(PICTURE_RUN) > $(METAL_DIR)/6_metal_change.picture.log 2>&1 || { tail -20 $(METAL_DIR)/6_metal_change.picture.log; exit 1; }
	@$(call picture_small,$@,400000)

doc/images/alnair_rob_metal_change.png: $(METAL_DIR)/6_metal_change.png
	cp $< $@
