# Release 1.3: the tape-out base. The function of release 1.1 (the patched copy that eco/eco1.mk
# writes under build/eco1/src) built anew from synthesis to GDS at the 0.952 ns period of
# release 1.0, with spare cells, through the rules that build the speed grade.

SPARES_DIR = build/spares
SPARES_DESIGN = evenlode_rvd_spares
SPARES_SDC = constraints/func.sdc
SPARES_SHIFT_SDC = constraints/shift.sdc
SPARES_DESIGN_JSON = $(ECO1_SRC)/design.json
SPARES_SIGNOFF_CONFIG = signoff/evenlode_rvd_spares.toml
SPARES_CHECKS = check_floorplan check_removed_layers check_strap_share check_keepout check_clock check_feed_points \
  check_spares
SPARES_MORE_CHECKS = check-spares
SPARES_EXTRA_VARS = LAYOUT_PLACE_FROM=3_3_spares HANDOFF_SPARES=1

$(eval $(call level_rules,spares,SPARES))

# spare clusters between the scan stitch and detailed placement
$(eval $(call layout_stage,3_3_spares,flow/spares.tcl,flow/spares.tcl,$(LAYOUT_DIR)/3_2_scan_stitch.odb))
$(LAYOUT_DIR)/spare_map.tsv: $(LAYOUT_DIR)/3_3_spares.odb ;

# the placed units with the spare clusters, for the documents
.PHONY: spares-picture-units

spares-picture-units:
	@$(SPARES_SUB) picture-units PICTURE_DIR=$(SPARES_DIR)/pictures
	@mkdir -p doc
	@cp $(SPARES_DIR)/pictures/units.png doc/units_spares.png
	@echo "wrote doc/units_spares.png"
