#------------------------------------------------------------------------------
# flow.mk
# Layout stages from synthesis to GDS
#------------------------------------------------------------------------------

include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR     ?= build/flow

# The layout that sign-off, the views and the own checks take: the final
# stage, or for a grade with an ECO stage, that stage's result
SIGNED_LAYOUT ?= $(FLOW_DIR)/6_final

export FLOW_HOME
export FLOW_RESULTS := $(FLOW_DIR)
export FLOW_HOOKS   := $(PNR_HOOKS)
export FLOW_EXTRACT := $(PNR_EXTRACT)

.PHONY: synth floorplan place cts route final gds handoff picture layout-picture layout-picture-bad \
        check-floorplan check-floorplan-bad equivalence signoff-early macro-libs FORCE

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/5_route.odb
final:     $(FLOW_DIR)/6_final.odb
gds:       $(FLOW_DIR)/6_final.gds
picture:   $(FLOW_DIR)/3_place.png
layout-picture: doc/images/alnair_rob_layout.png doc/images/alnair_rob_routed.png

#------------------------------------------------------------------------------
# Input stamps
#------------------------------------------------------------------------------

# A stamp holds the hash of a stage's input files and settings. It is written
# again only when that hash changes, so a stage is redone when the content of
# its inputs changes, not their dates.
# Each run writes its own temporary files, so that two makes that check the
# same stamp at once (CI's two groups) cannot remove each other's.
define stamp
	@mkdir -p $(@D)
	@temp=$@.$$$$; sha256sum $(1) > $$temp.files && { cat $$temp.files; echo '$(2)'; } | sha256sum > $$temp.new && \
	  mv $$temp.files $@.files && \
	  if cmp -s $$temp.new $@; then rm $$temp.new; else mv $$temp.new $@; echo "stamp: $(@F) changed"; fi
endef

FORCE:

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

RTL_FILES   ?= rtl/rob_pkg.sv $(filter-out rtl/rob_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC    ?= constraints/func.sdc
SDC_SHIFT   := constraints/shift.sdc

LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS   ?= $(foreach vt,RVT LVT SLVT,\
                 $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS  := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LEFS  ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(FLOW_DIR)/1_synth.inputs: FORCE $(GRADE_PREREQ)
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_THREADS) $(SYNTH))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@rm -rf $(FLOW_DIR)/1_synth.hints $(FLOW_DIR)/1_synth.stages
	DESIGN_TOP=alnair_rob SYNTH_DIR=$(FLOW_DIR) SYNTH_NETLIST=$@ SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RTL="$(RTL_FILES)" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_SDC=$(SDC_FUNC) \
	$(call synth_run,$(FLOW_DIR)/1_synth.log) || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	@cat $(FLOW_DIR)/synth_units.txt

#------------------------------------------------------------------------------
# Floorplan, scan flops and power grid
#------------------------------------------------------------------------------

FLOORPLAN_TCL     ?= flow/floorplan.tcl
PIN_TABLE         ?= flow/pins.txt
FLOORPLAN_SCRIPTS := flow/config.tcl $(GRADE_CONFIG) $(FLOORPLAN_TCL) flow/scan_swap.tcl flow/pdn.tcl $(PIN_TABLE) $(PNR_HOOKS)

$(FLOW_DIR)/2_floorplan.inputs: FORCE $(FLOW_DIR)/1_synth.v
	$(call stamp,$(FLOW_DIR)/1_synth.v $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) tools/tools.mk,$(PNR) $(PNR_THREADS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(call pnr_run,$(FLOORPLAN_TCL),$(FLOW_DIR)/2_floorplan.log) || { grep -E "ERROR|Error" $(FLOW_DIR)/2_floorplan.log | tail -20; exit 1; }
	@grep -E "^floorplan:|^scan_swap:" $(FLOW_DIR)/2_floorplan.log

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

PLACE_SCRIPTS := flow/config.tcl $(GRADE_CONFIG) flow/place.tcl flow/scan_stitch.tcl flow/by_pin.tcl flow/spares.tcl \
                 flow/report.tcl $(PNR_HOOKS)
MACRO_LEFS    := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Spare cluster sites, from the floorplan's macros, fences and rows
$(FLOW_DIR)/spare_sites.txt: $(FLOW_DIR)/2_floorplan.odb scripts/spare_plan.py flow/config.tcl $(GRADE_CONFIG)
	python3 scripts/spare_plan.py $(FLOW_DIR)/2_floorplan.def --config flow/config.tcl $(addprefix --config ,$(GRADE_CONFIG)) \
	  $(addprefix --lef ,$(MACRO_LEFS)) --out $@

$(FLOW_DIR)/3_place.inputs: FORCE $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/spare_sites.txt
	$(call stamp,$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/spare_sites.txt $(SDC_FUNC) $(PLACE_SCRIPTS) tools/tools.mk,$(PNR) $(PNR_THREADS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.inputs
	$(call pnr_run,flow/place.tcl,$(FLOW_DIR)/3_place.log) || { grep -E "ERROR|Error" $(FLOW_DIR)/3_place.log | tail -20; exit 1; }
	@cat $(FLOW_DIR)/3_place.summary.txt

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

CTS_SCRIPTS := flow/config.tcl $(GRADE_CONFIG) flow/cts.tcl flow/scan_order.tcl flow/by_pin.tcl flow/pdn.tcl flow/report.tcl $(PNR_HOOKS)
FAST_MACROS := $(FLOW_DIR)/macros/fakeram_256x128_fast.lib $(FLOW_DIR)/macros/fakeregfile_128x64_fast.lib

# The fast corner reads the macros' typical views under a library name of
# their own.
$(FLOW_DIR)/macros/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

$(FLOW_DIR)/4_cts.inputs: FORCE $(FLOW_DIR)/3_place.odb $(FAST_MACROS)
	$(call stamp,$(FLOW_DIR)/3_place.odb $(SDC_FUNC) $(CTS_SCRIPTS) tools/tools.mk,$(PNR) $(PNR_THREADS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.inputs
	$(call pnr_run,flow/cts.tcl,$(FLOW_DIR)/4_cts.log) || { grep -E "ERROR|Error" $(FLOW_DIR)/4_cts.log | tail -20; exit 1; }
	@cat $(FLOW_DIR)/4_cts.summary.txt $(FLOW_DIR)/4_cts.clocks.txt

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

ROUTE_SCRIPTS := flow/config.tcl $(GRADE_CONFIG) flow/route.tcl flow/report.tcl $(PNR_HOOKS)

$(FLOW_DIR)/5_route.inputs: FORCE $(FLOW_DIR)/4_cts.odb
	$(call stamp,$(FLOW_DIR)/4_cts.odb $(SDC_FUNC) $(ROUTE_SCRIPTS) tools/tools.mk,$(PNR) $(PNR_THREADS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.inputs
	$(call pnr_run,flow/route.tcl,$(FLOW_DIR)/5_route.log) || { grep -E "ERROR|Error" $(FLOW_DIR)/5_route.log | tail -20; exit 1; }
	@cat $(FLOW_DIR)/5_route.grt.summary.txt

$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_route.odb

#------------------------------------------------------------------------------
# Fill, final netlist and GDS
#------------------------------------------------------------------------------

FINAL_SCRIPTS := flow/config.tcl $(GRADE_CONFIG) flow/final.tcl flow/report.tcl $(PNR_HOOKS) $(PNR_EXTRACT)

$(FLOW_DIR)/6_final.inputs: FORCE $(FLOW_DIR)/5_route.odb
	$(call stamp,$(FLOW_DIR)/5_route.odb $(SDC_FUNC) $(FINAL_SCRIPTS) tools/tools.mk,$(PNR) $(PNR_THREADS))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.inputs
	$(call pnr_run,flow/final.tcl,$(FLOW_DIR)/6_final.log) || { grep -E "ERROR|Error" $(FLOW_DIR)/6_final.log | tail -20; exit 1; }
	@cat $(FLOW_DIR)/6_final.summary.txt $(FLOW_DIR)/6_final.clocks.txt

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spares.txt: $(FLOW_DIR)/6_final.odb

# KLayout reads the DEF with the kit's LEFs, named relative to the DEF's
# folder, and puts the cells' GDS under it. The macros have no layout in the
# kit and stay empty cells.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS     ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/klayout.lyt: $(KLAYOUT_TECH)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)

# The GDS and the pictures depend on the database that writes their DEF,
# since make does not look again at a file that a rule without a recipe
# names, and would keep an old GDS. The merge stamps its output with the time
# of writing, so the file is written again without the stamps, and a rebuild
# of the same DEF gives the same file.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt scripts/resave_gds.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=alnair_rob -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/6_final.stream.gds \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_final.gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.gds.log; exit 1; }
	@grep -E "WARNING|ERROR" $(FLOW_DIR)/6_final.gds.log | sort | uniq -c
	python3 scripts/resave_gds.py $(FLOW_DIR)/6_final.stream.gds $@
	@rm $(FLOW_DIR)/6_final.stream.gds

#------------------------------------------------------------------------------
# Kit-update ECO
#------------------------------------------------------------------------------

# The ECO starts from the signed-off database and the kit that
# scripts/derive_kit.py derives (scripts/kit.mk). Its stamp hashes the
# derived files themselves, so a new derivation with equal content redoes
# nothing.
ECO_DIR     ?= build/eco
KIT_DIR     ?= build/kit
ECO_SCRIPTS := flow/config.tcl $(GRADE_CONFIG) flow/eco.tcl flow/report.tcl $(PNR_HOOKS) $(PNR_EXTRACT)
KIT_FILES    = $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
               $(KIT_DIR)/lib/* $(KIT_DIR)/lef/*

.PHONY: eco eco-gds

eco:     $(ECO_DIR)/6_eco.odb
eco-gds: $(ECO_DIR)/6_eco.gds

$(ECO_DIR)/6_eco.inputs: FORCE $(FLOW_DIR)/6_final.odb $(FAST_MACROS) kit
	$(call stamp,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/spare_sites.txt $(SDC_FUNC) $(SDC_SHIFT) $(ECO_SCRIPTS) tools/tools.mk $(KIT_FILES),$(PNR) $(PNR_THREADS))

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/6_eco.inputs
	ECO_KIT=$(KIT_DIR) ECO_START=$(FLOW_DIR)/6_final.odb ECO_RESULTS=$(ECO_DIR) \
	$(call pnr_run,flow/eco.tcl,$(ECO_DIR)/6_eco.log) || { grep -E "ERROR|Error" $(ECO_DIR)/6_eco.log | tail -20; exit 1; }
	@grep -E "^eco:" $(ECO_DIR)/6_eco.log
	@cat $(ECO_DIR)/6_eco.changes.txt $(ECO_DIR)/6_eco.summary.txt

$(ECO_DIR)/6_eco.def $(ECO_DIR)/6_eco.v $(ECO_DIR)/6_eco.spef $(ECO_DIR)/6_eco.spares.txt: $(ECO_DIR)/6_eco.odb

# The ECO's GDS is streamed with the derived LEFs, from its own folder.
ECO_GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(ECO_DIR)/klayout.lyt: $(KLAYOUT_TECH) $(ECO_DIR)/6_eco.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(ECO_GDS_LEFS)) --reference-dir $(ECO_DIR)

$(ECO_DIR)/6_eco.gds: $(ECO_DIR)/6_eco.odb $(ECO_DIR)/klayout.lyt scripts/resave_gds.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=alnair_rob -rd in_def=$(ECO_DIR)/6_eco.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO_DIR)/6_eco.stream.gds \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/6_eco.gds.log 2>&1 || { tail -20 $(ECO_DIR)/6_eco.gds.log; exit 1; }
	@grep -E "WARNING|ERROR" $(ECO_DIR)/6_eco.gds.log | sort | uniq -c
	python3 scripts/resave_gds.py $(ECO_DIR)/6_eco.stream.gds $@
	@rm $(ECO_DIR)/6_eco.stream.gds

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------

# The views that chip integration takes: GDS, abstract LEF, netlist, SPEF,
# and a Liberty model and the SDC of each mode at each corner, for the current
# kit from the signed-off layout and for the updated kit from the ECO.
HANDOFF_DIR     ?= build/handoff
HANDOFF_ECO_DIR := build/handoff-eco

.PHONY: handoff-eco

# The port delays of each mode count from the register nearest the mean
# clock arrival, which the SDC picks as it is read. Where a tree's registers
# fall into two groups either side of the mean, the port drivers alone move
# the pick to the other group (clk_tx of the recovery, 11.2 ps). So a session
# of the mode's whole SDC picks the register as the read-back's reference
# does, and the model's SDC names it and leaves the drivers out.
# $(call handoff_rules,folder,layout prefix,derived kit or empty,layout target)
define handoff_rules
.PRECIOUS: $(1)/picked_%.sdc $(1)/model_%.sdc

$(1)/picked_%.sdc: $(4) $(SDC_FUNC) $(SDC_SHIFT) flow/handoff_reference.tcl flow/config.tcl $(GRADE_CONFIG)
	@mkdir -p $$(@D)
	HANDOFF_CORNER=$$(lastword $$(subst _, ,$$*)) HANDOFF_LAYOUT=$(2) HANDOFF_KIT=$(3) HANDOFF_OUT=$$@ \
	HANDOFF_SDC=$$(if $$(filter func_%,$$*),$(SDC_FUNC),$(SDC_SHIFT)) \
	$$(call pnr_run,flow/handoff_reference.tcl,$(1)/picked_$$*.log) || { grep -E "ERROR|Error" $(1)/picked_$$*.log | tail -20; exit 1; }

$(1)/model_%.sdc: $(1)/picked_%.sdc scripts/model_sdc.py
	python3 scripts/model_sdc.py $$(if $$(filter func_%,$$*),$(SDC_FUNC),$(SDC_SHIFT)) --picked $$< --out $$@

$(1)/alnair_rob_%.lib: $(4) $(1)/model_func_%.sdc flow/handoff.tcl flow/config.tcl $(GRADE_CONFIG)
	HANDOFF_CORNER=$$* HANDOFF_DIR=$(1) HANDOFF_LAYOUT=$(2) HANDOFF_KIT=$(3) HANDOFF_SDC=$(1)/model_func_$$*.sdc \
	$$(call pnr_run,flow/handoff.tcl,$(1)/handoff_$$*.log) || { grep -E "ERROR|Error" $(1)/handoff_$$*.log | tail -20; exit 1; }

$(1)/alnair_rob.lef $(1)/alnair_rob.v $(1)/alnair_rob_func_slow.sdc: $(1)/alnair_rob_slow.lib
$(1)/alnair_rob_func_fast.sdc: $(1)/alnair_rob_fast.lib

$(1)/alnair_rob_shift_%.sdc: $(4) $(1)/model_shift_%.sdc flow/handoff.tcl flow/config.tcl $(GRADE_CONFIG)
	HANDOFF_CORNER=$$* HANDOFF_MODE=shift HANDOFF_DIR=$(1) HANDOFF_LAYOUT=$(2) HANDOFF_KIT=$(3) \
	HANDOFF_SDC=$(1)/model_shift_$$*.sdc \
	$$(call pnr_run,flow/handoff.tcl,$(1)/handoff_shift_$$*.log) || { grep -E "ERROR|Error" $(1)/handoff_shift_$$*.log | tail -20; exit 1; }
endef

$(eval $(call handoff_rules,$(HANDOFF_DIR),$(SIGNED_LAYOUT),$(HANDOFF_KIT),$(SIGNED_LAYOUT).odb))
$(eval $(call handoff_rules,$(HANDOFF_ECO_DIR),$(ECO_DIR)/6_eco,$(KIT_DIR),$(ECO_DIR)/6_eco.odb))

# $(call handoff_views,folder)
handoff_views = $(foreach corner,slow fast,$(1)/alnair_rob_$(corner).lib $(1)/alnair_rob_func_$(corner).sdc \
                  $(1)/alnair_rob_shift_$(corner).sdc) $(1)/alnair_rob.lef $(1)/alnair_rob.v

# Earlier hand-offs held one func SDC, alnair_rob.sdc, written at SS only. It
# is removed so that no top takes it at FF.
# A layout may name views of its own beside these (HANDOFF_EXTRA).
HANDOFF_EXTRA ?=

handoff: $(call handoff_views,$(HANDOFF_DIR)) $(SIGNED_LAYOUT).gds $(HANDOFF_EXTRA)
	rm -f $(HANDOFF_DIR)/alnair_rob.sdc
	cp $(SIGNED_LAYOUT).gds $(HANDOFF_DIR)/alnair_rob.gds
	cp $(SIGNED_LAYOUT).spef $(HANDOFF_DIR)/alnair_rob.spef
	cp $(SIGNED_LAYOUT).spares.txt $(HANDOFF_DIR)/alnair_rob_spares.txt
	@ls $(HANDOFF_DIR)/alnair_rob*

handoff-eco: $(call handoff_views,$(HANDOFF_ECO_DIR)) $(ECO_DIR)/6_eco.gds
	rm -f $(HANDOFF_ECO_DIR)/alnair_rob.sdc
	cp $(ECO_DIR)/6_eco.gds $(HANDOFF_ECO_DIR)/alnair_rob.gds
	cp $(ECO_DIR)/6_eco.spef $(HANDOFF_ECO_DIR)/alnair_rob.spef
	cp $(ECO_DIR)/6_eco.spares.txt $(HANDOFF_ECO_DIR)/alnair_rob_spares.txt
	@ls $(HANDOFF_ECO_DIR)/alnair_rob*

#------------------------------------------------------------------------------
# Pictures
#------------------------------------------------------------------------------

# Pictures are drawn by plain OpenROAD, which has none of the stage checks.
PICTURE_RUN := FLOW_HOOKS= QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# $(call picture_small,file,limit in bytes)
picture_small = test $$(stat -c %s $(1)) -lt $(2) || { echo "picture: $(1) is $(2) bytes or more"; rm -f $(1); exit 1; }

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$@ PICTURE_STYLE=units PICTURE_RESOLUTION=0.15 \
	$(PICTURE_RUN) > $(FLOW_DIR)/3_place.picture.log 2>&1

# The README's picture and the routed view of the specification
$(FLOW_DIR)/6_final_units.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_STYLE=units PICTURE_WIDTH=800 \
	$(PICTURE_RUN) > $(FLOW_DIR)/6_final_units.picture.log 2>&1
	@$(call picture_small,$@,300000)

$(FLOW_DIR)/6_final_routed.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_STYLE=routed PICTURE_WIDTH=1000 \
	$(PICTURE_RUN) > $(FLOW_DIR)/6_final_routed.picture.log 2>&1
	@$(call picture_small,$@,1000000)

doc/images/alnair_rob_layout.png: $(FLOW_DIR)/6_final_units.png
	cp $< $@

doc/images/alnair_rob_routed.png: $(FLOW_DIR)/6_final_routed.png
	cp $< $@

# Clock trees by level below their ports, drawn over the die
.PHONY: tree-picture
tree-picture: doc/images/clk_core_tree.svg doc/images/clk_tx_tree.svg

$(FLOW_DIR)/4_cts.levels.txt: $(FLOW_DIR)/4_cts.odb flow/tree_levels.tcl flow/report.tcl
	TREE_ODB=$(FLOW_DIR)/4_cts.odb TREE_OUT=$@ \
	$(call pnr_run,flow/tree_levels.tcl,$(FLOW_DIR)/4_cts.levels.log) || { tail -20 $(FLOW_DIR)/4_cts.levels.log; exit 1; }

doc/images/%_tree.svg: $(FLOW_DIR)/4_cts.levels.txt $(FLOW_DIR)/6_final.odb scripts/tree_picture.py
	python3 scripts/tree_picture.py $(FLOW_DIR)/4_cts.levels.txt $(FLOW_DIR)/6_final.def $@ --clock $* \
	  --title "$(TREE_TITLE)" --source "the clock tree stage of $(FLOW_DIR)"

# The bad floorplan has no cells of most units, so its unit picture must
# stop, and a file over the limit must be refused.
layout-picture-bad:
	@mkdir -p $(FLOW_DIR)
	@if PICTURE_DEF=tests/cases/bad_floorplan.def PICTURE_PNG=$(FLOW_DIR)/bad_picture.png PICTURE_STYLE=units \
	  PICTURE_WIDTH=800 $(PICTURE_RUN) > $(FLOW_DIR)/bad_picture.log 2>&1; then \
	  echo "layout-picture-bad: the bad floorplan was drawn"; exit 1; fi
	@grep -q "unit u_egress has no cells" $(FLOW_DIR)/bad_picture.log || \
	  { echo "layout-picture-bad: no 'has no cells' failure"; cat $(FLOW_DIR)/bad_picture.log; exit 1; }
	@head -c 300000 /dev/zero > $(FLOW_DIR)/bad_picture_size.png
	@if ($(call picture_small,$(FLOW_DIR)/bad_picture_size.png,300000)) > $(FLOW_DIR)/bad_picture_size.log 2>&1; then \
	  echo "layout-picture-bad: a picture of 300 KB passed"; exit 1; fi
	@grep -q "is 300000 bytes or more" $(FLOW_DIR)/bad_picture_size.log || \
	  { echo "layout-picture-bad: no size failure"; cat $(FLOW_DIR)/bad_picture_size.log; exit 1; }
	@echo "layout-picture-bad: the bad floorplan and the oversized picture failed as they should"

#------------------------------------------------------------------------------
# Floorplan targets
#------------------------------------------------------------------------------

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --config flow/config.tcl $(addprefix --config ,$(GRADE_CONFIG)) \
                   --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                   $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-floorplan: $(FLOW_DIR)/3_place.def
	$(CHECK_FLOORPLAN) --synth-units $(FLOW_DIR)/synth_units.txt $<

# The bad case must fail, and with the expected messages.
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if $(CHECK_FLOORPLAN) --synth-area 5590.2 tests/cases/bad_floorplan.def > $(FLOW_DIR)/bad_floorplan.log 2>&1; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@for miss in orientation "pin side" "bit order" "above M7" fence; do \
	  grep -q "$$miss" $(FLOW_DIR)/bad_floorplan.log || { echo "check-floorplan-bad: no '$$miss' failure"; cat $(FLOW_DIR)/bad_floorplan.log; exit 1; }; \
	done
	@echo "check-floorplan-bad: the bad floorplan failed as it should"

# A placed layout that lost a spare cluster, has an untied spare input and
# a resized spare must fail on each.
check-spares-bad: $(FLOW_DIR)/3_place.def
	python3 tests/cases/bad_spares.py $< $(FLOW_DIR)/bad_spares.def
	@if $(CHECK_FLOORPLAN) --synth-units $(FLOW_DIR)/synth_units.txt $(FLOW_DIR)/bad_spares.def \
	  > $(FLOW_DIR)/bad_spares.log 2>&1; then \
	  cat $(FLOW_DIR)/bad_spares.log; echo "check-spares-bad: the bad spares passed"; exit 1; fi
	@for miss in "spare cluster 010 at .* is missing" "spare input spare_020_nand2_0/A is untied" \
	  "spare spare_030_xor2_0 is XOR2x2_ASAP7_75t_R" "spares in [a-z_0-9]+: [0-9]+ clusters, planned"; do \
	  grep -Eq "^MISS  $$miss" $(FLOW_DIR)/bad_spares.log || \
	    { cat $(FLOW_DIR)/bad_spares.log; echo "check-spares-bad: no '$$miss' failure"; exit 1; }; \
	done
	@grep "^MISS" $(FLOW_DIR)/bad_spares.log
	@echo "check-spares-bad: the bad spares failed as they should"

# On a routed layout the check also holds every shape of the DEF inside the
# die and each port buffer beside its pin, and where the views are built,
# the GDS and the abstract too. CI builds neither.
TECH_LEF           := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FAR_PORTS          ?= flow/far_ports.txt
FLOORPLAN_BOUNDARY := --boundary --tech-lef $(TECH_LEF) --far-ports $(FAR_PORTS)
FLOORPLAN_DEF      ?= $(SIGNED_LAYOUT).def
FLOORPLAN_VIEWS    ?=

.PHONY: far-ports

# The list is generated from the placement's port buffer report and
# committed, and rebuilt by hand when the placement of the port buffers
# changes (FAR_PORTS_RUN names the run); the routed layout's floorplan check
# fails on a listed port whose buffer stands near its pin, and on a far one
# that the list leaves out.
far-ports: $(FLOW_DIR)/3_place.def
	@test -n "$(FAR_PORTS_RUN)" || { echo "far-ports: FAR_PORTS_RUN must name the run"; exit 1; }
	python3 scripts/far_ports.py $(FLOW_DIR)/3_place.port_buffers.txt $< \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --source "the port buffer report of the placement of run $(FAR_PORTS_RUN)" --out $(FAR_PORTS)

.PHONY: check-floorplan-final check-floorplan-signoff check-floorplan-eco check-boundary-bad check-spares-bad

check-floorplan-final:
	$(CHECK_FLOORPLAN) --synth-units $(FLOW_DIR)/synth_units.txt $(FLOORPLAN_BOUNDARY) $(FLOORPLAN_VIEWS) $(FLOORPLAN_DEF)

check-floorplan-signoff:
	@$(MAKE) --no-print-directory check-floorplan-final \
	  FLOORPLAN_VIEWS="--gds $(SIGNED_LAYOUT).gds --abstract $(HANDOFF_DIR)/alnair_rob.lef \
	  --spare-list $(HANDOFF_DIR)/alnair_rob_spares.txt"

check-floorplan-eco:
	@$(MAKE) --no-print-directory check-floorplan-final FLOORPLAN_DEF=$(ECO_DIR)/6_eco.def \
	  FLOORPLAN_VIEWS="--gds $(ECO_DIR)/6_eco.gds --abstract $(HANDOFF_ECO_DIR)/alnair_rob.lef \
	  --spare-list $(HANDOFF_ECO_DIR)/alnair_rob_spares.txt"

# A small layout with a rail past the die, a far port buffer and a stale
# exception, an abstract with an obstruction past its outline and a GDS with
# a shape past the die must each fail.
BOUNDARY_BAD_DIR := $(FLOW_DIR)/bad_boundary
BOUNDARY_LEFS    := $(TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-boundary-bad:
	@rm -rf $(BOUNDARY_BAD_DIR)
	python3 tests/cases/bad_boundary.py $(BOUNDARY_BAD_DIR) $(addprefix --lef ,$(BOUNDARY_LEFS))
	@if python3 scripts/check_boundary.py --def $(BOUNDARY_BAD_DIR)/bad_boundary.def $(addprefix --lef ,$(BOUNDARY_LEFS)) \
	  --gds $(BOUNDARY_BAD_DIR)/bad_boundary.gds --abstract $(BOUNDARY_BAD_DIR)/bad_boundary.lef \
	  --far-ports $(BOUNDARY_BAD_DIR)/bad_boundary_far_ports.txt > $(BOUNDARY_BAD_DIR)/check.log 2>&1; then \
	  cat $(BOUNDARY_BAD_DIR)/check.log; echo "check-boundary-bad: the bad layout passed"; exit 1; fi
	@for miss in "boundary def: M1.SPNET" "boundary gds: 20/0" "boundary abstract: M2" "port buffer: far_in " \
	  "port buffer: near_out is listed"; do \
	  grep -q "^MISS  $$miss" $(BOUNDARY_BAD_DIR)/check.log || \
	    { cat $(BOUNDARY_BAD_DIR)/check.log; echo "check-boundary-bad: no '$$miss' failure"; exit 1; }; \
	done
	@grep "^MISS" $(BOUNDARY_BAD_DIR)/check.log
	@echo "check-boundary-bad: the bad layout failed as it should"

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# The routed trees against the limits of the layout settings: skew, mean
# insertion delay and port registers' spread, at both functional corners.
# A report with a tree too wide, a line cut short and a corner left out must
# fail on each.
CHECK_TREE := python3 scripts/check_tree.py --config flow/config.tcl $(addprefix --config ,$(GRADE_CONFIG))
TREE_REPORT ?= $(SIGNED_LAYOUT).clocks.txt

.PHONY: check-tree check-tree-eco check-tree-bad

check-tree:
	$(CHECK_TREE) $(TREE_REPORT)

check-tree-eco:
	@$(MAKE) --no-print-directory check-tree TREE_REPORT=$(ECO_DIR)/6_eco.clocks.txt

check-tree-bad:
	@mkdir -p $(FLOW_DIR)
	@if $(CHECK_TREE) tests/cases/bad_clocks.txt > $(FLOW_DIR)/bad_clocks.log 2>&1; then \
	  cat $(FLOW_DIR)/bad_clocks.log; echo "check-tree-bad: the bad report passed"; exit 1; fi
	@for miss in "unparsed line 4:" "clk_core at slow: skew 60.0" "clk_tx at fast: not in"; do \
	  grep -q "^MISS  $$miss" $(FLOW_DIR)/bad_clocks.log || \
	    { cat $(FLOW_DIR)/bad_clocks.log; echo "check-tree-bad: no '$$miss' failure"; exit 1; }; \
	done
	@test $$(grep -c "^MISS" $(FLOW_DIR)/bad_clocks.log) -eq 3 || \
	  { cat $(FLOW_DIR)/bad_clocks.log; echo "check-tree-bad: failures beyond the planted faults"; exit 1; }
	@grep "^MISS" $(FLOW_DIR)/bad_clocks.log
	@echo "check-tree-bad: the bad report failed as it should"

#------------------------------------------------------------------------------
# Equivalence and early sign-off
#------------------------------------------------------------------------------

# The last netlist of the flow against the RTL, in functional mode from a
# reset of both domains; the scan outputs are rewired by the layout.
equivalence: $(FLOW_DIR)/3_place.v $(FLOW_DIR)/1_synth.v
	TOP=alnair_rob CLOCKS="clk_core clk_tx" RESETS="rst_core_n rst_tx_n" HELD_LOW=scan_en SCAN_OUT=scan_out \
	RTL_FILES="$(RTL_FILES)" LIBS="$$(realpath $(SLOW_LIBS)) $(MACRO_LIBS)" \
	$(call equivalence_run,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/3_place.v,$(FLOW_DIR)/1_synth.hints)

# The routed netlist of the current kit against the RTL, in sign-off
.PHONY: equivalence-final
equivalence-final: $(SIGNED_LAYOUT).v $(FLOW_DIR)/1_synth.v
	TOP=alnair_rob CLOCKS="clk_core clk_tx" RESETS="rst_core_n rst_tx_n" HELD_LOW=scan_en SCAN_OUT=scan_out \
	RTL_FILES="$(RTL_FILES)" LIBS="$$(realpath $(SLOW_LIBS)) $(MACRO_LIBS)" \
	$(call equivalence_run,$(FLOW_DIR)/equivalence-final,$(SIGNED_LAYOUT).v,$(FLOW_DIR)/1_synth.hints)

# The routed netlist with two pass-through flip-flops fed each other's D net
# must differ from the RTL there, and the tool's first difference must be
# one of those bits, in the register or at txp_out. Their bits reach
# txp_out two clk_tx cycles after reset, so the difference is shallow. Two
# ICRC keep flip-flops swapped the same way gave no answer in 903 s, since
# no port showed the difference within the search.
EQUIV_FINAL_BAD_DIR  ?= $(FLOW_DIR)/equivalence-final-bad
EQUIV_FINAL_BAD_SWAP := u_passthru.stage1_data[10]$$_SDFF_PP0_ u_passthru.stage1_data[11]$$_SDFF_PP0_

.PHONY: equivalence-final-bad
equivalence-final-bad: $(SIGNED_LAYOUT).v $(FLOW_DIR)/1_synth.v
	@mkdir -p $(EQUIV_FINAL_BAD_DIR)
	python3 tests/cases/bad_netlist.py $(SIGNED_LAYOUT).v --out $(EQUIV_FINAL_BAD_DIR).v --swap $(foreach name,$(EQUIV_FINAL_BAD_SWAP),'$(name)')
	@if TOP=alnair_rob CLOCKS="clk_core clk_tx" RESETS="rst_core_n rst_tx_n" HELD_LOW=scan_en SCAN_OUT=scan_out \
	  RTL_FILES="$(RTL_FILES)" LIBS="$$(realpath $(SLOW_LIBS)) $(MACRO_LIBS)" \
	  $(call equivalence_run,$(EQUIV_FINAL_BAD_DIR),$(EQUIV_FINAL_BAD_DIR).v,$(FLOW_DIR)/1_synth.hints) \
	  > $(EQUIV_FINAL_BAD_DIR).log 2>&1; then \
	  cat $(EQUIV_FINAL_BAD_DIR).log; echo "equivalence-final-bad: the netlist with swapped inputs passed"; exit 1; fi
	@tail -n 3 $(EQUIV_FINAL_BAD_DIR).log
	@test "$$(cat $(EQUIV_FINAL_BAD_DIR)/verdict.txt 2>/dev/null)" = differ || \
	  { echo "equivalence-final-bad: no difference was shown, the verdict is '$$(cat $(EQUIV_FINAL_BAD_DIR)/verdict.txt 2>/dev/null)'"; exit 1; }
	@grep -Eq "^differs (u_passthru\.stage1_data|txp_out_data)\[1[01]\]" $(EQUIV_FINAL_BAD_DIR)/points.txt || \
	  { cat $(EQUIV_FINAL_BAD_DIR)/points.txt; echo "equivalence-final-bad: no difference at bit 10 or 11"; exit 1; }
	@! grep -Ev "^(differs (u_passthru\.stage1_data|txp_out_data)\[1[01]\]|truncated$$)" $(EQUIV_FINAL_BAD_DIR)/points.txt || \
	  { echo "equivalence-final-bad: a point outside the swap differs"; exit 1; }
	@echo "points that differ:"; head -n 20 $(EQUIV_FINAL_BAD_DIR)/points.txt
	@echo "equivalence-final-bad: the swapped inputs were found as they should"

# The ECO netlist against the RTL, with the derived kit's slow Liberty. The
# equivalence tool runs in its own folder and takes no path through a link,
# so the derived files are named by their real paths.
ECO_SLOW_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(filter asap7sc7p5t_%,$(notdir $(lib))),$(KIT_DIR)/lib/$(notdir $(lib)),$(lib)))

# Surviving mutant 102 of the drain unit against the RTL, for each power-up
# value of its stuck flag. It runs outside CI and sign-off (run 017).
.PHONY: mutant-equiv
mutant-equiv:
	for value in 1 0; do \
	  TOP=alnair_rob CLOCKS="clk_core clk_tx" RESETS="rst_core_n rst_tx_n" HELD_LOW=scan_en \
	  RTL_FILES="$(RTL_FILES)" LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_SDC=$(SDC_FUNC) \
	  $(call mutant_equiv_run,build/mutant/equiv/flag$$value,$$value) || exit 1; \
	done

.PHONY: equivalence-eco
equivalence-eco: $(ECO_DIR)/6_eco.v $(FLOW_DIR)/1_synth.v
	TOP=alnair_rob CLOCKS="clk_core clk_tx" RESETS="rst_core_n rst_tx_n" HELD_LOW=scan_en SCAN_OUT=scan_out \
	RTL_FILES="$(RTL_FILES)" LIBS="$$(realpath $(ECO_SLOW_LIBS)) $(MACRO_LIBS)" \
	$(call equivalence_run,$(ECO_DIR)/equivalence,$(ECO_DIR)/6_eco.v,$(FLOW_DIR)/1_synth.hints)

macro-libs:
	python3 scripts/macro_liberty.py --out build/macros $(MACRO_LIBS)

EARLY_CONFIG ?= signoff/alnair_rob.toml
EARLY_DIR    ?= build/signoff-early

EARLY_PREREQ ?= macro-libs

signoff-early: $(FLOW_DIR)/3_place.def $(EARLY_PREREQ)
	signoff run $(EARLY_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(EARLY_DIR)

#------------------------------------------------------------------------------
# Power by cause
#------------------------------------------------------------------------------

# Sign-off's per-instance power of the signed layout, booked by cause and
# unit, and the clock gating and data activity of the workload window. The
# reports name the sign-off run that they read.
POWER_SIGNOFF_DIR ?= build/signoff
POWER_BOOK_DIR    ?= $(FLOW_DIR)/power
POWER_LEFS        := $(foreach vt,R L SL,build/kit/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: power-book
power-book:
	@mkdir -p $(POWER_BOOK_DIR)
	python3 scripts/power_book.py --def $(SIGNED_LAYOUT).def --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --figures $(POWER_SIGNOFF_DIR)/report.json $(addprefix --lef ,$(POWER_LEFS)) --label "$(POWER_SIGNOFF_DIR)" \
	  --out $(POWER_BOOK_DIR)/power_book.txt --tsv $(POWER_BOOK_DIR)/power_book.tsv
	python3 scripts/gate_activity.py --def $(SIGNED_LAYOUT).def --activity $(POWER_SIGNOFF_DIR)/activity/activity.tcl \
	  --label "$(POWER_SIGNOFF_DIR)" --out $(POWER_BOOK_DIR)/gate_activity.txt > /dev/null
	@sed -n 1,12p $(POWER_BOOK_DIR)/gate_activity.txt

# Repair and hold cells of the signed layout with their paths, booked by
# path on the per-instance power of its sign-off run
.PHONY: repair-book
repair-book:
	@mkdir -p $(POWER_BOOK_DIR)
	REPAIR_LAYOUT=$(SIGNED_LAYOUT) REPAIR_OUT=$(POWER_BOOK_DIR)/repair_cells.tsv REPAIR_KIT=$(HANDOFF_KIT) \
	$(call pnr_run,flow/repair_cells.tcl,$(POWER_BOOK_DIR)/repair_cells.log) || { tail -20 $(POWER_BOOK_DIR)/repair_cells.log; exit 1; }
	python3 scripts/repair_book.py $(POWER_BOOK_DIR)/repair_cells.tsv $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --label "$(SIGNED_LAYOUT) and $(POWER_SIGNOFF_DIR)" > $(POWER_BOOK_DIR)/repair_book.txt
	@cat $(POWER_BOOK_DIR)/repair_book.txt

# Densities and the worst drop of each rail by region, of the signed layout
# and the voltage files of its sign-off run (make lp-regions)
REGION_LEFS := $(foreach vt,R L SL,build/kit/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

.PHONY: regions
regions:
	python3 scripts/region_density.py $(SIGNED_LAYOUT).def $(addprefix --lef ,$(REGION_LEFS)) \
	  --drop VDD=$(POWER_SIGNOFF_DIR)/ir/VDD.voltage.csv --drop VSS=$(POWER_SIGNOFF_DIR)/ir/VSS.voltage.csv
