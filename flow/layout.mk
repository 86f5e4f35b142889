LAYOUT_DESIGN ?= evenlode_rvd
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_TECH_LEF ?= build/tech/asap7_tech_7m.lef
LAYOUT_SET_RC ?= build/tech/setRC_7m.tcl
LAYOUT_TRACKS ?= build/tech/make_tracks_7m.tcl
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# files that a level's floorplan reads besides the netlist
LAYOUT_FLOORPLAN_INPUTS ?=
# the stage that detailed placement starts from: the scan stitch, or the spare cells after it
LAYOUT_PLACE_FROM ?= 3_2_scan_stitch

# pictures for the documents, written to a folder of their own if asked
PICTURE_DIR ?= $(LAYOUT_DIR)
PICTURE_WIDTH ?= 900
PICTURE_CONVERT ?= convert

# A level's settings source those of the levels it follows, so every stage reads all of them.
LAYOUT_SETTINGS = $(sort $(wildcard flow/evenlode_rvd*/*.tcl))
LAYOUT_COMMON = flow/util.tcl $(LAYOUT_SETTINGS) \
  $(LAYOUT_TECH_LEF) $(LAYOUT_SET_RC) $(LAYOUT_TRACKS) $(LAYOUT_SDC)

LAYOUT_ENV = DESIGN=$(LAYOUT_DESIGN) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
  NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC=$(abspath $(LAYOUT_SDC)) \
  TECH_LEF=$(abspath $(LAYOUT_TECH_LEF)) SET_RC=$(abspath $(LAYOUT_SET_RC)) TRACKS=$(abspath $(LAYOUT_TRACKS)) \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) PLACE_FROM=$(LAYOUT_PLACE_FROM)

.PHONY: floorplan place groute check-floorplan picture picture-units picture-tree picture-final layout-clean

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
groute: $(LAYOUT_DIR)/3_groute.odb
check-floorplan: $(LAYOUT_DIR)/check_floorplan.ok
picture: $(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/congestion.png $(PICTURE_DIR)/final.png $(PICTURE_DIR)/units.png
picture-units: $(PICTURE_DIR)/units.png
picture-tree: $(PICTURE_DIR)/tree.png
picture-final: $(PICTURE_DIR)/final.png

# a stage runs again only when the content of its inputs changes; the stamp goes to $(3) if given
define layout_inputs
$(or $(3),$(LAYOUT_DIR))/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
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

$(eval $(call layout_stage,2_1_floorplan,flow/floorplan.tcl,flow/floorplan.tcl flow/$(LAYOUT_DESIGN)/floorplan.tcl,$(LAYOUT_NETLIST) $(LAYOUT_FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,2_2_scan_swap,flow/scan_swap.tcl,flow/scan_swap.tcl,$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_floorplan,flow/pdn.tcl,flow/pdn.tcl,$(LAYOUT_DIR)/2_2_scan_swap.odb))
$(eval $(call layout_stage,3_1_global_place,flow/global_place.tcl,flow/global_place.tcl,$(LAYOUT_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,3_place,flow/place.tcl,flow/place.tcl,$(LAYOUT_DIR)/$(LAYOUT_PLACE_FROM).odb))
$(eval $(call layout_stage,3_groute,flow/groute.tcl,flow/groute.tcl,$(LAYOUT_DIR)/3_place.odb))

$(eval $(call layout_inputs,check_floorplan,scripts/check_floorplan.tcl flow/$(LAYOUT_DESIGN)/setup.tcl $(LAYOUT_TECH_LEF) $(LAYOUT_DIR)/2_floorplan.def $(LAYOUT_DIR)/3_place.def))
$(LAYOUT_DIR)/check_floorplan.ok: $(LAYOUT_DIR)/check_floorplan.inputs
	@$(if $(OPENROAD),,$(error OPENROAD is not set: tools/tools.mk names the open layout tool))
	@rm -f $@
	@$(LAYOUT_ENV) START_DEF=$(abspath $(LAYOUT_DIR)/2_floorplan.def) PLACED_DEF=$(abspath $(LAYOUT_DIR)/3_place.def) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/reports/check_floorplan.txt 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/check_floorplan.txt; exit $$status
	@touch $@

$(eval $(call layout_inputs,picture,scripts/picture.tcl scripts/picture_util.tcl flow/util.tcl flow/$(LAYOUT_DESIGN)/setup.tcl $(LAYOUT_DIR)/3_groute.def))
$(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/congestion.png &: $(LAYOUT_DIR)/picture.inputs
	@$(if $(OPENROAD),,$(error OPENROAD is not set: tools/tools.mk names the open layout tool))
	@echo "layout: pictures"
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	@grep '^mouth' $(LAYOUT_DIR)/logs/picture.log

$(eval $(call layout_inputs,picture_units,scripts/picture_units.py $(LAYOUT_DIR)/3_place.def,$(PICTURE_DIR)))
$(PICTURE_DIR)/units.png: $(PICTURE_DIR)/picture_units.inputs
	@$(if $(KLAYOUT),,$(error KLAYOUT is not set: tools/tools.mk names the layout viewer))
	@mkdir -p $(PICTURE_DIR)/logs
	@$(KLAYOUT) -zz -rd def_file=$(abspath $(LAYOUT_DIR)/3_place.def) -rd png_file=$(abspath $@) \
	  -rd lefs="$(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS)" \
	  -r scripts/picture_units.py > $(PICTURE_DIR)/logs/picture_units.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/logs/picture_units.log; rm -f $@; exit 1; }
	@grep '^wrote' $(PICTURE_DIR)/logs/picture_units.log

# the tree's cells by level on the final layout, as the census of that layout classes them
$(eval $(call layout_inputs,picture_tree,scripts/picture_units.py $(LAYOUT_DIR)/6_final.def \
  $(LAYOUT_DIR)/reports/census_6_final.records,$(PICTURE_DIR)))
$(PICTURE_DIR)/tree.png: $(PICTURE_DIR)/picture_tree.inputs
	@$(if $(KLAYOUT),,$(error KLAYOUT is not set: tools/tools.mk names the layout viewer))
	@mkdir -p $(PICTURE_DIR)/logs
	@$(KLAYOUT) -zz -rd def_file=$(abspath $(LAYOUT_DIR)/6_final.def) -rd png_file=$(abspath $@) \
	  -rd lefs="$(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS)" -rd tree_records=$(abspath $(LAYOUT_DIR)/reports/census_6_final.records) \
	  -r scripts/picture_units.py > $(PICTURE_DIR)/logs/picture_tree.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/logs/picture_tree.log; rm -f $@; exit 1; }
	@grep '^wrote' $(PICTURE_DIR)/logs/picture_tree.log

# The viewer saves no image when -exit runs the script before its window opens, so the script
# exits by itself. The time limit ends a viewer that waits all the same. Dense routing makes a
# large PNG, so the picture is cut down to 64 colours.
$(eval $(call layout_inputs,picture_final,scripts/picture_final.tcl scripts/picture_util.tcl flow/util.tcl flow/$(LAYOUT_DESIGN)/setup.tcl \
  $(LAYOUT_TECH_LEF) $(LAYOUT_DIR)/6_final.def,$(PICTURE_DIR)))
$(PICTURE_DIR)/final.png: $(PICTURE_DIR)/picture_final.inputs
	@$(if $(OPENROAD_GUI),,$(error OPENROAD_GUI is not set: tools/tools.mk names the open layout viewer))
	@mkdir -p $(PICTURE_DIR)/logs
	@rm -f $@
	@$(LAYOUT_ENV) PICTURE_DIR=$(abspath $(PICTURE_DIR)) PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  timeout 900 $(filter-out -exit,$(OPENROAD_GUI)) scripts/picture_final.tcl < /dev/null \
	  > $(PICTURE_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(PICTURE_DIR)/logs/picture_final.log; exit 1; }
	@test -s $@ || { tail -20 $(PICTURE_DIR)/logs/picture_final.log; echo "layout: no $@"; exit 1; }
	@$(PICTURE_CONVERT) $@ -colors 64 PNG8:$@

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

layout-clean:
	rm -rf $(LAYOUT_DIR)

FORCE:
