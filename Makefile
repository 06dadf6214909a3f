#------------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets
#------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/alnair_rob.toml

# GRADE=1200 builds and checks the 1,200 MHz grade with the same targets,
# GRADE=lp the 1,100 MHz power and area recovery, and GRADE=w128 the
# window-128 derivative
ifeq ($(GRADE),1200)
include flow/grade_1200.mk
else ifeq ($(GRADE),lp)
include flow/grade_lp.mk
else ifeq ($(GRADE),w128)
include flow/grade_w128.mk
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE): the layouts of their own are 1200, lp and w128)
endif

include flow/flow.mk
include flow/metal_eco.mk
include flow/window128.mk
include model/model.mk
include scripts/checks.mk
include scripts/kit.mk
include scripts/readback.mk
include scripts/bench.mk
include scripts/masks.mk

.DEFAULT_GOAL := ci

.PHONY: ci signoff-ci signoff-metal-ci signoff-lp-ci signoff signoff-run signoff-eco-run signoff-lp-run signoff-w128-run \
        readback-eco

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

# Each step runs even when an earlier one failed, and the closing line counts
# them, so one report shows every miss.
CI_STEPS := signoff-ci signoff-metal-ci signoff-1200-ci check-grade-rtl check-grade-rtl-bad check-floorplan-bad check-design-bad \
            xprop-bad layout-picture-bad check-kit check-kit-bad check-layout-hashes-bad check-tree-bad place picture \
            check-floorplan check-spares-bad check-design xprop scan-shift scan-shift-bad equivalence signoff-early final \
            check-floorplan-final check-boundary-bad check-banned-bad check-macros-bad grade-place grade-check-floorplan \
            grade-equivalence grade-signoff-early signoff-lp-ci lp-place lp-check-floorplan lp-equivalence lp-signoff-early

# The window-128 derivative's steps run beside the others, after a prelude
# that builds the files that both read.
CI_PRELUDE    := kit macro-libs metal-rtl w128-tb
# The derivative's plan of 43,000 instances is for its routed layout, so its
# design check runs on the layout of its ECO stage, which its short flow
# builds within the time of the other group.
CI_W128_STEPS := signoff-w128-ci check-w128-rtl check-w128-rtl-bad w128-pin-plan-bad w128-place w128-check-floorplan w128-pin-x-bad w128-pin-table-bad \
                 w128-equivalence w128-signoff-early w128-bench-rest w128-bench-rest-bad w128-eco w128-check-design-final

ci:
	@CI_PRELUDE="$(CI_PRELUDE)" CI_STEPS="$(CI_STEPS)" CI_W128_STEPS="$(CI_W128_STEPS)" bash scripts/run_ci.sh

signoff-ci: macro-libs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The changed RTL of release 1.4 and its bench, with the runs of the change,
# on the derived kit that its configuration names
signoff-metal-ci: macro-libs kit metal-rtl
	signoff run signoff/alnair_rob_metal_eco.toml --only lock,design,bench --out build/signoff-metal-ci

# The 1,200 MHz grade's RTL and the release 1.4 bench at its period
signoff-1200-ci: macro-libs kit metal-rtl
	signoff run signoff/alnair_rob_1200.toml --only lock,design,bench --out build/signoff-1200-ci

# The recovery's RTL (the release 1.4 function) and the release 1.4 bench
signoff-lp-ci: macro-libs kit metal-rtl
	signoff run signoff/alnair_rob_lp.toml --only lock,design,bench --out build/signoff-lp-ci

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# The whole command on the final layout, then the project's own checks on
# the same layout, and the same for the kit-update ECO and for the
# metal-only change of release 1.4. Every step runs, and the closing line
# counts the misses. SIGNOFF_ARGS=--release adds the release bars to each
# run of the command.
SIGNOFF_ARGS  ?=
SIGNOFF_STEPS := signoff-run check-floorplan check-floorplan-signoff check-spares-bad check-boundary-bad \
                 check-design-final scan-shift-final xprop-final equivalence-final readback readback-bad check-kit check-banned \
                 check-macros check-tree check-tree-bad signoff-eco-run check-floorplan-eco check-design-eco scan-shift-eco xprop-eco \
                 equivalence-eco readback-eco check-tree-eco signoff-metal-run signoff-metal-suite13 metal-plan-bad metal-record-bad check-floorplan-metal check-used-spares-bad \
                 check-design-metal scan-shift-metal xprop-metal equivalence-metal equivalence-metal-bad gatesim-metal \
                 gatesim-metal-bad check-masks check-masks-bad readback-metal signoff-1200-run check-grade-rtl check-grade-rtl-bad \
                 grade-check-floorplan-signoff grade-check-design-final grade-scan-shift-final grade-xprop-final \
                 grade-equivalence-final grade-equivalence-final-bad grade-check-banned grade-check-tree grade-readback \
                 signoff-lp-run lp-power-book lp-check-floorplan-signoff lp-check-design-final lp-scan-shift-final lp-xprop-final \
                 lp-equivalence-final lp-equivalence-final-bad lp-check-banned lp-check-tree lp-readback \
                 signoff-w128-run w128-power-book w128-check-floorplan-signoff w128-check-design-final w128-scan-shift-final \
                 w128-xprop-final w128-equivalence-final w128-equivalence-final-bad w128-check-banned w128-check-tree \
                 w128-readback check-w128-rtl check-w128-rtl-bad w128-pin-x-bad w128-pin-table w128-pin-table-bad \
                 check-layout-hashes check-layout-hashes-bad

signoff: macro-libs gds handoff eco-gds handoff-eco metal-synth metal-gds handoff-metal grade-gds grade-handoff \
         lp-gds lp-handoff w128-tb w128-gds w128-handoff
	@bash scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff

signoff-eco-run:
	signoff run signoff/alnair_rob_eco.toml $(SIGNOFF_ARGS) --out build/signoff-eco

signoff-1200-run:
	signoff run signoff/alnair_rob_1200.toml $(SIGNOFF_ARGS) --out build/signoff-1200

signoff-lp-run:
	signoff run signoff/alnair_rob_lp.toml $(SIGNOFF_ARGS) --out build/signoff-lp

signoff-w128-run:
	signoff run signoff/alnair_rob_w128.toml $(SIGNOFF_ARGS) --out build/signoff-w128

readback-eco:
	@$(MAKE) --no-print-directory readback READBACK_VIEWS=build/handoff-eco READBACK_DEF=build/eco/6_eco.def \
	  READBACK_KIT=build/kit READBACK_DIR=build/readback-eco

#------------------------------------------------------------------------------
# The 1,200 MHz grade
#------------------------------------------------------------------------------

# grade-TARGET runs TARGET with the grade's settings (flow/grade_1200.mk):
# make grade-gds builds its layout in build/g1200, make grade-handoff its
# views in build/handoff-1200, and each check of the 1,100 MHz layout runs
# on it the same way.
.PHONY: check-grade-rtl check-grade-rtl-bad

grade-%:
	@$(MAKE) --no-print-directory GRADE=1200 $*

# lp-TARGET runs TARGET with the recovery's settings (flow/grade_lp.mk):
# make lp-gds builds its layout in build/lp, make lp-handoff its views in
# build/handoff-lp.
lp-%:
	@$(MAKE) --no-print-directory GRADE=lp $*

# The grade's units in rtl1200/ must equal the frozen units with the release
# 1.4 change applied, every unit that the change touches must be among them,
# and a copy with one line changed must fail.
GRADE_RTL_DIR ?= rtl1200

check-grade-rtl: metal-rtl
	@status=0; \
	for unit in $$(sed -n 's|^+++ b/rtl/||p' $(METAL_PATCH)); do \
	  test -f $(GRADE_RTL_DIR)/$$unit || { echo "check-grade-rtl: $$unit, which the change touches, is not in $(GRADE_RTL_DIR)"; status=1; }; \
	done; \
	for file in $(GRADE_RTL_DIR)/*.sv; do \
	  if cmp -s $$file $(METAL_RTL_DIR)/$$(basename $$file); then echo "check-grade-rtl: $$file equals the changed RTL"; \
	  else echo "check-grade-rtl: $$file differs from $(METAL_RTL_DIR)/$$(basename $$file)"; status=1; fi; \
	done; \
	exit $$status

check-grade-rtl-bad: metal-rtl
	@rm -rf build/checks/grade-rtl-bad && mkdir -p build/checks/grade-rtl-bad
	cp rtl1200/*.sv build/checks/grade-rtl-bad/
	sed -i '0,/POOL_MODE/s/POOL_MODE/POOL_MODE_X/' build/checks/grade-rtl-bad/rob_pkg.sv
	@rm build/checks/grade-rtl-bad/rob_pool.sv
	@if $(MAKE) --no-print-directory check-grade-rtl GRADE_RTL_DIR=build/checks/grade-rtl-bad > build/checks/grade-rtl-bad.log 2>&1; then \
	  cat build/checks/grade-rtl-bad.log; echo "check-grade-rtl-bad: the changed copy passed"; exit 1; fi
	@for miss in "rob_pkg.sv differs" "rob_pool.sv, which the change touches, is not in"; do \
	  grep -q "$$miss" build/checks/grade-rtl-bad.log || \
	    { cat build/checks/grade-rtl-bad.log; echo "check-grade-rtl-bad: no '$$miss' failure"; exit 1; }; \
	done
	@grep -E "differs|not in" build/checks/grade-rtl-bad.log
	@echo "check-grade-rtl-bad: the changed and the missing unit were found as they should"


# The grade's signed-off layout, cells coloured by unit, for the release document
doc/images/alnair_rob_1200.png: build/g1200/eco/6_eco.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=build/g1200/eco/6_eco_units.png PICTURE_STYLE=units PICTURE_WIDTH=800 \
	$(PICTURE_RUN) > build/g1200/eco/6_eco_units.picture.log 2>&1
	@$(call picture_small,build/g1200/eco/6_eco_units.png,300000)
	cp build/g1200/eco/6_eco_units.png $@

# The recovery's signed-off layout, cells coloured by unit, for the release
# document (release 1.6's picture, of run 047, is alnair_rob_lp_release_1_6.png,
# drawn by this rule at e8a10ba)
doc/images/alnair_rob_lp.png: build/lp/eco/6_eco.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=build/lp/eco/6_eco_units.png PICTURE_STYLE=units PICTURE_WIDTH=800 \
	$(PICTURE_RUN) > build/lp/eco/6_eco_units.picture.log 2>&1
	@$(call picture_small,build/lp/eco/6_eco_units.png,300000)
	cp build/lp/eco/6_eco_units.png $@
