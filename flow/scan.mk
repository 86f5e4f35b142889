SCAN_DIR = build/scan
SCAN_STAGE ?= 3_place
SCAN_NETLIST ?= $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.tsv
SCAN_CELLS = $(SCAN_DIR)/cells.v
SCAN_MACROS = $(addprefix rtl/macros/,$(addsuffix .sv,fakeram_256x64 fakeregfile_64x64 fakeram_256x128 fakeram7_256x256))
SCAN_MODELS = $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

.PHONY: scan-stitch scan-netlist scan-shift-sim reset-x-sim

# chains stitched by location between global placement and repair
scan-stitch: $(LAYOUT_DIR)/3_2_scan_stitch.odb

$(eval $(call layout_stage,3_2_scan_stitch,flow/scan_stitch.tcl,flow/scan_stitch.tcl,$(LAYOUT_DIR)/3_1_global_place.odb))

# the stage that last wrote the chain lists: the stitch, or an ordering after the tree
LAYOUT_CHAINS_FROM ?= 3_2_scan_stitch
$(LAYOUT_DIR)/scan_chains.tsv $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/$(LAYOUT_CHAINS_FROM).odb ;

# netlist of a placed stage, without taps and fill
scan-netlist: $(SCAN_DIR)/$(SCAN_STAGE).v

$(eval $(call content_stamp,scan_netlist_$(SCAN_STAGE),scripts/scan_netlist.tcl $(LAYOUT_DIR)/$(SCAN_STAGE).odb,$(PNR_VERSION)))
$(STAMP_DIR)/scan_netlist_$(SCAN_STAGE).sha: $(LAYOUT_DIR)/$(SCAN_STAGE).odb

$(SCAN_DIR)/$(SCAN_STAGE).v: $(STAMP_DIR)/scan_netlist_$(SCAN_STAGE).sha
	@$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(@D)
	@DB=$(abspath $(LAYOUT_DIR)/$(SCAN_STAGE).odb) NETLIST=$(abspath $@) $(PNR) scripts/scan_netlist.tcl \
	  > $(SCAN_DIR)/netlist_$(SCAN_STAGE).log 2>&1 || { tail -20 $(SCAN_DIR)/netlist_$(SCAN_STAGE).log; exit 1; }

# cell models of every threshold flavor
$(eval $(call content_stamp,scan_cells,scripts/scan_cells.tcl $(SCAN_MODELS),))

$(SCAN_CELLS): $(STAMP_DIR)/scan_cells.sha
	@$(if $(SCAN_MODELS),,$(error no cell models in $(KIT)/verilog/stdcell))
	@mkdir -p $(@D)
	tclsh scripts/scan_cells.tcl $(KIT)/verilog/stdcell $@

# shift through every chain with scan_en high
scan-shift-sim: $(SCAN_DIR)/shift_$(notdir $(basename $(SCAN_NETLIST))).pass

SCAN_SHIFT_INPUTS = tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CELLS) $(SCAN_MACROS)

$(eval $(call content_stamp,scan_shift_$(notdir $(basename $(SCAN_NETLIST))),$(SCAN_SHIFT_INPUTS),$(SIM_VERSION)))
$(STAMP_DIR)/scan_shift_$(notdir $(basename $(SCAN_NETLIST))).sha: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CELLS)

$(SCAN_DIR)/shift_%.pass: $(STAMP_DIR)/scan_shift_%.sha
	@$(if $(SIM_RUN),,$(error SIM_RUN is not set: tools/tools.mk names the simulator))
	@rm -f $@
	@mkdir -p $(@D)
	@echo "scan shift: $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	@$(SIM_RUN) $(addprefix -v ,$(SCAN_CELLS) $(SCAN_MACROS)) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
	  --top scan_shift_tb +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/shift_$*.log 2>&1; status=$$?; \
	  grep -E '^chain|SCAN SHIFT' $(SCAN_DIR)/shift_$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q -x 'SCAN SHIFT PASS' $(SCAN_DIR)/shift_$*.log; then \
	    echo "scan shift: FAILED (exit $$status), see $(SCAN_DIR)/shift_$*.log"; exit 1; \
	  fi
	@touch $@

# Control outputs after both resets, from an unknown start. The RTL by default; a netlist
# given in RESET_X_NETLIST runs with the cell models instead.
RESET_X_NETLIST ?=
RESET_X_FILES ?= rtl/files.f
RESET_X_NAME ?= $(if $(RESET_X_NETLIST),$(notdir $(basename $(RESET_X_NETLIST))),rtl)
RESET_X_RTL = $(RESET_X_FILES) rtl/models.f $(filter-out +% -%,$(shell sed -e 's:#.*::' -e 's://.*::' $(RESET_X_FILES)))
RESET_X_INPUTS = tests/scan/reset_x_tb.sv $(SCAN_MACROS) \
  $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST) $(SCAN_CELLS),$(RESET_X_RTL))
RESET_X_SOURCES = $(if $(RESET_X_NETLIST),$(addprefix -v ,$(SCAN_CELLS) $(SCAN_MACROS)) $(RESET_X_NETLIST),\
  -f $(RESET_X_FILES) -f rtl/models.f)

reset-x-sim: $(SCAN_DIR)/reset_x_$(RESET_X_NAME).pass

# ring pin against the core pin, in ns, one run each
RESET_X_SKEWS ?= 0

$(eval $(call content_stamp,reset_x_$(RESET_X_NAME),$(RESET_X_INPUTS),skews=$(RESET_X_SKEWS) $(SIM_VERSION)))
$(STAMP_DIR)/reset_x_$(RESET_X_NAME).sha: $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST) $(SCAN_CELLS))

$(SCAN_DIR)/reset_x_%.pass: $(STAMP_DIR)/reset_x_%.sha
	@$(if $(SIM_RUN),,$(error SIM_RUN is not set: tools/tools.mk names the simulator))
	@rm -f $@
	@mkdir -p $(@D)
	@echo "reset x: $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST),$(RESET_X_FILES))"
	@failed=0; \
	for skew in $(RESET_X_SKEWS); do \
	  log=$(SCAN_DIR)/reset_x_$*$$( [ "$$skew" = 0 ] || echo _skew$$skew ).log; \
	  $(SIM_RUN) $(RESET_X_SOURCES) tests/scan/reset_x_tb.sv --top reset_x_tb +ring_skew_ns=$$skew > $$log 2>&1; \
	  status=$$?; grep -E 'resets released|outputs unknown|RESET X' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q -x 'RESET X PASS' $$log; then \
	    echo "reset x: FAILED at a ring skew of $$skew ns (exit $$status), see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
	@touch $@
