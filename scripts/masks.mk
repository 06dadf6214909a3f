#------------------------------------------------------------------------------
# masks.mk
# Mask layers and used spares of the metal-only change
#------------------------------------------------------------------------------

.PHONY: check-masks check-masks-bad check-used-spares-bad

MASKS_A       ?= $(ECO_DIR)/6_eco.gds
MASKS_B       ?= build/metal_eco/6_metal.gds
MASKS_REPORT  ?= build/metal_eco/masks.txt
MASKS_BAD_DIR ?= build/masks
MASKS_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Both layouts are read whole, and the layers are compared in four
# processes. A run that hangs fails at the time-out.
CHECK_MASKS   := timeout 1800 python3 scripts/check_masks.py --tech $(MASKS_TECH) --threads 4

#------------------------------------------------------------------------------
# Mask layers
#------------------------------------------------------------------------------

check-masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	$(CHECK_MASKS) --out $(MASKS_REPORT) $(MASKS_A) $(MASKS_B)

# One logic cell of the layout moved a site east must fail on a base layer
# and on its placement.
check-masks-bad:
	@mkdir -p $(MASKS_BAD_DIR)
	python3 tests/cases/bad_masks.py $(MASKS_A) $(MASKS_BAD_DIR)/bad_masks.gds --expected $(MASKS_BAD_DIR)/bad_masks.expected
	@if $(CHECK_MASKS) $(MASKS_A) $(MASKS_BAD_DIR)/bad_masks.gds > $(MASKS_BAD_DIR)/bad_masks.log 2>&1; then \
	  cat $(MASKS_BAD_DIR)/bad_masks.log; echo "check-masks-bad: the moved cell passed"; exit 1; fi
	@grep -Eq "^MISS  layer .*, base\) differs" $(MASKS_BAD_DIR)/bad_masks.log || \
	  { cat $(MASKS_BAD_DIR)/bad_masks.log; echo "check-masks-bad: no base layer failed"; exit 1; }
	@grep -Fxq "MISS  $$(cat $(MASKS_BAD_DIR)/bad_masks.expected)" $(MASKS_BAD_DIR)/bad_masks.log || \
	  { cat $(MASKS_BAD_DIR)/bad_masks.log; echo "check-masks-bad: no miss for the moved cell"; exit 1; }
	@grep "^MISS" $(MASKS_BAD_DIR)/bad_masks.log
	@echo "check-masks-bad: the moved cell failed as it should"

#------------------------------------------------------------------------------
# Used spares
#------------------------------------------------------------------------------

# Spares of cluster 012 wired into the ECO's DEF must pass against their
# record, and three spares of cluster 013 wired badly in a second copy must
# each fail with a line of their own.
USED_SPARES_DEF  ?= $(ECO_DIR)/6_eco.def
USED_SPARES_LIST ?= $(ECO_DIR)/6_eco.spares.txt
USED_SPARES_ARGS  = --synth-units $(FLOW_DIR)/synth_units.txt --reference-def $(USED_SPARES_DEF)

check-used-spares-bad:
	@mkdir -p $(MASKS_BAD_DIR)
	python3 tests/cases/bad_used_spares.py $(USED_SPARES_DEF) --spare-list $(USED_SPARES_LIST) --out-dir $(MASKS_BAD_DIR)
	@for case in good bad; do \
	  $(CHECK_FLOORPLAN) $(USED_SPARES_ARGS) --eco-record $(MASKS_BAD_DIR)/used_spares_$$case.record \
	    --spare-list $(MASKS_BAD_DIR)/used_spares_$$case.spares.txt $(MASKS_BAD_DIR)/used_spares_$$case.def \
	    > $(MASKS_BAD_DIR)/used_spares_$$case.log 2>&1; echo $$? > $(MASKS_BAD_DIR)/used_spares_$$case.status; \
	done
	@test "$$(cat $(MASKS_BAD_DIR)/used_spares_good.status)" = 0 || \
	  { cat $(MASKS_BAD_DIR)/used_spares_good.log; echo "check-used-spares-bad: the good case failed"; exit 1; }
	@grep "^      spares used" $(MASKS_BAD_DIR)/used_spares_good.log
	@test "$$(cat $(MASKS_BAD_DIR)/used_spares_bad.status)" = 1 || \
	  { cat $(MASKS_BAD_DIR)/used_spares_bad.log; echo "check-used-spares-bad: the bad case did not fail"; exit 1; }
	@while read -r miss; do \
	  grep -Fxq "MISS  $$miss" $(MASKS_BAD_DIR)/used_spares_bad.log || \
	    { cat $(MASKS_BAD_DIR)/used_spares_bad.log; echo "check-used-spares-bad: no '$$miss' failure"; exit 1; }; \
	done < $(MASKS_BAD_DIR)/used_spares_bad.expected
	@grep "^MISS" $(MASKS_BAD_DIR)/used_spares_bad.log
	@echo "check-used-spares-bad: the bad spares failed as they should"
