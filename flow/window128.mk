#------------------------------------------------------------------------------
# window128.mk
# Window-128 derivative: bench copy and run, RTL check, sign-off steps
#------------------------------------------------------------------------------

# The derivative's bench is the release 1.4 bench (build/metal_eco/tb) with
# eco/window128_tb.patch applied, in a copy under build/w128/tb.
W128_DIR        := build/w128
W128_TB_DIR     := $(W128_DIR)/tb
W128_TB_PATCH   := eco/window128_tb.patch

.PHONY: w128-tb signoff-w128-ci check-w128-rtl check-w128-rtl-bad w128-bench-rest w128-bench-rest-bad

w128-tb: $(W128_DIR)/tb.applied

$(W128_DIR)/tb.applied.inputs: FORCE $(METAL_DIR)/applied
	$(call stamp,$(addprefix $(METAL_TB_DIR)/,$(notdir $(TB_FILES))) $(W128_TB_PATCH),)

$(W128_DIR)/tb.applied: $(W128_DIR)/tb.applied.inputs
	rm -rf $(W128_TB_DIR) $(W128_DIR)/tb.copy
	mkdir -p $(W128_DIR)/tb.copy/tb
	cp $(addprefix $(METAL_TB_DIR)/,$(notdir $(TB_FILES))) $(W128_DIR)/tb.copy/tb/
	patch -p1 --no-backup-if-mismatch -d $(W128_DIR)/tb.copy < $(W128_TB_PATCH)
	mv $(W128_DIR)/tb.copy/tb $(W128_TB_DIR) && rm -r $(W128_DIR)/tb.copy
	cd $(W128_DIR) && sha256sum tb/*.sv > tb.applied.new
	mv $(W128_DIR)/tb.applied.new $@

# The derivative's RTL, lock, design, bench, coverage and mutants
W128_CI_PREREQ ?= macro-libs kit

signoff-w128-ci: $(W128_CI_PREREQ) w128-tb
	signoff run signoff/alnair_rob_w128.toml --only lock,design,bench,coverage,mutants --out build/signoff-w128-ci

#------------------------------------------------------------------------------
# Bench run outside sign-off
#------------------------------------------------------------------------------

# Sign-off takes at most twelve runs, and +test=backpressure +seed=2 is the
# one left out of the derivative's list, so it runs here instead.
# W128_REST_RTL names the description whose RTL and macros are simulated. The
# defines and bench files always come from design_w128.json.
W128_REST_RTL     ?= design_w128.json
W128_REST_DIR     ?= $(W128_DIR)/bench-rest
W128_REST_RUN     := +test=backpressure +seed=2
W128_REST_PERIOD  := +period_ns=0.909

# The synchronizers and clock gates instantiate kit cells, which take the
# models of the four-state reset check.
W128_REST_CELLS    = models/cells/ICGx1_ASAP7_75t_R.sv $(CELL_LOGIC)

# File list of defines, RTL, macro models, cells and bench. A missing file
# fails the list.
W128_REST_LIST     = import json, os, sys; \
                     rtl, bench = (json.load(open(name)) for name in sys.argv[1:3]); \
                     files = rtl["files"] + ["models/" + name + ".sv" for name in rtl["macros"]] + sys.argv[3:] + bench["bench"]["files"]; \
                     missing = [name for name in files if not os.path.isfile(name)]; \
                     missing and sys.exit("missing: " + " ".join(missing)); \
                     print(*["+define+" + name for name in bench["bench"]["defines"]], *files, sep="\n")

w128-bench-rest: w128-tb
	@mkdir -p $(W128_REST_DIR)
	@rm -f $(W128_REST_DIR)/files.f $(W128_REST_DIR)/run.log
	@python3 -c '$(W128_REST_LIST)' $(W128_REST_RTL) design_w128.json $(W128_REST_CELLS) > $(W128_REST_DIR)/files.f
	@printf '%s\n' $(W128_REST_RUN) $(W128_REST_PERIOD) >> $(W128_REST_DIR)/files.f
	@echo "w128-bench-rest: $(W128_REST_RUN) on the RTL of $(W128_REST_RTL)"
	@$(call four_state_run,$(W128_REST_DIR)/files.f,alnair_rob_tb,$(W128_REST_DIR)/run.log); \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(W128_REST_DIR)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "w128-bench-rest: PASS"; \
	else \
	  grep -E "^(BENCH FAIL|ERROR)|FATAL|error" $(W128_REST_DIR)/run.log | head -5; \
	  echo "w128-bench-rest: FAIL (exit $$status), see $(W128_REST_DIR)/run.log"; \
	  exit 1; \
	fi

# On the release 1.4 function's RTL, whose window is 256, the first miss must
# be a staging write whose PSN has bit 7 set, because the model places it at
# psn mod 128 and the RTL at psn mod 256.
W128_REST_BAD_DIR  := $(W128_DIR)/bench-rest-bad
W128_REST_BAD_LINE := ^BENCH FAIL: .*first: write command for QP [0-9]+ PSN 0x[0-9a-f]*[89a-f][0-9a-f]: expected address 0x[0-9a-f]+ .*, seen address 0x[0-9a-f]+

w128-bench-rest-bad: w128-tb
	@mkdir -p $(W128_REST_BAD_DIR)
	@if $(MAKE) --no-print-directory w128-bench-rest W128_REST_RTL=design_lp.json W128_REST_DIR=$(W128_REST_BAD_DIR) \
	    > $(W128_REST_BAD_DIR).log 2>&1; then \
	  cat $(W128_REST_BAD_DIR).log; echo "w128-bench-rest-bad: the release 1.4 RTL passed $(W128_REST_RUN)"; exit 1; fi
	@grep -Eq "$(W128_REST_BAD_LINE)" $(W128_REST_BAD_DIR)/run.log || \
	  { cat $(W128_REST_BAD_DIR).log; echo "w128-bench-rest-bad: the first miss is not a staging write at psn mod 256"; exit 1; }
	@grep -m 1 "^BENCH FAIL" $(W128_REST_BAD_DIR)/run.log
	@echo "w128-bench-rest-bad: the release 1.4 RTL failed as it should"

# w128-TARGET runs TARGET with the derivative's settings (flow/grade_w128.mk):
# make w128-place places it in build/w128.
w128-%:
	@$(MAKE) --no-print-directory GRADE=w128 $*

# Every unit of the derivative that rtl128/ does not hold must be the release
# 1.4 function's own file: design_w128.json names rtl128/ for the units that
# the window changes and the same files as the recovery's design_lp.json for
# the rest, and rtl128/ holds only units that differ from the release 1.4
# function. A description with one unit taken from elsewhere must fail.
W128_DESIGN ?= design_w128.json

check-w128-rtl: metal-rtl
	@python3 scripts/check_derived_rtl.py --base design_lp.json --derived $(W128_DESIGN) --own rtl128 \
	  --changed-base $(METAL_RTL_DIR)

check-w128-rtl-bad: metal-rtl
	@mkdir -p build/checks
	sed 's|"rtl/rob_egress.sv"|"build/checks/rob_egress.sv"|' design_w128.json > build/checks/design_w128_bad.json
	cp rtl/rob_egress.sv build/checks/rob_egress.sv && echo "// changed" >> build/checks/rob_egress.sv
	@if $(MAKE) --no-print-directory check-w128-rtl W128_DESIGN=build/checks/design_w128_bad.json > build/checks/w128-rtl-bad.log 2>&1; then \
	  cat build/checks/w128-rtl-bad.log; echo "check-w128-rtl-bad: a changed unit outside rtl128/ passed"; exit 1; fi
	@grep -q "rob_egress.sv differs" build/checks/w128-rtl-bad.log || \
	  { cat build/checks/w128-rtl-bad.log; echo "check-w128-rtl-bad: no 'rob_egress.sv differs' failure"; exit 1; }
	@grep "differs" build/checks/w128-rtl-bad.log
	@echo "check-w128-rtl-bad: the changed unit was found as it should"

# The derivative's placement, cells coloured by unit, for the specification
doc/images/alnair_rob_w128_place.png: build/w128/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=build/w128/3_place_units.png PICTURE_STYLE=units PICTURE_WIDTH=800 \
	$(PICTURE_RUN) > build/w128/3_place_units.picture.log 2>&1
	@$(call picture_small,build/w128/3_place_units.png,300000)
	cp build/w128/3_place_units.png $@

# The derivative's signed layout, cells coloured by unit, for the release document
doc/images/alnair_rob_w128.png: build/w128/eco/6_eco.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=build/w128/eco/6_eco_units.png PICTURE_STYLE=units PICTURE_WIDTH=800 \
	$(PICTURE_RUN) > build/w128/eco/6_eco_units.picture.log 2>&1
	@$(call picture_small,build/w128/eco/6_eco_units.png,300000)
	cp build/w128/eco/6_eco_units.png $@

# Densities and the worst drop of each rail by region, of the signed layout
# and the voltage files of its sign-off run
W128_REGION_LEFS := $(foreach vt,R L SL,build/kit/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: regions-w128
regions-w128:
	python3 scripts/region_density.py build/w128/eco/6_eco.def $(addprefix --lef ,$(W128_REGION_LEFS)) \
	  --drop VDD=build/signoff-w128/ir/VDD.voltage.csv --drop VSS=build/signoff-w128/ir/VSS.voltage.csv
