# Release 1.2: the 1.15 GHz speed grade. The function of release 1.1 (the patched copy that
# eco/eco1.mk writes under build/eco1/src) is built anew from synthesis to GDS at a 0.869 ns
# core period, in a folder of its own, through the rules of release 1.0 and the variables below.

G1150_DIR = build/1150
G1150_LAYOUT = $(G1150_DIR)/layout
G1150_PERIOD_PS = 869
G1150_SDC = constraints/func_1150.sdc
G1150_SHIFT_SDC = constraints/shift_1150.sdc
G1150_VARS = RTL_LIST=$(ECO1_RTL_LIST) BENCH_LIST=$(ECO1_BENCH_LIST) SYNTH_DIR=$(G1150_DIR)/synth \
  BENCH_DIR=$(G1150_DIR)/bench STAMP_DIR=$(G1150_DIR)/stamps SCAN_DIR=$(G1150_DIR)/scan \
  LAYOUT_DIR=$(G1150_LAYOUT) LAYOUT_DESIGN=evenlode_rvd_1150 LAYOUT_NETLIST=$(G1150_DIR)/synth/evenlode_rvd.v SYNTH_SDC=$(G1150_SDC) LAYOUT_SDC=$(G1150_SDC) \
  FINISH_MODES="func:$(G1150_SDC) shift:$(G1150_SHIFT_SDC)" SYNTH_OPTIONS="$(G1150_SYNTH_OPTIONS)" \
  LAYOUT_FLOORPLAN_INPUTS=$(ECO1_LAYOUT)/6_final.def
G1150_SYNTH_OPTIONS ?=
G1150_SUB = $(MAKE) --no-print-directory $(G1150_VARS)

.PHONY: g1150-sdc g1150-synth g1150-place g1150-groute g1150-final g1150-gds g1150-netlist

# The grade's constraints are generated from those of release 1.0 and committed; this fails
# where the committed copies differ from what the generator writes now.
g1150-sdc:
	@mkdir -p $(G1150_DIR)/sdc
	@python3 scripts/grade_sdc.py --period-ps $(G1150_PERIOD_PS) constraints/func.sdc $(G1150_DIR)/sdc/func.sdc
	@python3 scripts/grade_sdc.py --period-ps $(G1150_PERIOD_PS) --no-core-period constraints/shift.sdc \
	  $(G1150_DIR)/sdc/shift.sdc
	@cmp $(G1150_DIR)/sdc/func.sdc $(G1150_SDC) && cmp $(G1150_DIR)/sdc/shift.sdc $(G1150_SHIFT_SDC) || \
	  { echo "g1150: the grade's constraints are out of date: run scripts/grade_sdc.py"; exit 1; }
	@echo "g1150: constraints match their generator"

# the patched copy's design description, with the grade's clock and constraints
G1150_DESIGN = $(G1150_DIR)/design.json

$(G1150_DESIGN): $(ECO1_SRC)/done grade/g1150.mk
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  [c.update(period_ns=float(sys.argv[3]) / 1000, target_ns=float(sys.argv[3]) / 1000) for c in d["clocks"] if c["port"] == "clk"]; \
	  d["flow"]["sdc"] = [sys.argv[4]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(ECO1_SRC)/design.json $@ $(G1150_PERIOD_PS) $(G1150_SDC)

g1150-synth: g1150-sdc eco1-src
	@$(MAKE) --no-print-directory $(G1150_DESIGN)
	@$(G1150_SUB) synth

# the floorplan takes its pins from the routed 1.1 DEF
g1150-place: g1150-synth
	@test -s $(ECO1_LAYOUT)/6_final.def || $(MAKE) --no-print-directory eco1-layout
	@$(G1150_SUB) place

g1150-groute: g1150-place
	@$(G1150_SUB) groute

g1150-final: g1150-place
	@$(G1150_SUB) final

g1150-gds: g1150-final
	@$(G1150_SUB) gds

g1150-netlist: g1150-final
	@$(G1150_SUB) scan-netlist SCAN_STAGE=6_final

# own checks on the grade's final layout and routed netlist
G1150_NETLIST = $(G1150_DIR)/scan/6_final.v
G1150_FIGURES = $(G1150_LAYOUT)/reports/6_final.figures
G1150_RESET_SKEWS = $(ECO1_RESET_SKEWS)
G1150_CHECKS = check_floorplan check_removed_layers check_strap_share check_keepout check_clock check_feed_points

.PHONY: g1150-equivalence g1150-scan-shift g1150-reset-x-netlist g1150-own-checks

g1150-equivalence:
	@$(G1150_SUB) equivalence NETLIST=$(G1150_NETLIST) EQ_NAME=g1150_6_final

g1150-scan-shift:
	@$(G1150_SUB) scan-shift-sim SCAN_STAGE=6_final

g1150-reset-x-netlist:
	@$(G1150_SUB) reset-x-sim RESET_X_NETLIST=$(G1150_NETLIST) RESET_X_SKEWS="$(G1150_RESET_SKEWS)"

g1150-own-checks: g1150-gds g1150-netlist
	rm -f $(addprefix $(G1150_LAYOUT)/,$(addsuffix .ok,$(G1150_CHECKS))) $(G1150_DIR)/scan/shift_6_final.pass \
	  $(G1150_DIR)/scan/reset_x_6_final.pass $(realpath build)/eqcheck/g1150_6_final/pass
	$(CHECK) seven-layer tclsh scripts/check_seven_layer.tcl $(KIT) $(TECH_DIR)
	$(CHECK) g1150-slack python3 scripts/check_slack.py $(G1150_FIGURES) 6_final 6_eco_before
	$(CHECK) g1150-check-vt $(G1150_SUB) check-vt VT_NETLIST=$(G1150_NETLIST)
	$(CHECK) g1150-check-floorplan $(G1150_SUB) check-floorplan
	$(CHECK) g1150-check-layers $(G1150_SUB) check-layers
	$(CHECK) g1150-check-straps $(G1150_SUB) check-straps
	$(CHECK) g1150-check-keepout $(G1150_SUB) check-keepout
	$(CHECK) g1150-check-clock $(G1150_SUB) check-clock
	$(CHECK) g1150-check-feed-points $(G1150_SUB) check-feed-points
	$(CHECK) g1150-scan-shift $(MAKE) --no-print-directory g1150-scan-shift
	$(CHECK) g1150-reset-x-netlist $(MAKE) --no-print-directory g1150-reset-x-netlist
	$(CHECK) g1150-equivalence $(MAKE) --no-print-directory g1150-equivalence

# whole sign-off of the grade; its feed points are those of release 1.1
G1150_SIGNOFF_CONFIG = signoff/evenlode_rvd_1150.toml

.PHONY: g1150-signoff-run g1150-handoff g1150-handoff-sta

g1150-signoff-run:
	$(SIGNOFF) run $(G1150_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# hand-off views beside those of releases 1.0 and 1.1
handoff: g1150-handoff

g1150-handoff: g1150-gds g1150-netlist
	@$(G1150_SUB) handoff-views

g1150-handoff-sta:
	@$(G1150_SUB) handoff-sta

# continuous integration: the grade's flow through detailed routing beside the other levels
.PHONY: ci-g1150-placed ci-g1150-early ci-g1150-routed

ci-g1150-placed: eco1-src ci-eco1-layout
	$(MAKE) --no-print-directory g1150-place
	$(CHECK) g1150-check-vt $(G1150_SUB) check-vt
	$(CHECK) g1150-check-floorplan $(G1150_SUB) check-floorplan

ci-g1150-early: ci-g1150-placed
	$(SIGNOFF) run $(G1150_SIGNOFF_CONFIG) --early $(G1150_LAYOUT)/3_place.def -j 2 --out $(SIGNOFF_OUT)/ci-g1150-early

ci-g1150-routed: ci-g1150-placed
	$(MAKE) --no-print-directory g1150-final
	$(CHECK) g1150-slack python3 scripts/check_slack.py $(G1150_FIGURES) 6_final 6_eco_before
	$(MAKE) --no-print-directory g1150-netlist
	$(CHECK) g1150-check-feed-points $(G1150_SUB) check-feed-points
	$(CHECK) g1150-scan-shift $(MAKE) --no-print-directory g1150-scan-shift
	$(CHECK) g1150-equivalence $(MAKE) --no-print-directory g1150-equivalence

# drop map of the grade's whole sign-off run, from its node voltages at the power corner
G1150_IR_DIR ?= $(SIGNOFF_OUT)/evenlode_rvd_1150/ir
IR_VOLTS ?= 0.7

.PHONY: g1150-picture-ir

g1150-picture-ir:
	@mkdir -p $(PICTURE_DIR)
	@python3 scripts/picture_ir.py $(G1150_IR_DIR) signoff/power_sources.toml $(IR_VOLTS) $(PICTURE_DIR)/ir_1150.png \
	  | tee $(PICTURE_DIR)/ir_1150.txt
	@$(PICTURE_CONVERT) $(PICTURE_DIR)/ir_1150.png -background white -gravity north -splice 0x40 -font "$$(fc-match -f %{file} sans)" -pointsize 13 \
	  -annotate +0+4 "VDD drop (left), VSS rise (right); $$(grep -h '^scale' $(PICTURE_DIR)/ir_1150.txt); white: feed points" \
	  -annotate +0+22 "$$(grep -h '^VDD' $(PICTURE_DIR)/ir_1150.txt);  $$(grep -h '^VSS' $(PICTURE_DIR)/ir_1150.txt)" \
	  PNG8:$(PICTURE_DIR)/ir_1150.png

# the routed layout of the grade
.PHONY: g1150-picture

g1150-picture:
	@$(G1150_SUB) picture-final
