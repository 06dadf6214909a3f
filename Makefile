#------------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets
#------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/alnair_rob.toml

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/kit.mk

.DEFAULT_GOAL := ci

.PHONY: ci signoff-ci signoff signoff-run

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

# Each step runs even when an earlier one failed, and the closing line counts
# them, so one report shows every miss.
CI_STEPS := signoff-ci check-floorplan-bad check-design-bad xprop-bad place picture check-floorplan \
            check-design xprop scan-shift scan-shift-bad equivalence signoff-early

ci:
	@bash scripts/run_steps.sh $(CI_STEPS)

signoff-ci: macro-libs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# The whole command on the final layout, then the project's own checks on
# the same layout. Every step runs, and the closing line counts the misses.
SIGNOFF_STEPS := signoff-run check-floorplan check-design-final scan-shift-final xprop-final

signoff: macro-libs gds handoff
	@bash scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff
