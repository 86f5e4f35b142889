# GDS layers that a metal-only change alters against its base, by an XOR of the flat layouts.
# Only M1 to M4 and V1 to V3 may change between release 1.3 and release 1.3.1.
MASK_BASE_GDS ?= build/spares/layout/6_final.gds
MASK_NEW_GDS ?= build/metal1/layout/6_final.gds
MASK_REPORT ?= build/metal1/layout/reports/mask_diff.txt
MASK_THREADS ?= 4
MASK_DIR = $(patsubst %/,%,$(dir $(MASK_REPORT)))
MASK_STAMP = $(basename $(MASK_REPORT))

.PHONY: mask-diff

mask-diff: $(MASK_STAMP).ok

$(eval $(call layout_inputs,$(notdir $(MASK_STAMP)),scripts/mask_diff.py $(MASK_BASE_GDS) $(MASK_NEW_GDS) \
  $(FINISH_KIT_LYT),$(MASK_DIR)))
$(MASK_STAMP).ok: $(MASK_STAMP).inputs
	@$(if $(KLAYOUT),,$(error KLAYOUT is not set: tools/tools.mk names the layout viewer))
	@rm -f $@ $(MASK_REPORT)
	@echo "mask-diff: $(MASK_NEW_GDS) against $(MASK_BASE_GDS), report in $(MASK_REPORT)"
	@$(KLAYOUT) -b -rd base=$(MASK_BASE_GDS) -rd new=$(MASK_NEW_GDS) -rd kit_lyt=$(FINISH_KIT_LYT) \
	  -rd report=$(MASK_REPORT) -rd threads=$(MASK_THREADS) -r scripts/mask_diff.py
	@test -s $(MASK_REPORT) || { echo "mask-diff: no report written to $(MASK_REPORT)"; exit 1; }
	@touch $@
