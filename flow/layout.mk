LAYOUT_DESIGN ?= evenlode_rvd
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_TECH_LEF ?= build/tech/asap7_tech_7m.lef
LAYOUT_SET_RC ?= build/tech/setRC_7m.tcl
LAYOUT_TRACKS ?= build/tech/make_tracks_7m.tcl
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

LAYOUT_COMMON = flow/util.tcl flow/$(LAYOUT_DESIGN)/setup.tcl \
  $(LAYOUT_TECH_LEF) $(LAYOUT_SET_RC) $(LAYOUT_TRACKS) $(LAYOUT_SDC)

LAYOUT_ENV = DESIGN=$(LAYOUT_DESIGN) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
  NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC=$(abspath $(LAYOUT_SDC)) \
  TECH_LEF=$(abspath $(LAYOUT_TECH_LEF)) SET_RC=$(abspath $(LAYOUT_SET_RC)) TRACKS=$(abspath $(LAYOUT_TRACKS)) \
  PLATFORM_DIR=$(LAYOUT_PLATFORM)

.PHONY: floorplan place groute check-floorplan picture layout-clean

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
groute: $(LAYOUT_DIR)/3_groute.odb
check-floorplan: $(LAYOUT_DIR)/check_floorplan.ok
picture: $(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/congestion.png $(LAYOUT_DIR)/final.png

# a stage runs again only when the content of its inputs changes
define layout_inputs
$(LAYOUT_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define layout_stage
$(eval $(call layout_inputs,$(1),$(LAYOUT_COMMON) $(3) $(4)))
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@$$(if $$(PNR),,$$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(LAYOUT_ENV) $$(PNR) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/logs/$(1).log
endef

$(eval $(call layout_stage,2_1_floorplan,flow/floorplan.tcl,flow/floorplan.tcl flow/$(LAYOUT_DESIGN)/floorplan.tcl,$(LAYOUT_NETLIST)))
$(eval $(call layout_stage,2_2_scan_swap,flow/scan_swap.tcl,flow/scan_swap.tcl,$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_floorplan,flow/pdn.tcl,flow/pdn.tcl,$(LAYOUT_DIR)/2_2_scan_swap.odb))
$(eval $(call layout_stage,3_1_global_place,flow/global_place.tcl,flow/global_place.tcl,$(LAYOUT_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,3_place,flow/place.tcl,flow/place.tcl,$(LAYOUT_DIR)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,3_groute,flow/groute.tcl,flow/groute.tcl,$(LAYOUT_DIR)/3_place.odb))

$(eval $(call layout_inputs,check_floorplan,scripts/check_floorplan.tcl flow/$(LAYOUT_DESIGN)/setup.tcl $(LAYOUT_TECH_LEF) $(LAYOUT_DIR)/2_floorplan.def $(LAYOUT_DIR)/3_place.def))
$(LAYOUT_DIR)/check_floorplan.ok: $(LAYOUT_DIR)/check_floorplan.inputs
	@$(if $(OPENROAD),,$(error OPENROAD is not set: tools/tools.mk names the open layout tool))
	@rm -f $@
	@$(LAYOUT_ENV) START_DEF=$(abspath $(LAYOUT_DIR)/2_floorplan.def) PLACED_DEF=$(abspath $(LAYOUT_DIR)/3_place.def) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/reports/check_floorplan.txt 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/check_floorplan.txt; exit $$status
	@touch $@

$(eval $(call layout_inputs,picture,scripts/picture.tcl flow/util.tcl flow/$(LAYOUT_DESIGN)/setup.tcl $(LAYOUT_DIR)/3_groute.def))
$(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/congestion.png &: $(LAYOUT_DIR)/picture.inputs
	@$(if $(OPENROAD),,$(error OPENROAD is not set: tools/tools.mk names the open layout tool))
	@echo "layout: pictures"
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	@grep '^mouth' $(LAYOUT_DIR)/logs/picture.log

$(eval $(call layout_inputs,picture_final,scripts/picture_final.tcl flow/util.tcl flow/$(LAYOUT_DESIGN)/setup.tcl $(LAYOUT_DIR)/6_final.def))
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/picture_final.inputs
	@$(if $(OPENROAD),,$(error OPENROAD is not set: tools/tools.mk names the open layout tool))
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture_final.tcl > $(LAYOUT_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture_final.log; exit 1; }

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

layout-clean:
	rm -rf $(LAYOUT_DIR)

FORCE:
