# eqcheck refuses paths through symbolic links and inputs in its working folder, so each job
# runs in the real folder under build/eqcheck/NAME with its inputs copied into NAME/in.
# A netlist with scan flops is compared with scan_en held at 0 and without scan_out.

NETLIST ?= $(SYNTH_DIR)/evenlode_rvd.v
EQ_NAME ?= $(basename $(notdir $(NETLIST)))
# the folder of the equivalence jobs; a job NAME passes when $(EQ_ROOT)/NAME/pass exists
EQ_ROOT = $(realpath build)/eqcheck
EQ_DIR = $(EQ_ROOT)/$(EQ_NAME)
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
          $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
          $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
EQ_RESET_CYCLES ?= 8
EQ_INPUTS = $(NETLIST) $(SYNTH_OUTPUTS) $(SYNTH_DIR)/hints/ladder.txt tools/equivalence.mk tools/eqcheck_netlist.tcl \
  tools/eqcheck_verdict.py

# A pass takes about a minute at 8 threads, so a job that runs out of 15 minutes in CI
# has stalled and ends as undecided, which fails.
EQ_BUDGET_S ?= 900

.PHONY: equivalence
equivalence: $(EQ_DIR)/pass

$(eval $(call content_stamp,eqcheck_$(EQ_NAME),$(EQ_INPUTS),reset=$(EQ_RESET_CYCLES) budget=$(EQ_BUDGET_S) $(EQUIV_VERSION)))
$(STAMP_DIR)/eqcheck_$(EQ_NAME).sha: $(NETLIST) $(SYNTH_OUTPUTS)

# With two clocks the guards of control_rule don't apply, and the x of reads past an end
# (the reference's findings) may take any value in the netlist. Both resets are held long
# enough to pass their synchronizers and the two delay flops behind them.
$(EQ_DIR)/pass: $(STAMP_DIR)/eqcheck_$(EQ_NAME).sha
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@scan=$$(grep -q -E '^\s*SDF[HL]x' $(NETLIST) && echo 1 || echo 0); echo $$scan > $(EQ_DIR)/scan; \
	echo "eqcheck: $(NETLIST) against the RTL, scan $$scan, in $(EQ_DIR)"; \
	if [ $$scan = 1 ]; then \
	  $(SYNTH_REF) --top $(TOP) -G LANES=$$(cat $(SYNTH_DIR)/lanes.txt) -f $(RTL_LIST) \
	    $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v > $(EQ_DIR)/reference.log 2>&1 || exit 1; \
	  tclsh tools/eqcheck_netlist.tcl $(NETLIST) $(EQ_DIR)/in/netlist.v scan_out || exit 1; \
	else \
	  cp $(SYNTH_DIR)/reference/$(TOP).v $(EQ_DIR)/in/reference.v && \
	  cp $(SYNTH_DIR)/reference/$(TOP).v.boxes $(EQ_DIR)/in/reference.v.boxes && \
	  cp $(SYNTH_DIR)/reference/$(TOP).findings $(EQ_DIR)/in/reference.findings && \
	  tclsh tools/eqcheck_netlist.tcl $(NETLIST) $(EQ_DIR)/in/netlist.v || exit 1; \
	fi
	@cp -r -l $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints 2>/dev/null || cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   libs=""; for lib in $(EQ_LIBS); do libs="$$libs$${libs:+, }'$$lib'"; done; \
	   echo "liberty_files: [$$libs]"; \
	   echo "mode: replace"; \
	   if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/reference.findings; \
	   then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	   echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	   if [ $$(cat $(EQ_DIR)/scan) = 1 ]; then echo "constants: {scan_en: 0}"; fi; \
	   echo "hints: ['in/hints']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  python3 $(CURDIR)/tools/eqcheck_verdict.py report.json $$status $(NETLIST); exit $$status
	@touch $@
