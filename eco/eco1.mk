# Release 1.1: a functional ECO on the routed release 1.0 database. The 1.0 sources stay as
# they are; the patches in eco/ are applied to a copy under build/eco1/src, and every rule of
# the 1.0 flow runs again on that copy through the variables below.

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_LAYOUT = $(ECO1_DIR)/layout
ECO1_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
# the reset runs of 1.1 in one simulation, since the sign-off command takes at most twelve runs
ECO1_BENCH_RUNS = reset_domains
ECO1_RTL_LIST = $(ECO1_SRC)/rtl/files.f
ECO1_BENCH_LIST = $(ECO1_SRC)/tb/files.f
ECO1_BASE_SOURCES = rtl/files.f tb/files.f design.json \
  $(shell sed -e 's:#.*::' -e 's://.*::' rtl/files.f tb/files.f)
ECO1_VARS = RTL_LIST=$(ECO1_RTL_LIST) BENCH_LIST=$(ECO1_BENCH_LIST) SYNTH_DIR=$(ECO1_DIR)/synth \
  BENCH_DIR=$(ECO1_DIR)/bench STAMP_DIR=$(ECO1_DIR)/stamps SCAN_DIR=$(ECO1_DIR)/scan \
  LAYOUT_DIR=$(ECO1_LAYOUT)

.PHONY: eco1-src eco1-synth eco1-bench eco1-reset-x

# patched copy
eco1-src: $(ECO1_SRC)/done

$(eval $(call content_stamp,eco1_src,$(ECO1_PATCHES) $(ECO1_BASE_SOURCES) eco/eco1.mk,))

$(ECO1_SRC)/done: $(STAMP_DIR)/eco1_src.sha
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: $$patch"; patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@sed -i 's|^rtl/|$(ECO1_SRC)/rtl/|' $(ECO1_RTL_LIST)
	@sed -i 's|^tb/|$(ECO1_SRC)/tb/|' $(ECO1_BENCH_LIST)
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] += ["+test=" + run for run in sys.argv[2:]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=1)' $(ECO1_SRC) $(ECO1_BENCH_RUNS)
	@touch $@

# synthesis, bench and four-state reset of the patched RTL. The specification promises a known
# handshake when the ring pin falls at most 40 ns before or 10 ns after the core pin.
ECO1_RESET_SKEWS = -40 -10 0 10

eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth $(ECO1_VARS)

eco1-bench: eco1-src
	@$(MAKE) --no-print-directory bench BENCH_RUNS="$(BENCH_RUNS) $(ECO1_BENCH_RUNS)" $(ECO1_VARS)

eco1-reset-x: eco1-src
	@$(MAKE) --no-print-directory reset-x-sim RESET_X_FILES=$(ECO1_RTL_LIST) RESET_X_NAME=rtl \
	  RESET_X_SKEWS="$(ECO1_RESET_SKEWS)" $(ECO1_VARS)

# The patch: the changed registers' cones of the new synthesis, cut where the routed 1.0
# netlist already has the same logic.
ECO1_BASE_LAYOUT = build/layout
ECO1_BASE_NETLIST = build/scan/6_final.v
ECO1_SCOPE = u_regs.u_shadow. u_regs.u_active.
ECO1_PATCH = $(ECO1_DIR)/patch/eco1_patch.tcl
ECO1_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz)) \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

.PHONY: eco1-patch eco1-layout eco1-gds eco1-netlist

eco1-patch: $(ECO1_PATCH)

$(eval $(call content_stamp,eco1_patch,scripts/eco_patch.py $(ECO1_DIR)/synth/evenlode_rvd.v $(ECO1_BASE_NETLIST) \
  $(ECO1_LIBERTY),scope=$(ECO1_SCOPE)))

$(ECO1_PATCH): $(STAMP_DIR)/eco1_patch.sha
	@mkdir -p $(@D)
	@python3 scripts/eco_patch.py --new $(ECO1_DIR)/synth/evenlode_rvd.v --old $(ECO1_BASE_NETLIST) \
	  --liberty $(ECO1_LIBERTY) --scope $(ECO1_SCOPE) --out $(@D)/eco1_patch.json --tcl $@ \
	  | tee $(@D)/eco1_patch.log || { rm -f $@; exit 1; }

# The stage starts from the routed 1.0 database and writes the ECO's 6_final. Sub-makes on
# the ECO's folder take that database as it is (-o), so that the 1.0 stage rules never run there.
ECO1_KEEP = $(addprefix -o $(ECO1_LAYOUT)/6_final.,odb def spef)
ECO1_ENV = $(subst $(abspath $(ECO1_BASE_LAYOUT)),$(abspath $(ECO1_LAYOUT)),$(FINISH_ENV)) \
  ECO_FROM=$(abspath $(ECO1_BASE_LAYOUT))/6_final.odb ECO_PATCH=$(abspath $(ECO1_PATCH))

# Only a make on the 1.0 folder has the ECO stage: another level's make, which reads the 1.1 DEF,
# would otherwise run it with its own folder and settings.
ifeq ($(LAYOUT_DIR),$(ECO1_BASE_LAYOUT))
$(eval $(call layout_inputs,6_eco1,$(FINISH_COMMON) flow/eco_functional.tcl $(ECO1_PATCH) \
  $(ECO1_BASE_LAYOUT)/6_final.odb $(ECO1_BASE_LAYOUT)/6_final.spef,$(ECO1_LAYOUT)))

$(ECO1_LAYOUT)/6_final.odb $(ECO1_LAYOUT)/6_final.def $(ECO1_LAYOUT)/6_final.spef &: $(ECO1_LAYOUT)/6_eco1.inputs
	@mkdir -p $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/reports
	@echo "layout: 6_eco1"
	@start=$$(date +%s); \
	$(ECO1_ENV) $(PNR) flow/eco_functional.tcl > $(ECO1_LAYOUT)/logs/6_eco1.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/6_eco1.log; exit 1; }; \
	echo "layout: 6_eco1 took $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_LAYOUT)/logs/6_eco1.log
	@touch $(ECO1_LAYOUT)/6_final.odb $(ECO1_LAYOUT)/6_final.def $(ECO1_LAYOUT)/6_final.spef
	@grep -h '^figure' $(ECO1_LAYOUT)/logs/6_eco1.log | grep -E 'eco_|_(wns|tns)_' || true
endif

eco1-layout:
	@$(MAKE) --no-print-directory final scan-netlist SCAN_STAGE=6_final
	@$(MAKE) --no-print-directory eco1-synth
	@$(MAKE) --no-print-directory $(ECO1_PATCH)
	@$(MAKE) --no-print-directory $(ECO1_LAYOUT)/6_final.odb

eco1-gds: eco1-layout
	@$(MAKE) --no-print-directory gds $(ECO1_VARS) $(ECO1_KEEP)

eco1-netlist: eco1-layout
	@$(MAKE) --no-print-directory scan-netlist SCAN_STAGE=6_final $(ECO1_VARS) $(ECO1_KEEP)

# own checks on the ECO's netlist, which eco1-netlist writes; the scan chains are those of 1.0
ECO1_NETLIST = $(ECO1_DIR)/scan/6_final.v

.PHONY: eco1-equivalence eco1-reset-x-netlist eco1-scan-shift

eco1-equivalence:
	@$(MAKE) --no-print-directory equivalence NETLIST=$(ECO1_NETLIST) EQ_NAME=eco1_6_final $(ECO1_VARS) $(ECO1_KEEP)

eco1-reset-x-netlist:
	@$(MAKE) --no-print-directory reset-x-sim RESET_X_NETLIST=$(ECO1_NETLIST) RESET_X_SKEWS="$(ECO1_RESET_SKEWS)" \
	  $(ECO1_VARS) $(ECO1_KEEP)

eco1-scan-shift:
	@$(MAKE) --no-print-directory scan-shift-sim SCAN_STAGE=6_final SCAN_CHAINS=$(ECO1_BASE_LAYOUT)/scan_chains.tsv \
	  $(ECO1_VARS) $(ECO1_KEEP)

# every own check that applies to the ECO, once eco1-gds and eco1-netlist have run. The floorplan check is not run again: the ECO keeps
# the 1.0 outline and placement, which the sign-off configuration's [frozen] table compares.
ECO1_FIGURES = $(ECO1_LAYOUT)/reports/6_final.figures
ECO1_SUB = $(MAKE) --no-print-directory $(ECO1_VARS) $(ECO1_KEEP)

.PHONY: eco1-own-checks eco1-signoff eco1-signoff-run

eco1-own-checks:
	rm -f $(addprefix $(ECO1_LAYOUT)/,check_removed_layers.ok check_strap_share.ok check_keepout.ok check_clock.ok) \
	  $(ECO1_DIR)/scan/shift_6_final.pass $(ECO1_DIR)/scan/reset_x_rtl.pass $(ECO1_DIR)/scan/reset_x_6_final.pass \
	  $(EQ_ROOT)/eco1_6_final/pass
	$(CHECK) seven-layer tclsh scripts/check_seven_layer.tcl $(KIT) $(TECH_DIR)
	$(CHECK) eco1-slack python3 scripts/check_slack.py $(ECO1_FIGURES) 6_final 6_eco_before
	$(CHECK) eco1-check-vt $(ECO1_SUB) check-vt VT_NETLIST=$(ECO1_NETLIST)
	$(CHECK) eco1-check-layers $(ECO1_SUB) check-layers
	$(CHECK) eco1-check-straps $(ECO1_SUB) check-straps
	$(CHECK) eco1-check-keepout $(ECO1_SUB) check-keepout
	$(CHECK) eco1-check-clock $(ECO1_SUB) check-clock
	$(CHECK) eco1-scan-shift $(MAKE) --no-print-directory eco1-scan-shift
	$(CHECK) eco1-reset-x $(MAKE) --no-print-directory eco1-reset-x
	$(CHECK) eco1-reset-x-netlist $(MAKE) --no-print-directory eco1-reset-x-netlist
	$(CHECK) eco1-equivalence $(MAKE) --no-print-directory eco1-equivalence

# the ECO's whole sign-off; the grid is that of 1.0, so are its supply feed points
ECO1_SIGNOFF_CONFIG = signoff/evenlode_rvd_eco1.toml

eco1-signoff: tech
	$(MAKE) eco1-gds eco1-netlist
	$(MAKE) eco1-own-checks
	$(MAKE) eco1-signoff-run

eco1-signoff-run:
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# hand-off views of the ECO database, beside those of 1.0
.PHONY: eco1-handoff eco1-handoff-sta

handoff-earlier: eco1-handoff

eco1-handoff: eco1-gds eco1-netlist
	@$(ECO1_SUB) handoff-views

eco1-handoff-sta:
	@$(ECO1_SUB) handoff-sta

# picture of the patch's cells in the routed ECO layout
.PHONY: eco1-picture

eco1-picture:
	@mkdir -p $(PICTURE_DIR) $(ECO1_LAYOUT)/logs
	@$(subst $(abspath $(ECO1_BASE_LAYOUT)),$(abspath $(ECO1_LAYOUT)),$(LAYOUT_ENV)) ECO_PATCH=$(abspath $(ECO1_PATCH)) \
	  PICTURE_DIR=$(abspath $(PICTURE_DIR)) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_MARGIN=6 QT_QPA_PLATFORM=offscreen \
	  timeout 900 $(filter-out -exit,$(OPENROAD_GUI)) scripts/picture_eco.tcl < /dev/null \
	  > $(ECO1_LAYOUT)/logs/picture_eco.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/picture_eco.log; exit 1; }
	@grep '^wrote' $(ECO1_LAYOUT)/logs/picture_eco.log
	@$(PICTURE_CONVERT) $(PICTURE_DIR)/eco.png -colors 64 PNG8:$(PICTURE_DIR)/eco.png
