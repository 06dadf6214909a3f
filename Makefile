#------------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets
#------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/alnair_rob.toml

include flow/flow.mk
include flow/metal_eco.mk
include model/model.mk
include scripts/checks.mk
include scripts/kit.mk
include scripts/readback.mk
include scripts/bench.mk
include scripts/masks.mk

.DEFAULT_GOAL := ci

.PHONY: ci signoff-ci signoff-metal-ci signoff signoff-run signoff-eco-run readback-eco

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

# Each step runs even when an earlier one failed, and the closing line counts
# them, so one report shows every miss.
CI_STEPS := signoff-ci signoff-metal-ci check-floorplan-bad check-design-bad xprop-bad layout-picture-bad check-kit check-kit-bad \
            check-layout-hashes-bad place picture check-floorplan check-spares-bad check-design xprop scan-shift \
            scan-shift-bad equivalence signoff-early final check-floorplan-final check-boundary-bad check-banned-bad check-macros-bad

ci:
	@bash scripts/run_steps.sh $(CI_STEPS)

signoff-ci: macro-libs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The changed RTL of release 1.4 and its bench, with the runs of the change,
# on the derived kit that its configuration names
signoff-metal-ci: macro-libs kit metal-rtl
	signoff run signoff/alnair_rob_metal_eco.toml --only lock,design,bench --out build/signoff-metal-ci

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
                 check-macros signoff-eco-run check-floorplan-eco check-design-eco scan-shift-eco xprop-eco \
                 equivalence-eco readback-eco signoff-metal-run signoff-metal-suite13 metal-plan-bad metal-record-bad check-floorplan-metal check-used-spares-bad \
                 check-design-metal scan-shift-metal xprop-metal equivalence-metal equivalence-metal-bad gatesim-metal \
                 gatesim-metal-bad check-masks check-masks-bad readback-metal check-layout-hashes check-layout-hashes-bad

signoff: macro-libs gds handoff eco-gds handoff-eco metal-synth metal-gds handoff-metal
	@bash scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff

signoff-eco-run:
	signoff run signoff/alnair_rob_eco.toml $(SIGNOFF_ARGS) --out build/signoff-eco

readback-eco:
	@$(MAKE) --no-print-directory readback READBACK_VIEWS=build/handoff-eco READBACK_DEF=build/eco/6_eco.def \
	  READBACK_KIT=build/kit READBACK_DIR=build/readback-eco
