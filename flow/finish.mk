FINISH_RCX ?= build/tech/rcx_patterns_7m.rules
FINISH_LYT ?= build/tech/asap7_7m.lyt
FINISH_KIT_LYT ?= $(LAYOUT_PLATFORM)/KLayout/asap7.lyt
FINISH_FLAVORS ?= R L SL
FINISH_MACROS ?= $(MACROS)
FINISH_CELL_LEFS = $(foreach flavor,$(FINISH_FLAVORS),$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
FINISH_MACRO_LEFS = $(foreach macro,$(FINISH_MACROS),$(LAYOUT_PLATFORM)/lef/$(macro).lef)
FINISH_CELL_GDS = $(foreach flavor,$(FINISH_FLAVORS),$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
# the SRAMs have abstracts only
FINISH_ALLOW_EMPTY ?= fake.*
LAYOUT_TOP ?= evenlode_rvd
SIGNOFF_SPEF_DIR ?= build/signoff/$(LAYOUT_DESIGN)/parasitics

FINISH_COMMON = $(LAYOUT_COMMON) flow/finish.tcl flow/$(LAYOUT_DESIGN)/clock.tcl tools/hold_repair.tcl $(FINISH_RCX)
FINISH_ENV = $(LAYOUT_ENV) RCX_RULES=$(abspath $(FINISH_RCX))

.PHONY: cts route final gds eco check-layers check-straps check-keepout check-clock check-feed-points check-pins

cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
check-layers: $(LAYOUT_DIR)/check_removed_layers.ok
check-straps: $(LAYOUT_DIR)/check_strap_share.ok
check-keepout: $(LAYOUT_DIR)/check_keepout.ok
check-clock: $(LAYOUT_DIR)/check_clock.ok
check-feed-points: $(LAYOUT_DIR)/check_feed_points.ok

# stage name, script, further inputs, outputs, further environment
define finish_stage
$(eval $(call layout_inputs,$(1),$(FINISH_COMMON) $(2) $(3)))
$(addprefix $(LAYOUT_DIR)/,$(4)) &: $(LAYOUT_DIR)/$(1).inputs
	@$$(if $$(PNR),,$$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(FINISH_ENV) $(5) $$(PNR) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/logs/$(1).log
	@# an output that the stage leaves unchanged would otherwise look out of date
	@touch $(addprefix $(LAYOUT_DIR)/,$(4))
	@grep -h '^figure' $(LAYOUT_DIR)/logs/$(1).log | grep -E '_(wns|tns)_|overflow|violations|seconds|peak_mb' || true
endef

# The tree is built in the repair stage, or in a stage of its own that later stages take up.
LAYOUT_CTS_FROM ?= 3_place
$(eval $(call finish_stage,4_1_tree,flow/tree.tcl,flow/clock_tree.tcl $(LAYOUT_DIR)/3_place.odb,4_1_tree.odb 4_1_tree.def))

# Scan links ordered again once the tree stands. The step reads the chain lists that it writes,
# so they are no inputs of its own.
$(eval $(call finish_stage,4_2_scan_order,flow/scan_order.tcl,$(LAYOUT_DIR)/4_1_tree.odb,4_2_scan_order.odb 4_2_scan_order.def))
$(eval $(call finish_stage,4_cts,flow/cts.tcl,flow/clock_tree.tcl $(LAYOUT_DIR)/$(LAYOUT_CTS_FROM).odb,4_cts.odb 4_cts.def,\
  CTS_FROM=$(LAYOUT_CTS_FROM)))
$(eval $(call finish_stage,5_route,flow/route.tcl,$(LAYOUT_DIR)/4_cts.odb,\
  5_groute.odb 5_groute.def 5_route.odb 5_route.def 6_1_fill.odb 6_1_fill.def 6_1_fill.spef))
$(eval $(call finish_stage,6_final,flow/eco.tcl,flow/$(LAYOUT_DESIGN)/eco.tcl $(LAYOUT_DIR)/6_1_fill.odb \
  $(LAYOUT_DIR)/6_1_fill.spef,6_final.odb 6_final.def 6_final.spef,ECO_FROM=$(abspath $(LAYOUT_DIR)/6_1_fill.odb)))

# The ECO again on the final database. Sign-off's parasitics are read only where its last
# report was made on this very DEF, since those of another layout would time the wrong wires.
eco: $(LAYOUT_DIR)/6_final.odb
	@$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@echo "layout: 6_eco"
	@spef_dir=; \
	if [ -f $(SIGNOFF_SPEF_DIR)/../report.json ] && \
	  grep -q "$$(sha256sum < $(LAYOUT_DIR)/6_final.def | cut -d' ' -f1)" $(SIGNOFF_SPEF_DIR)/../report.json; then \
	  spef_dir=$(abspath $(SIGNOFF_SPEF_DIR)); \
	else \
	  echo "layout: no sign-off report on this DEF, so the ECO times the stage's own SPEF"; \
	fi; \
	$(FINISH_ENV) ECO_FROM=$(abspath $(LAYOUT_DIR)/6_final.odb) ECO_SPEF_DIR=$$spef_dir \
	  $(PNR) flow/eco.tcl > $(LAYOUT_DIR)/logs/6_eco.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_eco.log; exit 1; }
	@grep -h '^figure' $(LAYOUT_DIR)/logs/6_eco.log | grep -E 'eco_|_(wns|tns)_' || true
	@$(MAKE) --no-print-directory gds

# GDS from the final DEF and the kit's cell layouts
$(eval $(call layout_inputs,6_final_gds,scripts/gds_merge.py $(LAYOUT_DIR)/6_final.def $(FINISH_LYT) \
  $(LAYOUT_TECH_LEF) $(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS) $(FINISH_CELL_GDS)))
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final_gds.inputs
	@$(if $(KLAYOUT),,$(error KLAYOUT is not set: tools/tools.mk names the layout viewer))
	@echo "layout: 6_final.gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -rd def_file=$(abspath $(LAYOUT_DIR)/6_final.def) -rd gds_file=$(abspath $@) \
	  -rd top=$(LAYOUT_TOP) -rd lyt=$(abspath $(FINISH_LYT)) \
	  -rd lefs="$(abspath $(LAYOUT_TECH_LEF)) $(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS)" \
	  -rd cell_gds="$(FINISH_CELL_GDS)" -rd allow_empty='$(FINISH_ALLOW_EMPTY)' \
	  -r scripts/gds_merge.py > $(LAYOUT_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_gds.log; rm -f $@; exit 1; }; \
	echo "layout: 6_final.gds took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/logs/6_gds.log
	@grep -E '^(note|pins|wrote)' $(LAYOUT_DIR)/logs/6_gds.log

# own checks on the final layout
$(eval $(call layout_inputs,check_removed_layers,scripts/check_removed_layers.py $(LAYOUT_DIR)/6_final.gds $(FINISH_KIT_LYT)))
$(LAYOUT_DIR)/check_removed_layers.ok: $(LAYOUT_DIR)/check_removed_layers.inputs
	@$(if $(KLAYOUT),,$(error KLAYOUT is not set: tools/tools.mk names the layout viewer))
	@rm -f $@
	@mkdir -p $(LAYOUT_DIR)/reports
	@$(KLAYOUT) -b -rd gds=$(abspath $(LAYOUT_DIR)/6_final.gds) -rd kit_lyt=$(FINISH_KIT_LYT) \
	  -r scripts/check_removed_layers.py > $(LAYOUT_DIR)/reports/check_removed_layers.txt 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/check_removed_layers.txt; exit $$status
	@touch $@

# script, report name
define finish_check
$(eval $(call layout_inputs,$(2),$(FINISH_COMMON) $(1) $(LAYOUT_DIR)/6_final.odb))
$(LAYOUT_DIR)/$(2).ok: $(LAYOUT_DIR)/$(2).inputs
	@$$(if $$(PNR),,$$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@rm -f $$@
	@mkdir -p $(LAYOUT_DIR)/reports
	@$(FINISH_ENV) CHECK_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) $$(PNR) $(1) > $(LAYOUT_DIR)/reports/$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(pass|FAIL|keep-out)' $(LAYOUT_DIR)/reports/$(2).log > $(LAYOUT_DIR)/reports/$(2).txt; \
	  cat $(LAYOUT_DIR)/reports/$(2).txt; \
	  if [ $$$$status -ne 0 ]; then tail -5 $(LAYOUT_DIR)/reports/$(2).log; exit 1; fi
	@touch $$@
endef

$(eval $(call finish_check,scripts/check_strap_share.tcl,check_strap_share))
$(eval $(call finish_check,scripts/check_keepout.tcl,check_keepout))

# sign-off's supply feed points, each on an M7 strap of its own net in the final DEF
# outline, pin shapes and pin order against a DEF that gives them
PINS_REFERENCE ?=

check-pins: $(LAYOUT_DIR)/check_pins.ok

$(eval $(call layout_inputs,check_pins,scripts/check_pins.py $(PINS_REFERENCE) $(LAYOUT_DIR)/6_final.def))
$(LAYOUT_DIR)/check_pins.ok: $(LAYOUT_DIR)/check_pins.inputs
	@rm -f $@
	@$(if $(PINS_REFERENCE),,echo "check-pins: PINS_REFERENCE names no DEF"; exit 1)
	@mkdir -p $(LAYOUT_DIR)/reports
	@python3 scripts/check_pins.py $(PINS_REFERENCE) $(LAYOUT_DIR)/6_final.def > $(LAYOUT_DIR)/reports/check_pins.txt 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/check_pins.txt; exit $$status
	@touch $@

$(eval $(call layout_inputs,check_feed_points,scripts/check_feed_points.py signoff/power_sources.toml $(LAYOUT_DIR)/6_final.def))
$(LAYOUT_DIR)/check_feed_points.ok: $(LAYOUT_DIR)/check_feed_points.inputs
	@rm -f $@
	@mkdir -p $(LAYOUT_DIR)/reports
	@python3 scripts/check_feed_points.py signoff/power_sources.toml $(LAYOUT_DIR)/6_final.def \
	  > $(LAYOUT_DIR)/reports/check_feed_points.txt 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/check_feed_points.txt; exit $$status
	@touch $@

# worst slack by group of the speed grade's budget, with the stage's own parasitics
.PHONY: slack-groups
# SLACK_THROUGH, in the environment, names pins whose paths replace the budget's groups
SLACK_REPORT ?= $(LAYOUT_DIR)/reports/slack_groups.txt
slack-groups: $(SLACK_REPORT)

$(SLACK_REPORT): scripts/report_slack_groups.tcl $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef FORCE
	@$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(@D)
	@$(FINISH_ENV) CHECK_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) CHECK_SPEF=$(abspath $(LAYOUT_DIR)/6_final.spef) \
	  $(PNR) scripts/report_slack_groups.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	@grep '^group' $(basename $@).log > $@
	@cat $@

# clock trees in each mode, at each corner
FINISH_MODES ?= func:constraints/func.sdc shift:constraints/shift.sdc

$(eval $(call layout_inputs,check_clock,$(FINISH_COMMON) scripts/check_clock.tcl $(LAYOUT_DIR)/6_final.odb \
  $(foreach mode,$(FINISH_MODES),$(lastword $(subst :, ,$(mode))))))
$(LAYOUT_DIR)/check_clock.ok: $(LAYOUT_DIR)/check_clock.inputs
	@$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@rm -f $@
	@mkdir -p $(LAYOUT_DIR)/reports
	@failed=0; \
	for entry in $(FINISH_MODES); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; log=$(LAYOUT_DIR)/reports/check_clock_$$mode.log; \
	  $(FINISH_ENV) SDC=$(abspath .)/$$sdc CHECK_MODE=$$mode CHECK_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) \
	    $(PNR) scripts/check_clock.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(pass|FAIL|clock |mode )' $$log; \
	  grep -q '^check_clock: all passed' $$log || { tail -5 $$log; failed=1; }; \
	done; \
	exit $$failed
	@touch $@
