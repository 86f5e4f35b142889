# Release 1.2: the 1.15 GHz speed grade. The function of release 1.1 (the patched copy that
# eco/eco1.mk writes under build/eco1/src) is built anew from synthesis to GDS at a 0.869 ns
# core period, in a folder of its own, through the rules of release 1.0 and the variables below.

G1150_DIR = build/1150
G1150_DESIGN = evenlode_rvd_1150
G1150_PERIOD_PS = 869
G1150_SDC = constraints/func_1150.sdc
G1150_SHIFT_SDC = constraints/shift_1150.sdc
G1150_DESIGN_JSON = $(G1150_DIR)/design.json
G1150_SIGNOFF_CONFIG = signoff/evenlode_rvd_1150.toml
G1150_CHECKS = check_floorplan check_removed_layers check_strap_share check_keepout check_clock check_feed_points
G1150_SYNTH_NEEDS = g1150-sdc

.PHONY: g1150-sdc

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
$(G1150_DESIGN_JSON): $(ECO1_SRC)/done grade/g1150.mk
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  [c.update(period_ns=float(sys.argv[3]) / 1000, target_ns=float(sys.argv[3]) / 1000) for c in d["clocks"] if c["port"] == "clk"]; \
	  d["flow"]["sdc"] = [sys.argv[4]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(ECO1_SRC)/design.json $@ $(G1150_PERIOD_PS) $(G1150_SDC)

$(eval $(call level_rules,g1150,G1150))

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
