# Release 1.4: the function of release 1.3.1 (its patched copy under build/metal1/src), unchanged,
# built anew from synthesis to GDS at the 1.05 GHz period with less cell area and power, in the
# place of release 1.3.1, whose signed-off DEF gives its pins.

RECOVERY_DIR = build/recovery
RECOVERY_DESIGN = evenlode_rvd_recovery
RECOVERY_SDC = constraints/func.sdc
RECOVERY_SHIFT_SDC = constraints/shift.sdc
RECOVERY_DESIGN_JSON = $(METAL1_SRC)/design.json
RECOVERY_SIGNOFF_CONFIG = signoff/evenlode_rvd_recovery.toml
RECOVERY_SOURCE = metal1-src
RECOVERY_RTL_LIST = $(METAL1_RTL_LIST)
RECOVERY_BENCH_LIST = $(METAL1_BENCH_LIST)
RECOVERY_PINS_DEF = $(METAL1_LAYOUT)/6_final.def
RECOVERY_PINS_TARGET = metal1-layout
RECOVERY_PLACE_NEEDS = recovery-held
RECOVERY_CI_NEEDS = metal1-src ci-metal1-layout ci-recovery-synth
RECOVERY_CHECKS = check_floorplan check_removed_layers check_strap_share check_keepout check_clock check_feed_points \
  check_spares
RECOVERY_MORE_CHECKS = check-spares census
# the census of the final layout fails above half the hold cells of release 1.3
RECOVERY_HOLD_CELL_LIMIT = 3588
RECOVERY_EXTRA_VARS = LAYOUT_PLACE_FROM=3_3_spares LAYOUT_CTS_FROM=4_2_scan_order LAYOUT_CHAINS_FROM=4_2_scan_order \
  HANDOFF_SPARES=1 \
  CENSUS_LIMIT=$(RECOVERY_HOLD_CELL_LIMIT)

# the level starts from the DEF that release 1.3.1 signed off, and from no other rebuild of it
.PHONY: recovery-held ci-recovery-synth

recovery-held:
	@test -s $(RECOVERY_PINS_DEF) || $(MAKE) --no-print-directory $(RECOVERY_PINS_TARGET)
	@grep -F ' $(RECOVERY_PINS_DEF)' runs/release_defs.sha256 | sha256sum -c - || \
	  { echo "recovery: $(RECOVERY_PINS_DEF) is not the DEF that release 1.3.1 signed off"; exit 1; }

$(eval $(call level_rules,recovery,RECOVERY))

# in CI, the synthesis runs beside the layouts of the levels before it
ci-recovery-synth: metal1-src
	$(MAKE) --no-print-directory recovery-synth

# the census of an earlier stage, which no limit applies to
CENSUS_AT ?= 4_cts

.PHONY: recovery-census-stage

recovery-census-stage:
	@$(RECOVERY_SUB) census CENSUS_STAGE=$(CENSUS_AT) CENSUS_LIMIT=

# the placed units with the spare clusters, and the tree's cells by level, for the documents
.PHONY: recovery-pictures

recovery-pictures:
	@$(RECOVERY_SUB) picture-units picture-tree PICTURE_DIR=$(RECOVERY_DIR)/pictures
	@mkdir -p doc
	@cp $(RECOVERY_DIR)/pictures/units.png doc/units_recovery.png
	@cp $(RECOVERY_DIR)/pictures/tree.png doc/tree_recovery.png
	@echo "wrote doc/units_recovery.png doc/tree_recovery.png"
