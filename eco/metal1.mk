# Release 1.3.1: a metal-only change on the routed release 1.3 database. The RTL and bench of
# release 1.1 (the patched copy under build/eco1/src) get the patches below, in a copy of their own.

METAL1_DIR = build/metal1
METAL1_SRC = $(METAL1_DIR)/src
METAL1_PATCHES = eco/metal1_rtl.patch $(wildcard eco/metal1_tb.patch)
# runs that the change adds to those of release 1.1; the sign-off command takes at most twelve, and
# release 1.1 has twelve, so the DROPPED saturation test runs inside test=errors instead
METAL1_EXTRA_RUNS ?=
METAL1_BENCH_RUNS = $(BENCH_RUNS) $(ECO1_BENCH_RUNS) $(METAL1_EXTRA_RUNS)
METAL1_RTL_LIST = $(METAL1_SRC)/rtl/files.f
METAL1_BENCH_LIST = $(METAL1_SRC)/tb/files.f
METAL1_VARS = RTL_LIST=$(METAL1_RTL_LIST) BENCH_LIST=$(METAL1_BENCH_LIST) SYNTH_DIR=$(METAL1_DIR)/synth \
  BENCH_DIR=$(METAL1_DIR)/bench STAMP_DIR=$(METAL1_DIR)/stamps SCAN_DIR=$(METAL1_DIR)/scan

.PHONY: metal1-src metal1-synth metal1-bench

metal1-src: $(METAL1_SRC)/done

$(eval $(call content_stamp,metal1_src,$(METAL1_PATCHES) eco/metal1.mk scripts/patched_copy.py,runs=$(METAL1_EXTRA_RUNS)))
$(STAMP_DIR)/metal1_src.sha: $(ECO1_SRC)/done

$(METAL1_SRC)/done: $(STAMP_DIR)/metal1_src.sha $(ECO1_SRC)/done
	@python3 scripts/patched_copy.py $(ECO1_SRC) $(METAL1_SRC) $(addprefix --patch ,$(METAL1_PATCHES)) \
	  $(addprefix --run ,$(METAL1_EXTRA_RUNS))
	@touch $@

metal1-synth: metal1-src
	@$(MAKE) --no-print-directory synth $(METAL1_VARS)

metal1-bench: metal1-src
	@$(MAKE) --no-print-directory bench BENCH_RUNS="$(or $(METAL1_BENCH_ONLY),$(METAL1_BENCH_RUNS))" $(METAL1_VARS)

# The EMPTY saturation test checks about 16.8 million output beats, far past the bench's time
# budget, so it runs alone on the patched RTL, outside the bench list.
$(eval $(call bench_alone,metal1-empty-saturation,$(METAL1_DIR)/bench,$(METAL1_RTL_LIST),$(METAL1_BENCH_LIST),empty_saturation,,$(METAL1_SRC)/done))

# The patch: the cones that the change alters in the new synthesis, mapped onto free spare cells
# of the routed release 1.3 netlist, and proved on that netlist before the database is touched.
# Points where only the older synthesis differs (free choices of unreachable states) keep their
# routed logic, so the base's own synthesis is read too.
METAL1_BASE_LAYOUT ?= build/spares/layout
METAL1_BASE_NETLIST ?= build/spares/scan/6_final.v
METAL1_BASE_SYNTH ?= build/spares/synth/evenlode_rvd.v
METAL1_PATCH = $(METAL1_DIR)/patch/metal1_patch.tcl
METAL1_LEF = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL1_ABC ?= yosys-abc

.PHONY: metal1-patch

metal1-patch: $(METAL1_PATCH)

$(eval $(call content_stamp,metal1_patch,scripts/metal_eco_patch.py scripts/eco_patch.py \
  $(METAL1_DIR)/synth/evenlode_rvd.v $(METAL1_BASE_NETLIST) $(METAL1_BASE_SYNTH) $(METAL1_BASE_LAYOUT)/6_final.def \
  $(METAL1_BASE_LAYOUT)/spare_map.tsv $(ECO1_LIBERTY) $(METAL1_LEF),))

$(METAL1_PATCH): $(STAMP_DIR)/metal1_patch.sha
	@rm -f $@
	@mkdir -p $(@D)
	@python3 scripts/metal_eco_patch.py --new $(METAL1_DIR)/synth/evenlode_rvd.v --old $(METAL1_BASE_NETLIST) \
	  --base $(METAL1_BASE_SYNTH) --liberty $(ECO1_LIBERTY) --lef $(METAL1_LEF) \
	  --def $(METAL1_BASE_LAYOUT)/6_final.def --spares $(METAL1_BASE_LAYOUT)/spare_map.tsv --abc $(METAL1_ABC) \
	  --out $(@D)/metal1_patch.json --tcl $@ --verilog $(@D)/metal1_patched.v --work $(@D)/proof \
	  > $(@D)/metal1_patch.log 2>&1 || { tail -20 $(@D)/metal1_patch.log; rm -f $@; exit 1; }
	@grep -E '^(points|proved|cut|spare) ' $(@D)/metal1_patch.log
