SPARES_USED ?=
SPARES_CHECK_INPUTS = scripts/check_spares.py $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/spare_map.tsv \
  $(LAYOUT_DIR)/scan_chains.tsv $(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS) $(SPARES_USED)

.PHONY: check-spares

check-spares: $(LAYOUT_DIR)/check_spares.ok

# spare grid, reach, ties and scan classes on the final DEF
$(eval $(call layout_inputs,check_spares,$(SPARES_CHECK_INPUTS)))
$(LAYOUT_DIR)/check_spares.ok: $(LAYOUT_DIR)/check_spares.inputs
	@rm -f $@
	@mkdir -p $(LAYOUT_DIR)/reports
	@python3 scripts/check_spares.py $(if $(SPARES_USED),--used $(SPARES_USED)) $(LAYOUT_DIR)/6_final.def \
	  $(LAYOUT_DIR)/spare_map.tsv $(LAYOUT_DIR)/scan_chains.tsv $(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS) \
	  > $(LAYOUT_DIR)/reports/check_spares.txt 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/check_spares.txt; exit $$status
	@touch $@
