# Rules of a level that is built anew from synthesis to GDS from a patched copy of the design, in
# a folder of its own, and drops into the place of release 1.1 on the chip.
# A level sets, before it calls these rules with its target prefix and variable prefix:
#   <V>_DIR          build folder
#   <V>_DESIGN       flow settings folder under flow/
#   <V>_SDC          functional constraints, <V>_SHIFT_SDC those of shift mode
#   <V>_DESIGN_JSON  design description that sign-off reads
#   <V>_SIGNOFF_CONFIG
#   <V>_CHECKS       own layout checks whose stamps the own-check target clears
#   <V>_EXTRA_VARS   further make variables of the level
#   <V>_SYNTH_NEEDS  targets to make before synthesis, <V>_PLACE_NEEDS before placement
#   <V>_MORE_CHECKS  further own checks of the level, as make targets run with the level's variables
# and may set, where it differs from release 1.1's copy and routed database:
#   <V>_SOURCE       target that writes the source copy, <V>_RTL_LIST and <V>_BENCH_LIST its lists
#   <V>_PINS_DEF     routed DEF whose pin shapes the floorplan restores, <V>_PINS_TARGET its target
#   <V>_CI_NEEDS     continuous-integration targets that build the source copy and that DEF
#   <V>_HANDOFF_GROUP  target that builds its hand-off views with those of other levels

define level_rules
$(2)_SOURCE ?= eco1-src
$(2)_RTL_LIST ?= $$(ECO1_RTL_LIST)
$(2)_BENCH_LIST ?= $$(ECO1_BENCH_LIST)
$(2)_PINS_DEF ?= $$(ECO1_LAYOUT)/6_final.def
$(2)_PINS_TARGET ?= eco1-layout
$(2)_CI_NEEDS ?= eco1-src ci-eco1-layout
$(2)_HANDOFF_GROUP ?= handoff-earlier
$(2)_LAYOUT = $$($(2)_DIR)/layout
$(2)_NETLIST = $$($(2)_DIR)/scan/6_final.v
$(2)_FIGURES = $$($(2)_LAYOUT)/reports/6_final.figures
$(2)_RESET_SKEWS = $$(ECO1_RESET_SKEWS)
$(2)_SYNTH_OPTIONS ?=
$(2)_VARS = RTL_LIST=$$($(2)_RTL_LIST) BENCH_LIST=$$($(2)_BENCH_LIST) SYNTH_DIR=$$($(2)_DIR)/synth \
  BENCH_DIR=$$($(2)_DIR)/bench STAMP_DIR=$$($(2)_DIR)/stamps SCAN_DIR=$$($(2)_DIR)/scan \
  LAYOUT_DIR=$$($(2)_LAYOUT) LAYOUT_DESIGN=$$($(2)_DESIGN) LAYOUT_NETLIST=$$($(2)_DIR)/synth/evenlode_rvd.v \
  SYNTH_SDC=$$($(2)_SDC) LAYOUT_SDC=$$($(2)_SDC) \
  FINISH_MODES="func:$$($(2)_SDC) shift:$$($(2)_SHIFT_SDC)" SYNTH_OPTIONS="$$($(2)_SYNTH_OPTIONS)" \
  LAYOUT_FLOORPLAN_INPUTS=$$($(2)_PINS_DEF) $$($(2)_EXTRA_VARS)
$(2)_SUB = $$(MAKE) --no-print-directory $$($(2)_VARS)

.PHONY: $(1)-synth $(1)-place $(1)-groute $(1)-final $(1)-gds $(1)-netlist

$(1)-synth: $$($(2)_SYNTH_NEEDS) $$($(2)_SOURCE)
	@$$(MAKE) --no-print-directory $$($(2)_DESIGN_JSON)
	@$$($(2)_SUB) synth

# the floorplan takes its pins from a routed DEF
$(1)-place: $(1)-synth $$($(2)_PLACE_NEEDS)
	@test -s $$($(2)_PINS_DEF) || $$(MAKE) --no-print-directory $$($(2)_PINS_TARGET)
	@$$($(2)_SUB) place

$(1)-groute: $(1)-place
	@$$($(2)_SUB) groute

$(1)-final: $(1)-place
	@$$($(2)_SUB) final

$(1)-gds: $(1)-final
	@$$($(2)_SUB) gds

$(1)-netlist: $(1)-final
	@$$($(2)_SUB) scan-netlist SCAN_STAGE=6_final

# own checks on the final layout and routed netlist
.PHONY: $(1)-equivalence $(1)-scan-shift $(1)-reset-x-netlist $(1)-own-checks

$(1)-equivalence:
	@$$($(2)_SUB) equivalence NETLIST=$$($(2)_NETLIST) EQ_NAME=$(1)_6_final

$(1)-scan-shift:
	@$$($(2)_SUB) scan-shift-sim SCAN_STAGE=6_final

$(1)-reset-x-netlist:
	@$$($(2)_SUB) reset-x-sim RESET_X_NETLIST=$$($(2)_NETLIST) RESET_X_SKEWS="$$($(2)_RESET_SKEWS)"

$(1)-own-checks: $(1)-gds $(1)-netlist
	rm -f $$(addprefix $$($(2)_LAYOUT)/,$$(addsuffix .ok,$$($(2)_CHECKS))) $$($(2)_DIR)/scan/shift_6_final.pass \
	  $$($(2)_DIR)/scan/reset_x_6_final.pass $$(EQ_ROOT)/$(1)_6_final/pass
	$$(CHECK) seven-layer tclsh scripts/check_seven_layer.tcl $$(KIT) $$(TECH_DIR)
	$$(CHECK) $(1)-slack python3 scripts/check_slack.py $$($(2)_FIGURES) 6_final 6_eco_before
	$$(CHECK) $(1)-check-vt $$($(2)_SUB) check-vt VT_NETLIST=$$($(2)_NETLIST)
	$$(CHECK) $(1)-check-floorplan $$($(2)_SUB) check-floorplan
	$$(CHECK) $(1)-check-layers $$($(2)_SUB) check-layers
	$$(CHECK) $(1)-check-straps $$($(2)_SUB) check-straps
	$$(CHECK) $(1)-check-keepout $$($(2)_SUB) check-keepout
	$$(CHECK) $(1)-check-clock $$($(2)_SUB) check-clock
	$$(CHECK) $(1)-check-feed-points $$($(2)_SUB) check-feed-points
	$$(foreach check,$$($(2)_MORE_CHECKS),$$(CHECK) $(1)-$$(check) $$($(2)_SUB) $$(check) &&) true
	$$(CHECK) $(1)-scan-shift $$(MAKE) --no-print-directory $(1)-scan-shift
	$$(CHECK) $(1)-reset-x-netlist $$(MAKE) --no-print-directory $(1)-reset-x-netlist
	$$(CHECK) $(1)-equivalence $$(MAKE) --no-print-directory $(1)-equivalence

# whole sign-off; the feed points are those of release 1.1
.PHONY: $(1)-signoff-run $(1)-handoff $(1)-handoff-sta $(1)-picture

$(1)-signoff-run:
	$$(SIGNOFF) run $$($(2)_SIGNOFF_CONFIG) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)

# hand-off views beside those of the other releases
$$($(2)_HANDOFF_GROUP): $(1)-handoff

$(1)-handoff: $(1)-gds $(1)-netlist
	@$$($(2)_SUB) handoff-views

$(1)-handoff-sta:
	@$$($(2)_SUB) handoff-sta

$(1)-picture:
	@$$($(2)_SUB) picture-final

# continuous integration: the flow through detailed routing beside the other levels
.PHONY: ci-$(1)-placed ci-$(1)-early ci-$(1)-routed

ci-$(1)-placed: $$($(2)_CI_NEEDS)
	$$(MAKE) --no-print-directory $(1)-place
	$$(CHECK) $(1)-check-vt $$($(2)_SUB) check-vt
	$$(CHECK) $(1)-check-floorplan $$($(2)_SUB) check-floorplan

ci-$(1)-early: ci-$(1)-placed
	$$(SIGNOFF) run $$($(2)_SIGNOFF_CONFIG) --early $$($(2)_LAYOUT)/3_place.def -j 2 --out $$(SIGNOFF_OUT)/ci-$(1)-early

ci-$(1)-routed: ci-$(1)-placed
	$$(MAKE) --no-print-directory $(1)-final
	$$(CHECK) $(1)-slack python3 scripts/check_slack.py $$($(2)_FIGURES) 6_final 6_eco_before
	$$(MAKE) --no-print-directory $(1)-netlist
	$$(CHECK) $(1)-check-feed-points $$($(2)_SUB) check-feed-points
	$$(foreach check,$$($(2)_MORE_CHECKS),$$(CHECK) $(1)-$$(check) $$($(2)_SUB) $$(check) &&) true
	$$(CHECK) $(1)-scan-shift $$(MAKE) --no-print-directory $(1)-scan-shift
	$$(CHECK) $(1)-equivalence $$(MAKE) --no-print-directory $(1)-equivalence
endef
