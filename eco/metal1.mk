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

$(eval $(call content_stamp,metal1_src,$(METAL1_PATCHES) eco/metal1.mk,runs=$(METAL1_EXTRA_RUNS)))
$(STAMP_DIR)/metal1_src.sha: $(ECO1_SRC)/done

$(METAL1_SRC)/done: $(STAMP_DIR)/metal1_src.sha $(ECO1_SRC)/done
	@rm -rf $(METAL1_SRC)
	@mkdir -p $(METAL1_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(METAL1_SRC)/
	@for patch in $(METAL1_PATCHES); do \
	  echo "metal1: $$patch"; patch -s -p1 -d $(METAL1_SRC) < $$patch || exit 1; \
	done
	@sed -i 's|^$(ECO1_SRC)/|$(METAL1_SRC)/|' $(METAL1_RTL_LIST) $(METAL1_BENCH_LIST)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1) for f in d["files"]]; \
	  d["bench"]["files"] = [f.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1) for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] += ["+test=" + run for run in sys.argv[4:]]; \
	  json.dump(d, open(sys.argv[3] + "/design.json", "w"), indent=1)' \
	  $(ECO1_SRC)/design.json $(ECO1_SRC) $(METAL1_SRC) $(METAL1_EXTRA_RUNS)
	@touch $@

metal1-synth: metal1-src
	@$(MAKE) --no-print-directory synth $(METAL1_VARS)

metal1-bench: metal1-src
	@$(MAKE) --no-print-directory bench BENCH_RUNS="$(or $(METAL1_BENCH_ONLY),$(METAL1_BENCH_RUNS))" $(METAL1_VARS)

# The EMPTY saturation test checks about 16.8 million output beats, far past the bench's time
# budget, so it runs alone on the patched RTL, outside the bench list.
METAL1_EMPTY_LOG = $(METAL1_DIR)/bench/empty_saturation.log

.PHONY: metal1-empty-saturation

metal1-empty-saturation: $(METAL1_DIR)/bench/empty_saturation.pass

$(METAL1_DIR)/bench/empty_saturation.pass: $(METAL1_SRC)/done rtl/models.f
	@rm -f $@
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SIM_RUN) --cache $(METAL1_DIR)/bench/cache -f $(METAL1_RTL_LIST) -f rtl/models.f -f $(METAL1_BENCH_LIST) \
	  --top $(BENCH_TOP) +test=empty_saturation > $(METAL1_EMPTY_LOG) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q -x 'BENCH PASS' $(METAL1_EMPTY_LOG) && ! grep -q 'BENCH FAIL' $(METAL1_EMPTY_LOG); then \
	  echo "bench: empty_saturation passed in $$seconds s, $$(grep -h -o 'empty_saturation: .*' $(METAL1_EMPTY_LOG))"; \
	else \
	  echo "bench: empty_saturation FAILED (exit $$status) after $$seconds s, see $(METAL1_EMPTY_LOG)"; exit 1; \
	fi
	@touch $@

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
