include tools/tools.mk

TOP = evenlode_rvd
LANES ?= 5
RTL_LIST = rtl/files.f
KIT = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x64 fakeregfile_64x64 fakeram_256x128 fakeram7_256x256
TECH_DIR = build/tech
SYNTH_DIR = build/synth
BENCH_DIR = build/bench
STAMP_DIR = build/stamps

.DELETE_ON_ERROR:
.PHONY: tech synth check-vt bench

# A stage depends on a stamp that holds the hashes of its inputs and settings. The stamp is
# rewritten only when they change, so a stage reruns on new content, never on a new date. Each
# make writes its own temporary copy, since parallel makes may check the same stamp.
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new && echo '$(3)' >> $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# seven-layer technology
TECH_SOURCES = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl \
  $(KIT)/fastroute.tcl $(KIT)/openRoad/make_tracks.tcl $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp
TECH_FILES = $(addprefix $(TECH_DIR)/,asap7_tech_7m.lef rcx_patterns_7m.rules setRC_7m.tcl \
  fastroute_7m.tcl make_tracks_7m.tcl asap7_7m.lyt asap7_7m.lyp)

tech: $(TECH_FILES)

$(eval $(call content_stamp,tech,scripts/seven_layer.tcl scripts/check_seven_layer.tcl $(TECH_SOURCES)))

$(TECH_FILES) &: $(STAMP_DIR)/tech.sha
	tclsh scripts/seven_layer.tcl $(KIT) $(TECH_DIR)
	tclsh scripts/check_seven_layer.tcl $(KIT) $(TECH_DIR) || { rm -f $(TECH_FILES); exit 1; }

# synthesis
RTL_FILES = $(filter-out +% -%,$(shell sed -e 's:#.*::' -e 's://.*::' $(RTL_LIST)))
SYNTH_OUTPUTS = $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/lanes.txt \
  $(SYNTH_DIR)/reference/$(TOP).v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) /opt/signoff/sdc.tcl \
  $(TECH_DIR)/asap7_tech_7m.lef $(TECH_DIR)/setRC_7m.tcl

synth: $(SYNTH_OUTPUTS)

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),lanes=$(LANES) effort=$(SYNTH_EFFORT) threads=$(THREADS)$(if $(SYNTH_OPTIONS), $(SYNTH_OPTIONS)) $(SYNTH_VERSION)))
$(STAMP_DIR)/synth.sha: $(TECH_FILES)

$(SYNTH_OUTPUTS) &: $(STAMP_DIR)/synth.sha
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/reference
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: LANES=$(LANES), $(THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_RUN) out=$(SYNTH_DIR) files=$(RTL_LIST) lanes=$(LANES) tech=$(TECH_DIR) \
	  sdc=$(SYNTH_SDC) $(SYNTH_OPTIONS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.txt

# SLVT share of a netlist or DEF
VT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
VT_LIMIT ?= 32

check-vt: $(VT_NETLIST)
	tclsh scripts/check_vt_share.tcl -limit $(VT_LIMIT) $(VT_NETLIST)

# testbench runs, each a test and an optional seed
BENCH_TOP = evenlode_rvd_tb
BENCH_LIST ?= tb/files.f
BENCH_RUNS ?= workload random:1 random:2 long_symbols errors geometry commit contention core_reset ring_reset reset_sweep
BENCH_FILES = $(shell sed -e 's:#.*::' -e 's://.*::' rtl/models.f $(BENCH_LIST))
BENCH_INPUTS = $(RTL_LIST) rtl/models.f $(BENCH_LIST) $(RTL_FILES) $(filter-out -% +% $$%,$(BENCH_FILES)) \
  $(sort $(wildcard tests/cases/*/*))

bench: $(BENCH_DIR)/pass

$(eval $(call content_stamp,bench,$(BENCH_INPUTS),$(BENCH_RUNS) threads=$(THREADS) $(SIM_VERSION)))

$(BENCH_DIR)/pass: $(STAMP_DIR)/bench.sha
	@rm -f $@
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=; name=$$test; \
	  if [ "$$test" != "$$run" ]; then seed="+seed=$${run#*:}"; name=$$test.$${run#*:}; fi; \
	  log=$(BENCH_DIR)/$$name.log; \
	  $(SIM_RUN) --cache $(BENCH_DIR)/cache -f $(RTL_LIST) -f rtl/models.f -f $(BENCH_LIST) \
	    --top $(BENCH_TOP) +test=$$test $$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q -x 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench: $$name passed $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "bench: $$name FAILED (exit $$status), see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
	@touch $@

# A test run alone on a copy of the design, outside the bench list: $(1) its target, $(2) the
# folder of its log, $(3) and $(4) the RTL and bench lists, $(5) the test, $(6) further simulator
# options, $(7) what it needs first
define bench_alone
.PHONY: $(1)

$(1): $(2)/$(1).pass

$(2)/$(1).pass: $(7) rtl/models.f
	@rm -f $$@
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); log=$(2)/$(1).log; \
	$$(SIM_RUN) --cache $(2)/cache -f $(3) -f rtl/models.f -f $(4) --top $$(BENCH_TOP) +test=$(5) $(6) \
	  > $$$$log 2>&1; status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	if [ $$$$status -eq 0 ] && grep -q -x 'BENCH PASS' $$$$log && ! grep -q 'BENCH FAIL' $$$$log; then \
	  echo "bench: $(1) passed in $$$$seconds s, $$$$(grep -h -o '$(5): .*' $$$$log | tail -1)"; \
	else \
	  echo "bench: $(1) FAILED (exit $$$$status) after $$$$seconds s, see $$$$log"; exit 1; \
	fi
	@touch $$@
endef

include tools/equivalence.mk
include flow/layout.mk
include flow/scan.mk
include flow/finish.mk
include flow/mask_diff.mk
include flow/spares_check.mk
include flow/census.mk
include flow/drift.mk
include checks.mk
include flow/handoff.mk
include eco/eco1.mk
include eco/metal1.mk
include flow/level.mk
include grade/g1150.mk
include base/spares.mk
include eco/metal1_layout.mk
include base/recovery.mk
include base/order.mk
include tests/formal/formal.mk

FORCE:
