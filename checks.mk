# continuous integration and the full sign-off run

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/evenlode_rvd.toml
SIGNOFF_OUT = build/signoff
CHECK = scripts/ci_step.sh
FINAL_FIGURES = $(LAYOUT_DIR)/reports/6_final.figures

.PHONY: ci ci-all ci-order-function ci-order-tests ci-function ci-placed ci-early ci-routed ci-eco1-function ci-eco1-layout ci-eco1-routed signoff signoff-1.0 signoff-1.1 signoff-run own-checks model-check

# Continuous integration builds release 1.5 alone. The earlier releases, with the ECO and metal
# change scripts that they need, are built and signed off from their own tags.
ci: tech
	$(MAKE) -j4 ci-all

ci-all: ci-order-function ci-order-tests ci-order-early ci-order-routed formal-mutants

# the 1.5 tests that stand outside the bench list
ci-order-tests: order-src
	$(CHECK) order-lanes3 $(MAKE) order-lanes3
	$(CHECK) order-lanes3-verilated $(MAKE) order-lanes3-verilated
	$(CHECK) order-power-up $(MAKE) order-power-up

ci-order-function: model-check order-src
	$(SIGNOFF) run $(ORDER_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(SIGNOFF_OUT)/ci-order-function

model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# specification, testbench, mutants and coverage
ci-function: model-check
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(SIGNOFF_OUT)/ci-function

# the flow at full size through detailed routing
ci-placed:
	$(MAKE) synth
	$(CHECK) check-vt $(MAKE) check-vt
	$(MAKE) place
	$(CHECK) check-floorplan $(MAKE) check-floorplan

ci-early: ci-placed
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def -j 2 --out $(SIGNOFF_OUT)/ci-early

ci-routed: ci-placed
	$(MAKE) final
	$(CHECK) slack python3 scripts/check_slack.py $(FINAL_FIGURES) 6_final 6_eco_before
	$(MAKE) scan-netlist SCAN_STAGE=6_final
	$(CHECK) equivalence $(MAKE) equivalence NETLIST=$(SCAN_DIR)/6_final.v

# release 1.1: the patched copy's bench, coverage and mutants, and the ECO on the routed 1.0
# database with its equivalence and four-state reset
ci-eco1-function: eco1-src
	$(MAKE) eco1-src
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(SIGNOFF_OUT)/ci-eco1-function

# the 1.1 database, which the grade's floorplan also reads, is built once for both
ci-eco1-layout: ci-routed eco1-src
	$(MAKE) eco1-layout

ci-eco1-routed: ci-eco1-layout
	$(MAKE) eco1-netlist
	$(CHECK) eco1-equivalence $(MAKE) eco1-equivalence
	$(CHECK) eco1-reset-x-netlist $(MAKE) eco1-reset-x-netlist

# own checks on the final layout; a miss is listed in tests/misses
# Their stamps are removed first, so that every check runs again on this layout and its
# result stands in the log even where its inputs are unchanged.
own-checks: NETLIST = $(SCAN_DIR)/6_final.v
own-checks: final gds
	$(MAKE) scan-netlist SCAN_STAGE=6_final
	rm -f $(addprefix $(LAYOUT_DIR)/,check_floorplan.ok check_removed_layers.ok check_strap_share.ok \
	  check_keepout.ok check_clock.ok check_feed_points.ok) $(SCAN_DIR)/shift_6_final.pass $(SCAN_DIR)/reset_x_rtl.pass $(SCAN_DIR)/reset_x_6_final.pass \
	  $(EQ_DIR)/pass
	$(CHECK) seven-layer tclsh scripts/check_seven_layer.tcl $(KIT) $(TECH_DIR)
	$(CHECK) slack python3 scripts/check_slack.py $(FINAL_FIGURES) 6_final 6_eco_before
	$(CHECK) check-vt $(MAKE) check-vt VT_NETLIST=$(SCAN_DIR)/6_final.v
	$(CHECK) check-floorplan $(MAKE) check-floorplan
	$(CHECK) check-layers $(MAKE) check-layers
	$(CHECK) check-straps $(MAKE) check-straps
	$(CHECK) check-keepout $(MAKE) check-keepout
	$(CHECK) check-clock $(MAKE) check-clock
	$(CHECK) check-feed-points $(MAKE) check-feed-points
	$(CHECK) scan-shift $(MAKE) scan-shift-sim SCAN_STAGE=6_final
	$(CHECK) reset-x $(MAKE) reset-x-sim
	$(CHECK) reset-x-netlist $(MAKE) reset-x-sim RESET_X_NETLIST=$(SCAN_DIR)/6_final.v
	$(CHECK) equivalence $(MAKE) equivalence NETLIST=$(SCAN_DIR)/6_final.v

# Release 1.5 from a clean checkout to GDS, its own checks and the whole sign-off. The DEF must
# be that of the recorded run, whose hash is committed.
.PHONY: order-database signoff-1.5 release-databases signoff-earlier signoff-1.2 signoff-1.3 signoff-1.3.1 signoff-1.4

signoff: tech
	$(MAKE) signoff-1.5

order-database: tech
	$(MAKE) order-gds order-netlist
	grep -F ' $(ORDER_LAYOUT)/6_final.def' runs/release_defs.sha256 | sha256sum -c -

signoff-1.5: order-database
	$(MAKE) order-own-checks
	$(CHECK) order-empty-saturation $(MAKE) order-empty-saturation
	$(CHECK) order-lanes3 $(MAKE) order-lanes3
	$(CHECK) order-lanes3-verilated $(MAKE) order-lanes3-verilated
	$(CHECK) order-power-up $(MAKE) order-power-up
	$(MAKE) order-signoff-run

# The earlier releases, one level after the other: one whole run peaks at about 36 GB. Each must
# rebuild the DEF of its recorded run. They were last run at tag v1.4.
SIGNOFF_PARALLEL ?= 1

signoff-earlier: tech release-databases
	$(MAKE) -j$(SIGNOFF_PARALLEL) signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.3.1 signoff-1.4

release-databases: tech
	$(MAKE) final gds scan-netlist SCAN_STAGE=6_final
	python3 scripts/write_power_sources.py $(LAYOUT_DIR)/feed_points.tsv build/power_sources.toml
	cmp signoff/power_sources.toml build/power_sources.toml || \
	  { echo "signoff/power_sources.toml is out of date: copy build/power_sources.toml"; exit 1; }
	$(MAKE) eco1-gds eco1-netlist
	$(MAKE) g1150-gds g1150-netlist
	$(MAKE) spares-gds spares-netlist
	$(MAKE) metal1-gds metal1-netlist
	$(MAKE) recovery-gds recovery-netlist
	grep -v -F ' $(ORDER_LAYOUT)/' runs/release_defs.sha256 | sha256sum -c -

signoff-1.0: release-databases
	$(MAKE) own-checks
	$(MAKE) signoff-run

signoff-1.1: release-databases
	$(MAKE) eco1-own-checks
	$(MAKE) eco1-signoff-run

signoff-1.2: release-databases
	$(MAKE) g1150-own-checks
	$(MAKE) g1150-signoff-run

signoff-1.3: release-databases
	$(MAKE) spares-own-checks
	$(MAKE) spares-signoff-run

# the metal change starts from the held 1.3 DEF; its EMPTY saturation test runs on the RTL alone
signoff-1.3.1: release-databases
	$(MAKE) metal1-own-checks
	$(CHECK) metal1-empty-saturation $(MAKE) metal1-empty-saturation
	$(MAKE) metal1-signoff-run

# the base built anew with the 1.3.1 function, which carries its EMPTY saturation test too
signoff-1.4: release-databases
	$(MAKE) recovery-own-checks
	$(CHECK) metal1-empty-saturation $(MAKE) metal1-empty-saturation
	$(MAKE) recovery-signoff-run

# SIGNOFF_FLAGS takes --record, which writes runs/signoff.csv, or --release, which compares
# with it; the command refuses the two together
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

include tests/negative/negative.mk
