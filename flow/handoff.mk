HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODEL_MODE ?= func
STA ?= sta -no_init -no_splash -exit -threads $(THREADS)

# With HANDOFF_REMAKE=0 a finished layout folder is read as it stands: its files and the
# technology are hashed, but make does not judge them against the present scripts.
HANDOFF_REMAKE ?= 1
HANDOFF_BUILT = $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds \
  $(LAYOUT_TECH_LEF) $(FINISH_RCX)

HANDOFF_NAME = $(HANDOFF_DIR)/$(LAYOUT_TOP)
HANDOFF_MODE_NAMES = $(foreach entry,$(FINISH_MODES),$(firstword $(subst :, ,$(entry))))
HANDOFF_GDS = $(HANDOFF_NAME).gds
HANDOFF_LEF = $(HANDOFF_NAME).lef
HANDOFF_NETLIST = $(HANDOFF_NAME).v
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODE_NAMES),$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(HANDOFF_MODEL_MODE)_$(corner).lib)
HANDOFF_SETUP = $(HANDOFF_DIR)/seven_layer.tcl
# a level with spare cells also hands off their map
HANDOFF_SPARES ?= 0
HANDOFF_SPARE_MAP = $(if $(filter 1,$(HANDOFF_SPARES)),$(HANDOFF_NAME)_spares.tsv)
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIBERTY) $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_SETUP) $(HANDOFF_SPARE_MAP)

HANDOFF_SESSION = flow/util.tcl flow/finish.tcl flow/$(LAYOUT_DESIGN)/setup.tcl flow/$(LAYOUT_DESIGN)/clock.tcl \
  $(LAYOUT_TECH_LEF) $(LAYOUT_DIR)/6_final.odb
HANDOFF_ENV = DESIGN=$(LAYOUT_DESIGN) LAYOUT_DIR=$(abspath $(HANDOFF_DIR)/work) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  FINAL_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) TECH_LEF=$(abspath $(LAYOUT_TECH_LEF)) \
  RCX_RULES=$(abspath $(FINISH_RCX)) PLATFORM_DIR=$(LAYOUT_PLATFORM) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  THREADS=$(THREADS)

.PHONY: handoff handoff-earlier handoff-views handoff-sta

handoff-earlier: handoff-views

handoff-views: $(HANDOFF_DIR)/manifest.tsv
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# a view is made again only when the content of its inputs or settings changes
define handoff_inputs
$(HANDOFF_DIR)/stamps/$(1).sha: $(if $(filter 1,$(HANDOFF_REMAKE)),$(2),$(filter-out $(HANDOFF_BUILT),$(2))) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; echo '$(3)' >> $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# session name, script, log, further environment
define handoff_session
	@$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
	@echo "handoff: $(1)"
	@$(HANDOFF_ENV) $(4) $(PNR) $(2) > $(HANDOFF_DIR)/logs/$(3).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(3).log; exit 1; }
	@grep -h '^figure' $(HANDOFF_DIR)/logs/$(3).log || true
endef

# spare-cell map of the final DEF, written by the spare-grid check
$(eval $(call handoff_inputs,spares,$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/spare_map.tsv $(LAYOUT_DIR)/scan_chains.tsv \
  scripts/check_spares.py $(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS) $(SPARES_USED)))
$(HANDOFF_NAME)_spares.tsv: $(HANDOFF_DIR)/stamps/spares.sha
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: spare-cell map"
	@python3 scripts/check_spares.py --write-map $@ $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/spare_map.tsv \
	  $(LAYOUT_DIR)/scan_chains.tsv $(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS) > $(HANDOFF_DIR)/logs/spares.log 2>&1 \
	  || { rm -f $@; tail -5 $(HANDOFF_DIR)/logs/spares.log; exit 1; }

# GDS, with the removed-layer count on the copy
$(eval $(call handoff_inputs,gds,$(LAYOUT_DIR)/6_final.gds scripts/check_removed_layers.py $(FINISH_KIT_LYT)))
$(HANDOFF_GDS): $(HANDOFF_DIR)/stamps/gds.sha
	@$(if $(KLAYOUT),,$(error KLAYOUT is not set: tools/tools.mk names the layout viewer))
	@mkdir -p $(HANDOFF_DIR)/reports
	@echo "handoff: GDS"
	@cp $(LAYOUT_DIR)/6_final.gds $@
	@$(KLAYOUT) -b -rd gds=$(abspath $@) -rd kit_lyt=$(FINISH_KIT_LYT) -r scripts/check_removed_layers.py \
	  > $(HANDOFF_DIR)/reports/check_removed_layers.txt 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/reports/check_removed_layers.txt; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# LEF abstract, held to the final DEF and the keep-out
$(eval $(call handoff_inputs,abstract,$(HANDOFF_SESSION) flow/handoff_abstract.tcl scripts/check_abstract.py scripts/def_orientation.py \
  $(LAYOUT_DIR)/6_final.def))
$(HANDOFF_LEF): $(HANDOFF_DIR)/stamps/abstract.sha
	$(call handoff_session,LEF abstract,flow/handoff_abstract.tcl,abstract,ABSTRACT=$(abspath $@))
	@mkdir -p $(HANDOFF_DIR)/reports
	@python3 scripts/check_abstract.py $@ $(LAYOUT_DIR)/6_final.def flow/$(LAYOUT_DESIGN)/setup.tcl \
	  $(LAYOUT_TECH_LEF) > $(HANDOFF_DIR)/reports/check_abstract.txt 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/reports/check_abstract.txt; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# parasitics, one file a corner
$(eval $(call handoff_inputs,parasitics,$(HANDOFF_SESSION) flow/handoff_parasitics.tcl $(FINISH_RCX),$(HANDOFF_CORNERS)))
$(HANDOFF_SPEFS) &: $(HANDOFF_DIR)/stamps/parasitics.sha
	$(call handoff_session,parasitics,flow/handoff_parasitics.tcl,parasitics)

# standalone constraints of each mode, and a copy without driving cells for the timing model
define handoff_sdc
$(eval $(call handoff_inputs,sdc_$(1),$(HANDOFF_SESSION) flow/handoff_sdc.tcl $(2) /opt/signoff/sdc.tcl \
  $(HANDOFF_SPEFS),$(HANDOFF_CORNERS)))
$(HANDOFF_NAME)_$(1).sdc $(HANDOFF_DIR)/work/$(LAYOUT_DESIGN)_$(1)_model.sdc &: $(HANDOFF_DIR)/stamps/sdc_$(1).sha
	$(call handoff_session,$(1) constraints,flow/handoff_sdc.tcl,sdc_$(1),HANDOFF_MODE=$(1) SDC=$(abspath $(2)) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_NAME)_$(1).sdc) \
	  MODEL_SDC=$(abspath $(HANDOFF_DIR)/work/$(LAYOUT_DESIGN)_$(1)_model.sdc))
	@if grep -n -E '^\s*source\b' $(HANDOFF_NAME)_$(1).sdc; then \
	  echo "handoff: $(HANDOFF_NAME)_$(1).sdc sources a file"; rm -f $(HANDOFF_NAME)_$(1).sdc; exit 1; \
	fi
endef
$(foreach entry,$(FINISH_MODES),$(eval $(call handoff_sdc,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))))))

# timing model of one mode, one session a corner
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/work/$(LAYOUT_DESIGN)_$(HANDOFF_MODEL_MODE)_model.sdc
define handoff_liberty
$(eval $(call handoff_inputs,liberty_$(1),$(HANDOFF_SESSION) flow/handoff_timing.tcl $(HANDOFF_NAME)_$(1).spef \
  $(HANDOFF_MODEL_SDC)))
$(HANDOFF_NAME)_$(HANDOFF_MODEL_MODE)_$(1).lib: $(HANDOFF_DIR)/stamps/liberty_$(1).sha
	$(call handoff_session,$(1) timing model,flow/handoff_timing.tcl,timing_$(1),HANDOFF_CORNER=$(1) \
	  HANDOFF_MODE=$(HANDOFF_MODEL_MODE) MODEL_SDC=$(abspath $(HANDOFF_MODEL_SDC)) HANDOFF_LIBERTY=$(abspath $(HANDOFF_NAME)_$(HANDOFF_MODEL_MODE)_$(1).lib))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# routed netlist with the scan chains, without taps and fill
$(eval $(call handoff_inputs,netlist,scripts/scan_netlist.tcl $(LAYOUT_DIR)/6_final.odb))
$(HANDOFF_NETLIST): $(HANDOFF_DIR)/stamps/netlist.sha
	$(call handoff_session,netlist,scripts/scan_netlist.tcl,netlist,DB=$(abspath $(LAYOUT_DIR)/6_final.odb) \
	  NETLIST=$(abspath $@))
	@for port in 'input scan_en;' 'input \[15:0\] scan_in;' 'output \[15:0\] scan_out;'; do \
	  grep -q "^ *$$port" $@ || { echo "handoff: the netlist lacks the port $$port"; rm -f $@; exit 1; }; \
	done
	@echo "handoff: netlist has $$(grep -c '^ *SDF' $@) scan flops"

$(HANDOFF_SETUP): scripts/seven_layer.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS)
	@for view in $^; do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@{ printf 'file\tbytes\tsha256\n'; \
	  for view in $^; do \
	    printf '%s\t%s\t%s\n' $$(basename $$view) $$(stat -c %s $$view) $$(sha256sum < $$view | cut -d' ' -f1); \
	  done; } > $@.new
	@mv $@.new $@
	@column -t $@

# The standalone set read by a plain timer: the cells' and SRAMs' Liberty at one corner, the
# netlist, that corner's parasitics and one mode's constraints.
HANDOFF_STA_CORNER ?= SS
HANDOFF_STA_MODE ?= func
HANDOFF_STA_LOG = $(HANDOFF_DIR)/reports/sta_$(HANDOFF_STA_MODE)_$(HANDOFF_STA_CORNER).log

handoff-sta: $(HANDOFF_STA_LOG)

$(HANDOFF_STA_LOG): scripts/handoff_sta.tcl flow/$(LAYOUT_DESIGN)/setup.tcl flow/$(LAYOUT_DESIGN)/clock.tcl \
  $(HANDOFF_NETLIST) $(HANDOFF_NAME)_$(HANDOFF_STA_CORNER).spef $(HANDOFF_NAME)_$(HANDOFF_STA_MODE).sdc
	@mkdir -p $(@D)
	@echo "handoff: plain timing of $(HANDOFF_STA_MODE) at $(HANDOFF_STA_CORNER)"
	@DESIGN=$(LAYOUT_DESIGN) PLATFORM_DIR=$(LAYOUT_PLATFORM) HANDOFF_CORNER=$(HANDOFF_STA_CORNER) \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) HANDOFF_SPEF=$(abspath $(HANDOFF_NAME)_$(HANDOFF_STA_CORNER).spef) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_NAME)_$(HANDOFF_STA_MODE).sdc) \
	  $(STA) scripts/handoff_sta.tcl > $@.new 2>&1; status=$$?; mv $@.new $@; \
	  grep -E '^(Error|Warning)|unconstrained|^worst slack|^tns' $@; \
	  if [ $$status -ne 0 ] || grep -q '^Error' $@; then echo "handoff: the timer stopped or failed, see $@"; rm -f $@; exit 1; fi
