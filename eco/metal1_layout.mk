# Release 1.3.1 on the layout: the metal-only ECO stage on the routed database of release 1.3,
# whose DEF must be the one that release 1.3 signed off (its hash in runs/release_defs.sha256).
# Spare cells take the new logic and only wires change: the wiring of every net stays, a net
# loses the branch to each pin that the patch takes from it, and only the new branches are
# routed, on M4 and below.

METAL1_BASE_LAYOUT ?= build/spares/layout
METAL1_BASE_DEF = $(METAL1_BASE_LAYOUT)/6_final.def
METAL1_LAYOUT = $(METAL1_DIR)/layout
METAL1_PATCH ?= $(METAL1_DIR)/patch/metal1_patch.tcl
METAL1_TOP_LAYER = M4
# a new branch that leaves violations at the pin it joins is routed again to the net's next
# nearest pin, up to this many routing attempts in all
METAL1_ROUTE_ATTEMPTS = 3
METAL1_ROUTE_ATTEMPTS_LIST = $(shell seq $(METAL1_ROUTE_ATTEMPTS))
METAL1_LAYOUT_VARS = $(SPARES_VARS) LAYOUT_DIR=$(METAL1_LAYOUT) SCAN_DIR=$(METAL1_DIR)/scan \
  STAMP_DIR=$(METAL1_DIR)/stamps SYNTH_DIR=$(METAL1_DIR)/synth RTL_LIST=$(METAL1_RTL_LIST) \
  BENCH_LIST=$(METAL1_BENCH_LIST) BENCH_DIR=$(METAL1_DIR)/bench
METAL1_KEEP = $(addprefix -o $(METAL1_LAYOUT)/6_final.,odb def spef)
METAL1_SUB = $(MAKE) --no-print-directory $(METAL1_LAYOUT_VARS) $(METAL1_KEEP)

.PHONY: metal1-base metal1-layout metal1-gds metal1-netlist

# the base is the signed-off DEF of release 1.3, and no rebuild of it
metal1-base:
	@$(MAKE) --no-print-directory spares-final
	@grep -F ' $(METAL1_BASE_DEF)' runs/release_defs.sha256 | sha256sum -c - || \
	  { echo "metal1: $(METAL1_BASE_DEF) is not the DEF that release 1.3 signed off"; exit 1; }

metal1-layout: metal1-base
	@$(MAKE) --no-print-directory spares-netlist metal1-synth
	@$(MAKE) --no-print-directory metal1-patch
	@$(SPARES_SUB) $(METAL1_LAYOUT)/6_final.odb

metal1-gds: metal1-layout
	@$(METAL1_SUB) gds

metal1-netlist: metal1-layout
	@$(METAL1_SUB) scan-netlist SCAN_STAGE=6_final

# The stage, only in a make on the base's folder, whose settings it takes; it writes to the
# metal folder, where the base's own stage rules would otherwise claim the same files.
ifeq ($(LAYOUT_DIR),$(METAL1_BASE_LAYOUT))
METAL1_WORK = $(METAL1_LAYOUT)/work
METAL1_ENV = $(subst $(abspath $(METAL1_BASE_LAYOUT)),$(abspath $(METAL1_LAYOUT)),$(FINISH_ENV)) \
  ECO_TOP_LAYER=$(METAL1_TOP_LAYER)

$(eval $(call layout_inputs,6_metal1,$(FINISH_COMMON) flow/eco_metal.tcl scripts/metal_route.py $(METAL1_PATCH) \
  $(METAL1_BASE_LAYOUT)/6_final.odb $(METAL1_BASE_DEF) $(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS),$(METAL1_LAYOUT)))

$(METAL1_LAYOUT)/6_final.odb $(METAL1_LAYOUT)/6_final.def $(METAL1_LAYOUT)/6_final.spef &: $(METAL1_LAYOUT)/6_metal1.inputs
	@$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(METAL1_LAYOUT)/logs $(METAL1_LAYOUT)/reports $(METAL1_WORK)
	@rm -f $(METAL1_LAYOUT)/6_final.*
	@echo "layout: 6_metal1"
	@start=$$(date +%s); \
	$(METAL1_ENV) ECO_PHASE=patch ECO_FROM=$(abspath $(METAL1_BASE_LAYOUT))/6_final.odb ECO_PATCH=$(abspath $(METAL1_PATCH)) \
	  ECO_PATCHED_DEF=$(abspath $(METAL1_WORK))/patched.def $(PNR) flow/eco_metal.tcl \
	  > $(METAL1_LAYOUT)/logs/6_metal1_patch.log 2>&1 || { tail -20 $(METAL1_LAYOUT)/logs/6_metal1_patch.log; exit 1; }; \
	rm -f $(METAL1_WORK)/avoid.tsv; touch $(METAL1_WORK)/avoid.tsv; \
	for attempt in $(METAL1_ROUTE_ATTEMPTS_LIST); do \
	  python3 scripts/metal_route.py cut --base $(METAL1_BASE_DEF) --patched $(METAL1_WORK)/patched.def \
	    --cell-lef $(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS) --tech-lef $(LAYOUT_TECH_LEF) --top $(METAL1_TOP_LAYER) \
	    --out $(METAL1_WORK)/cut.def --changes $(METAL1_LAYOUT)/reports/metal1_changes.tsv --avoid $(METAL1_WORK)/avoid.tsv \
	    --scratch $(METAL1_WORK)/scratch.def > $(METAL1_LAYOUT)/logs/6_metal1_cut.log 2>&1 \
	    || { cat $(METAL1_LAYOUT)/logs/6_metal1_cut.log; exit 1; }; \
	  cat $(METAL1_LAYOUT)/logs/6_metal1_cut.log; \
	  $(METAL1_ENV) ECO_PHASE=route ECO_SCRATCH_DEF=$(abspath $(METAL1_WORK))/scratch.def \
	    ECO_ROUTED_DEF=$(abspath $(METAL1_WORK))/routed.def $(PNR) flow/eco_metal.tcl \
	    > $(METAL1_LAYOUT)/logs/6_metal1_route.log 2>&1 && break; \
	  cp $(METAL1_LAYOUT)/logs/6_metal1_route.log $(METAL1_LAYOUT)/logs/6_metal1_route_$$attempt.log; \
	  grep -Eq '^figure metal_route_violations +[1-9]' $(METAL1_LAYOUT)/logs/6_metal1_route.log \
	    || { tail -20 $(METAL1_LAYOUT)/logs/6_metal1_route.log; exit 1; }; \
	  [ $$attempt -lt $(METAL1_ROUTE_ATTEMPTS) ] || { echo "metal1: violations left after $$attempt routing attempts"; \
	    cat $(METAL1_LAYOUT)/reports/6_metal_drc.rpt; exit 1; }; \
	  echo "metal1: routing attempt $$attempt left violations:"; cat $(METAL1_LAYOUT)/reports/6_metal_drc.rpt; \
	  python3 scripts/metal_route.py avoid --report $(METAL1_LAYOUT)/reports/6_metal_drc.rpt \
	    --changes $(METAL1_LAYOUT)/reports/metal1_changes.tsv --avoid $(METAL1_WORK)/avoid.tsv || exit 1; \
	done; \
	cp $(METAL1_WORK)/avoid.tsv $(METAL1_LAYOUT)/reports/metal1_avoided_joins.tsv; \
	python3 scripts/metal_route.py splice --cut $(METAL1_WORK)/cut.def --routed $(METAL1_WORK)/routed.def \
	  --scratch $(METAL1_WORK)/scratch.def \
	  --top $(METAL1_TOP_LAYER) --out $(METAL1_LAYOUT)/6_final.def || exit 1; \
	$(METAL1_ENV) ECO_PHASE=final ECO_FINAL_DEF=$(abspath $(METAL1_LAYOUT))/6_final.def $(PNR) flow/eco_metal.tcl \
	  > $(METAL1_LAYOUT)/logs/6_metal1_final.log 2>&1 || { tail -20 $(METAL1_LAYOUT)/logs/6_metal1_final.log; exit 1; }; \
	echo "layout: 6_metal1 took $$(( $$(date +%s) - start )) s"
	@grep -h '^figure' $(METAL1_LAYOUT)/logs/6_metal1_*.log | grep -E 'metal_|_(wns|worst)_' || true
endif

# own checks on the metal change, once metal1-gds and metal1-netlist have run. The scan chains and
# spare map are those of the base; the spares that the patch takes are left out of the tie rules.
METAL1_NETLIST = $(METAL1_DIR)/scan/6_final.v
METAL1_FIGURES = $(METAL1_LAYOUT)/reports/6_final.figures
METAL1_USED = $(METAL1_DIR)/patch/used_spares.txt
METAL1_RESET_SKEWS = $(ECO1_RESET_SKEWS)
METAL1_CHECKS = check_removed_layers check_strap_share check_keepout check_clock check_feed_points check_spares

.PHONY: metal1-used metal1-equivalence metal1-scan-shift metal1-reset-x-netlist metal1-own-checks

metal1-used: $(METAL1_USED)

$(METAL1_USED): $(METAL1_PATCH)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  ties = [cut["new_net"][:-3] + ("_tielo" if cut["new_net"].endswith("_lo") else "_tiehi") \
	    for cut in d["cuts"] if cut["new_net"].startswith("spare_c")]; \
	  print("\n".join(sorted(set([entry["instance"] for entry in d["spares"]] + ties))))' \
	  $(METAL1_DIR)/patch/metal1_patch.json > $@
	@cp $(METAL1_BASE_LAYOUT)/spare_map.tsv $(METAL1_BASE_LAYOUT)/scan_chains.tsv $(METAL1_LAYOUT)/

metal1-equivalence:
	@$(METAL1_SUB) equivalence NETLIST=$(METAL1_NETLIST) EQ_NAME=metal1_6_final

metal1-scan-shift:
	@$(METAL1_SUB) scan-shift-sim SCAN_STAGE=6_final SCAN_CHAINS=$(METAL1_BASE_LAYOUT)/scan_chains.tsv

metal1-reset-x-netlist:
	@$(METAL1_SUB) reset-x-sim RESET_X_NETLIST=$(METAL1_NETLIST) RESET_X_SKEWS="$(METAL1_RESET_SKEWS)"

metal1-own-checks: metal1-gds metal1-netlist metal1-used
	rm -f $(addprefix $(METAL1_LAYOUT)/,$(addsuffix .ok,$(METAL1_CHECKS))) $(METAL1_LAYOUT)/reports/mask_diff.ok \
	  $(METAL1_DIR)/scan/shift_6_final.pass $(METAL1_DIR)/scan/reset_x_6_final.pass \
	  $(EQ_ROOT)/metal1_6_final/pass
	$(CHECK) seven-layer tclsh scripts/check_seven_layer.tcl $(KIT) $(TECH_DIR)
	$(CHECK) metal1-slack python3 scripts/check_slack.py $(METAL1_FIGURES) 6_final
	$(CHECK) metal1-check-vt $(METAL1_SUB) check-vt VT_NETLIST=$(METAL1_NETLIST)
	$(CHECK) metal1-check-layers $(METAL1_SUB) check-layers
	$(CHECK) metal1-check-straps $(METAL1_SUB) check-straps
	$(CHECK) metal1-check-keepout $(METAL1_SUB) check-keepout
	$(CHECK) metal1-check-clock $(METAL1_SUB) check-clock
	$(CHECK) metal1-check-feed-points $(METAL1_SUB) check-feed-points
	$(CHECK) metal1-check-spares $(METAL1_SUB) check-spares SPARES_USED=$(METAL1_USED)
	$(CHECK) metal1-mask-diff $(MAKE) --no-print-directory mask-diff
	$(CHECK) metal1-scan-shift $(MAKE) --no-print-directory metal1-scan-shift
	$(CHECK) metal1-reset-x-netlist $(MAKE) --no-print-directory metal1-reset-x-netlist
	$(CHECK) metal1-equivalence $(MAKE) --no-print-directory metal1-equivalence
	$(CHECK) metal1-bench $(MAKE) --no-print-directory metal1-bench

# whole sign-off of the change; the EMPTY saturation test, too long for the bench's list, runs
# beside it on the patched RTL
METAL1_SIGNOFF_CONFIG = signoff/evenlode_rvd_metal1.toml

# the census of the held database, priced with the power table of its last sign-off run if
# there is one
.PHONY: metal1-census metal1-drift

metal1-census:
	@$(METAL1_SUB) census CENSUS_POWER=$(wildcard $(SIGNOFF_OUT)/evenlode_rvd_metal1/power/instances.tsv)

# the change of slack per endpoint from each stage's view to that of its last sign-off run
metal1-drift:
	@$(METAL1_SUB) hold-drift DRIFT_SIGNOFF_SPEF_DIR=$(SIGNOFF_OUT)/evenlode_rvd_metal1/parasitics

.PHONY: metal1-signoff-run metal1-handoff metal1-handoff-sta metal1-picture

metal1-signoff-run:
	$(SIGNOFF) run $(METAL1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

handoff-earlier: metal1-handoff

metal1-handoff: metal1-gds metal1-netlist metal1-used
	@$(METAL1_SUB) handoff-views HANDOFF_SPARES=1 SPARES_USED=$(METAL1_USED)

metal1-handoff-sta:
	@$(METAL1_SUB) handoff-sta

metal1-picture:
	@$(METAL1_SUB) picture-final

# continuous integration: the change on the base that CI builds, its equivalence and the DROPPED
# test on the patched RTL (run errors, which ends in it)
.PHONY: ci-metal1 ci-metal1-synth ci-metal1-layout

# the patched copy's synthesis needs no layout, so it runs beside the layouts of the other levels
ci-metal1-synth: eco1-src
	$(MAKE) --no-print-directory metal1-synth

# the changed database, which release 1.4 also starts from
ci-metal1-layout: ci-spares-routed ci-metal1-synth
	$(MAKE) --no-print-directory metal1-layout

ci-metal1: ci-metal1-layout
	$(MAKE) --no-print-directory metal1-netlist metal1-used
	$(CHECK) metal1-slack python3 scripts/check_slack.py $(METAL1_FIGURES) 6_final
	$(CHECK) metal1-check-spares $(METAL1_SUB) check-spares SPARES_USED=$(METAL1_USED)
	$(CHECK) metal1-equivalence $(MAKE) --no-print-directory metal1-equivalence
	$(CHECK) metal1-dropped $(MAKE) --no-print-directory metal1-bench METAL1_BENCH_ONLY=errors

# slack at SS and FF of the paths through the cut pins, on the base and on the change, each with
# its own extraction
METAL1_CUT_PINS = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(cut["instance"] + "/" + cut["pin"] for cut in d["cuts"]))' $(METAL1_DIR)/patch/metal1_patch.json 2>/dev/null)

.PHONY: metal1-changed-paths

metal1-changed-paths: metal1-layout
	@SLACK_THROUGH='$(METAL1_CUT_PINS)' $(SPARES_SUB) slack-groups \
	  SLACK_REPORT=$(METAL1_LAYOUT)/reports/changed_paths_base.txt
	@SLACK_THROUGH='$(METAL1_CUT_PINS)' $(METAL1_SUB) slack-groups \
	  SLACK_REPORT=$(METAL1_LAYOUT)/reports/changed_paths.txt

# picture of the change for the documents: the spares it takes and the nets it routes
.PHONY: metal1-picture-change metal1-picture-run

metal1-picture-change: metal1-used
	@$(METAL1_SUB) metal1-picture-run PICTURE_DIR=$(METAL1_DIR)/pictures
	@mkdir -p doc
	@cp $(METAL1_DIR)/pictures/metal1.png doc/metal1_change.png
	@echo "wrote doc/metal1_change.png"

metal1-picture-run:
	@$(if $(OPENROAD_GUI),,$(error OPENROAD_GUI is not set: tools/tools.mk names the open layout viewer))
	@mkdir -p $(PICTURE_DIR)/logs
	@rm -f $(PICTURE_DIR)/metal1.png
	@$(LAYOUT_ENV) METAL_USED=$(abspath $(METAL1_USED)) METAL_CHANGES=$(abspath $(METAL1_LAYOUT))/reports/metal1_changes.tsv \
	  PICTURE_DIR=$(abspath $(PICTURE_DIR)) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_MARGIN=8 QT_QPA_PLATFORM=offscreen \
	  timeout 900 $(filter-out -exit,$(OPENROAD_GUI)) scripts/picture_metal.tcl < /dev/null \
	  > $(PICTURE_DIR)/logs/picture_metal.log 2>&1 || { tail -20 $(PICTURE_DIR)/logs/picture_metal.log; exit 1; }
	@test -s $(PICTURE_DIR)/metal1.png || { tail -20 $(PICTURE_DIR)/logs/picture_metal.log; echo "metal1: no picture"; exit 1; }
	@grep '^wrote' $(PICTURE_DIR)/logs/picture_metal.log
	@$(PICTURE_CONVERT) $(PICTURE_DIR)/metal1.png -colors 64 PNG8:$(PICTURE_DIR)/metal1.png
