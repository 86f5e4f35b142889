NEGATIVE_DIR = build/negative
NEGATIVE_FROM ?= $(LAYOUT_DIR)
NEGATIVE_EXPECT = tests/negative/expect_fail.sh
NEGATIVE_CASES = seven-layer-removed seven-layer-changed layers straps vt floorplan keepout clock feed-points \
  spares census pins order-commit order-lanes3-verilated order-snapshot order-power-up mask-diff grade-sdc slack scan-shift reset-x equivalence formal

# The checks run on the technology and synthesis as they are, and their stamps are kept
# apart, so that a bad input never starts a rebuild or changes the stamps of the real runs.
NEGATIVE_MAKE = $(MAKE) --no-print-directory THREADS=$(THREADS) STAMP_DIR=$(NEGATIVE_DIR)/stamps \
  $(addprefix -o ,$(TECH_FILES) $(SYNTH_OUTPUTS))

.PHONY: check-negatives negative-scan-netlist $(addprefix negative-,$(NEGATIVE_CASES))

check-negatives:
	@passed=0; failed=0; start=$$(date +%s); \
	for case in $(NEGATIVE_CASES); do \
	  if $(MAKE) --no-print-directory negative-$$case; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-negatives: bad inputs from $(NEGATIVE_FROM), $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# files of the good layout
define negative_need
@for file in $(1); do \
  test -s $$file || { echo "negative: $$file is missing, so no bad input can be made from it"; exit 1; }; \
done
endef

# a layout run whose log keeps the tool's output and whose own lines are shown
define negative_run
@$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
@grep '^bad_' $(2)
endef

# technology
negative-seven-layer-removed negative-seven-layer-changed: negative-seven-layer-%:
	@tclsh tests/negative/bad_tech.tcl $* $(KIT) $(TECH_DIR) $(NEGATIVE_DIR)/tech_$*
	@$(NEGATIVE_EXPECT) seven-layer-$* $(NEGATIVE_DIR)/tech_$*.log \
	  -e '^FAIL asap7_tech_7m.lef: changed or added: LAYER $(if $(filter removed,$*),V9,M3)' -e 'seven-layer check: [0-9]+ faults' \
	  -- tclsh scripts/check_seven_layer.tcl $(KIT) $(NEGATIVE_DIR)/tech_$*

# GDS
negative-layers:
	$(call negative_need,$(NEGATIVE_FROM)/6_final.gds)
	@mkdir -p $(NEGATIVE_DIR)/layers/reports
	$(call negative_run,$(KLAYOUT) -b -rd good=$(NEGATIVE_FROM)/6_final.gds -rd bad=$(NEGATIVE_DIR)/layers/6_final.gds \
	  -rd kit_lyt=$(FINISH_KIT_LYT) -r tests/negative/bad_gds.py,$(NEGATIVE_DIR)/layers/bad.log)
	@$(NEGATIVE_EXPECT) layers $(NEGATIVE_DIR)/layers.log \
	  -e '^V9 \(layer [0-9]+\): [1-9][0-9]* shapes' -e '^Pad .*: [1-9][0-9]* shapes' -e '^FAIL ' \
	  -- $(NEGATIVE_MAKE) check-layers LAYOUT_DIR=$(NEGATIVE_DIR)/layers -o $(NEGATIVE_DIR)/layers/6_final.gds

# the good GDS against a copy with one added M5 square, which no metal-only change may touch
negative-mask-diff:
	$(call negative_need,$(NEGATIVE_FROM)/6_final.gds)
	@mkdir -p $(NEGATIVE_DIR)/mask_diff/reports
	$(call negative_run,$(KLAYOUT) -b -rd good=$(NEGATIVE_FROM)/6_final.gds -rd bad=$(NEGATIVE_DIR)/mask_diff/6_final.gds \
	  -rd kit_lyt=$(FINISH_KIT_LYT) -r tests/negative/bad_masks.py,$(NEGATIVE_DIR)/mask_diff/bad.log)
	@$(NEGATIVE_EXPECT) mask-diff $(NEGATIVE_DIR)/mask_diff.log \
	  -e '^M5 +drawing +50/0 +[0-9]+ +[0-9]+ +0 +0 +0 +1  changed, not allowed$$' -e '^changed masks: M5$$' \
	  -e '^FAIL  changed outside M1, M2, M3, M4, V1, V2, V3: M5$$' \
	  -- $(NEGATIVE_MAKE) mask-diff MASK_BASE_GDS=$(NEGATIVE_FROM)/6_final.gds MASK_NEW_GDS=$(NEGATIVE_DIR)/mask_diff/6_final.gds \
	  MASK_REPORT=$(NEGATIVE_DIR)/mask_diff/reports/mask_diff.txt -o $(NEGATIVE_FROM)/6_final.gds -o $(NEGATIVE_DIR)/mask_diff/6_final.gds

# final database
# The copied straps sit half the M6 strap pitch (5.376 um) beside the grid's own.
negative-straps:
	$(call negative_need,$(NEGATIVE_FROM)/6_final.odb)
	@mkdir -p $(NEGATIVE_DIR)/straps/reports
	$(call negative_run,GOOD_DB=$(NEGATIVE_FROM)/6_final.odb BAD_DB=$(NEGATIVE_DIR)/straps/6_final.odb STRAP_SHIFT_UM=2.688 \
	  $(PNR) tests/negative/bad_straps.tcl,$(NEGATIVE_DIR)/straps/bad.log)
	@$(NEGATIVE_EXPECT) straps $(NEGATIVE_DIR)/straps.log -e '^FAIL  M6: .*limit 30%' \
	  -- $(NEGATIVE_MAKE) check-straps LAYOUT_DIR=$(NEGATIVE_DIR)/straps -o $(NEGATIVE_DIR)/straps/6_final.odb

negative-keepout:
	$(call negative_need,$(NEGATIVE_FROM)/6_final.odb)
	@mkdir -p $(NEGATIVE_DIR)/keepout/reports
	$(call negative_run,GOOD_DB=$(NEGATIVE_FROM)/6_final.odb BAD_DB=$(NEGATIVE_DIR)/keepout/6_final.odb \
	  $(PNR) tests/negative/bad_keepout.tcl,$(NEGATIVE_DIR)/keepout/bad.log)
	@$(NEGATIVE_EXPECT) keepout $(NEGATIVE_DIR)/keepout.log \
	  -e '^FAIL  1 cells in the keep-out, such as: negative_keepout_buffer' -e '^FAIL  1 wires in the keep-out' \
	  -- $(NEGATIVE_MAKE) check-keepout LAYOUT_DIR=$(NEGATIVE_DIR)/keepout -o $(NEGATIVE_DIR)/keepout/6_final.odb

# The VSS strap under the feed points at x 41.856 um moved 2.048 um across (32 M7 tracks), so
# that it stays on the track grid and well clear of the points.
negative-feed-points:
	$(call negative_need,$(NEGATIVE_FROM)/6_final.def)
	@mkdir -p $(NEGATIVE_DIR)/feed_points/reports
	$(call negative_run,python3 tests/negative/bad_feed_points.py $(NEGATIVE_FROM)/6_final.def \
	  $(NEGATIVE_DIR)/feed_points/6_final.def VSS 41.856 2.048,$(NEGATIVE_DIR)/feed_points/bad.log)
	@$(NEGATIVE_EXPECT) feed-points $(NEGATIVE_DIR)/feed_points.log \
	  -e '^FAIL  VSS: 5 of [0-9]+ feed points off .*, such as \(41\.856, [0-9.]+\), which is on no M7 strap' \
	  -e '^pass  VDD: ' -e '^check_feed_points: failed, 5 of ' \
	  -- $(NEGATIVE_MAKE) check-feed-points LAYOUT_DIR=$(NEGATIVE_DIR)/feed_points -o $(NEGATIVE_DIR)/feed_points/6_final.def

# A grid cluster in the middle of the core taken out of a DEF with spares, cells and tie nets,
# with the spare map kept as it was. Without it, flops around (227, 83) um are up to 18 um from
# the next cluster.
NEGATIVE_SPARES_CLUSTER ?= spare_c064
NEGATIVE_SPARES_FROM ?= build/spares/layout

negative-spares:
	$(call negative_need,$(NEGATIVE_SPARES_FROM)/6_final.def $(NEGATIVE_SPARES_FROM)/spare_map.tsv $(NEGATIVE_SPARES_FROM)/scan_chains.tsv)
	@mkdir -p $(NEGATIVE_DIR)/spares/reports
	$(call negative_run,python3 tests/negative/bad_spares.py $(NEGATIVE_SPARES_FROM)/6_final.def \
	  $(NEGATIVE_DIR)/spares/6_final.def $(NEGATIVE_SPARES_CLUSTER),$(NEGATIVE_DIR)/spares/bad.log)
	@cp $(NEGATIVE_SPARES_FROM)/spare_map.tsv $(NEGATIVE_SPARES_FROM)/scan_chains.tsv $(NEGATIVE_DIR)/spares/
	@$(NEGATIVE_EXPECT) spares $(NEGATIVE_DIR)/spares.log \
	  -e '^FAIL  clusters: [0-9]+ in the DEF, [0-9]+ in the spare map .*, missing from the DEF: $(NEGATIVE_SPARES_CLUSTER)$$' \
	  -e '^FAIL  reach: [0-9]+ of [0-9]+ flops within 15.0 um' -e '^check_spares: failed' \
	  -- $(NEGATIVE_MAKE) check-spares LAYOUT_DIR=$(NEGATIVE_DIR)/spares \
	  $(addprefix -o $(NEGATIVE_DIR)/spares/,6_final.def spare_map.tsv scan_chains.tsv)

# The 1.5 tests on the 1.3.1 RTL, which has both faults that they were written for: the bench
# patch of 1.5 without its RTL patch
NEGATIVE_ORDER_OLD = $(NEGATIVE_DIR)/order_old
NEGATIVE_ORDER_SIM = $(SIM_RUN) --cache $(NEGATIVE_ORDER_OLD)_cache -f $(NEGATIVE_ORDER_OLD)/rtl/files.f -f rtl/models.f \
  -f $(NEGATIVE_ORDER_OLD)/tb/files.f --top $(BENCH_TOP)

$(NEGATIVE_ORDER_OLD)/done: $(wildcard eco/order_tb.patch)
	@$(MAKE) --no-print-directory metal1-src
	@python3 scripts/patched_copy.py $(METAL1_SRC) $(NEGATIVE_ORDER_OLD) --patch eco/order_tb.patch
	@touch $@

negative-order-commit: $(NEGATIVE_ORDER_OLD)/done
	@$(NEGATIVE_EXPECT) order-commit $(NEGATIVE_DIR)/order_commit.log -e 'ERROR preview: beat [0-9]+ got' \
	  -- $(NEGATIVE_ORDER_SIM) +test=commit

negative-order-lanes3-verilated: $(NEGATIVE_ORDER_OLD)/done
	@rm -rf $(NEGATIVE_ORDER_OLD)_lanes3
	@mkdir -p $(NEGATIVE_ORDER_OLD)_lanes3
	@$(call order_verilate_lanes3,$(NEGATIVE_ORDER_OLD)_lanes3,$(NEGATIVE_ORDER_OLD))
	@$(NEGATIVE_EXPECT) order-lanes3-verilated $(NEGATIVE_DIR)/order_lanes3_verilated.log \
	  -e 'ERROR preview: beat [0-9]+ got' -- $(NEGATIVE_ORDER_OLD)_lanes3/lanes3 +test=commit

negative-order-snapshot: $(NEGATIVE_ORDER_OLD)/done
	@$(NEGATIVE_EXPECT) order-snapshot $(NEGATIVE_DIR)/order_snapshot.log \
	  -e 'ERROR snapshot after ring reset [0-9]+ .*: TILES reads [0-9]+ at ring edge' -- $(NEGATIVE_ORDER_SIM) +test=ring_reset

negative-order-power-up: $(NEGATIVE_ORDER_OLD)/done
	@$(NEGATIVE_EXPECT) order-power-up $(NEGATIVE_DIR)/order_power_up.log \
	  -e 'ERROR power-up, .*: offset 014 reads 00000006 at ring edge 7 after the pin' \
	  -- $(NEGATIVE_ORDER_SIM) +test=snapshot_power_up +seed=13 $(call SIM_RANDOM_START,13)

# the pin file of release 1.5 with one pin moved by one track
NEGATIVE_PINS_FROM ?= $(ORDER_LAYOUT)

negative-pins:
	$(call negative_need,$(NEGATIVE_PINS_FROM)/6_final.def $(ORDER_PINS_DEF))
	@mkdir -p $(NEGATIVE_DIR)/pins
	@python3 tests/negative/bad_pins.py $(ORDER_PINS_DEF) $(NEGATIVE_DIR)/pins/pins.def
	@$(NEGATIVE_EXPECT) pins $(NEGATIVE_DIR)/pins.log -e '^check_pins: pin s_axis_tdata\[0\] differs' \
	  -e '^check_pins: FAIL, 1 differences' \
	  -- python3 scripts/check_pins.py $(NEGATIVE_DIR)/pins/pins.def $(NEGATIVE_PINS_FROM)/6_final.def

# The hold-cell limit of release 1.4 on the signed-off release 1.3 database, which has twice as
# many hold cells
NEGATIVE_CENSUS_LIMIT = 3588

negative-census:
	$(call negative_need,$(NEGATIVE_SPARES_FROM)/6_final.odb $(NEGATIVE_SPARES_FROM)/6_final.spef)
	@$(NEGATIVE_EXPECT) census $(NEGATIVE_DIR)/census.log \
	  -e '^FAIL  [0-9]+ hold cells, more than the limit of $(NEGATIVE_CENSUS_LIMIT)$$' \
	  -- $(NEGATIVE_MAKE) census LAYOUT_DIR=$(NEGATIVE_SPARES_FROM) LAYOUT_DESIGN=$(SPARES_DESIGN) \
	  CENSUS_DIR=$(NEGATIVE_DIR)/census CENSUS_LIMIT=$(NEGATIVE_CENSUS_LIMIT)

# The metal change's cut with M1 as the highest layer it may alter: every cut pin is reached through
# a V1 via, whose upper metal is M2, so the stage must stop before routing.
NEGATIVE_METAL_WORK ?= build/metal1/layout/work

negative-metal-cut:
	$(call negative_need,$(METAL1_BASE_DEF) $(NEGATIVE_METAL_WORK)/patched.def)
	@mkdir -p $(NEGATIVE_DIR)/metal_cut
	@$(NEGATIVE_EXPECT) metal-cut $(NEGATIVE_DIR)/metal_cut.log \
	  -e '^metal_route: the cut of .* would fall above M1$$' \
	  -- python3 scripts/metal_route.py cut --base $(METAL1_BASE_DEF) --patched $(NEGATIVE_METAL_WORK)/patched.def \
	  --cell-lef $(FINISH_CELL_LEFS) $(FINISH_MACRO_LEFS) --tech-lef $(LAYOUT_TECH_LEF) --top M1 \
	  --out $(NEGATIVE_DIR)/metal_cut/cut.def --changes $(NEGATIVE_DIR)/metal_cut/changes.tsv \
	  --scratch $(NEGATIVE_DIR)/metal_cut/scratch.def

# The speed grade's constraints: a committed copy with the preview budget left at 1.0's 475 ps,
# and a source constraint file with one stream budget line taken out.
negative-grade-sdc:
	@mkdir -p $(NEGATIVE_DIR)/grade_sdc
	@sed 's/-max 434.5 /-max 475 /' $(G1150_SDC) > $(NEGATIVE_DIR)/grade_sdc/func_1150.sdc
	@$(NEGATIVE_EXPECT) grade-sdc-stale $(NEGATIVE_DIR)/grade_sdc_stale.log \
	  -e 'constraints are out of date' \
	  -- $(MAKE) --no-print-directory g1150-sdc G1150_SDC=$(NEGATIVE_DIR)/grade_sdc/func_1150.sdc
	@grep -v -- '-max 380 \[get_ports s_axis_tready\]' constraints/func.sdc > $(NEGATIVE_DIR)/grade_sdc/func.sdc
	@$(NEGATIVE_EXPECT) grade-sdc-source $(NEGATIVE_DIR)/grade_sdc_source.log \
	  -e "budget lines \{380: 1, 475: 2\}, expected" \
	  -- python3 scripts/grade_sdc.py --period-ps 869 $(NEGATIVE_DIR)/grade_sdc/func.sdc $(NEGATIVE_DIR)/grade_sdc/out.sdc

# The functional constraints with a clock-path slew limit of 20 ps on the ring clock, whose
# tree exceeds it at the slow corner. The core clock's tree has too many pins to walk here.
negative-clock:
	$(call negative_need,$(NEGATIVE_FROM)/6_final.odb constraints/func.sdc)
	@mkdir -p $(NEGATIVE_DIR)/clock/reports
	@ln -sf $(abspath $(NEGATIVE_FROM))/6_final.odb $(NEGATIVE_DIR)/clock/6_final.odb
	@{ cat constraints/func.sdc; echo 'set_max_transition 20 -clock_path [get_clocks ring_clk]'; } > $(NEGATIVE_DIR)/clock/func.sdc
	@echo "bad_sdc: $(NEGATIVE_DIR)/clock/func.sdc limits the ring clock's tree slew to 20 ps"
	@$(NEGATIVE_EXPECT) clock $(NEGATIVE_DIR)/clock.log -e '^FAIL  ring_clk func slow: .* [1-9][0-9]* over 20 ps' \
	  -- $(NEGATIVE_MAKE) check-clock LAYOUT_DIR=$(NEGATIVE_DIR)/clock FINISH_MODES=func:$(NEGATIVE_DIR)/clock/func.sdc \
	  -o $(NEGATIVE_DIR)/clock/6_final.odb

# placed design: every x1 scan flop of the floorplan grown to x4
negative-floorplan:
	$(call negative_need,$(NEGATIVE_FROM)/2_floorplan.def $(NEGATIVE_FROM)/3_place.def)
	@mkdir -p $(NEGATIVE_DIR)/floorplan/reports
	@tclsh tests/negative/bad_floorplan.tcl $(NEGATIVE_FROM)/2_floorplan.def $(NEGATIVE_DIR)/floorplan/2_floorplan.def
	@ln -sf $(abspath $(NEGATIVE_FROM))/3_place.def $(NEGATIVE_DIR)/floorplan/3_place.def
	@$(NEGATIVE_EXPECT) floorplan $(NEGATIVE_DIR)/floorplan.log -e '^FAIL  start utilization' \
	  -- $(NEGATIVE_MAKE) check-floorplan LAYOUT_DIR=$(NEGATIVE_DIR)/floorplan \
	  -o $(NEGATIVE_DIR)/floorplan/2_floorplan.def -o $(NEGATIVE_DIR)/floorplan/3_place.def

negative-slack:
	$(call negative_need,$(NEGATIVE_FROM)/reports/6_final.figures)
	@mkdir -p $(NEGATIVE_DIR)/slack
	@tclsh tests/negative/bad_figures.tcl $(NEGATIVE_FROM)/reports/6_final.figures $(NEGATIVE_DIR)/slack/6_final.figures
	@$(NEGATIVE_EXPECT) slack $(NEGATIVE_DIR)/slack.log -e '^negative slack: 6_final_setup_wns_slow_ns -0.012' \
	  -- python3 scripts/check_slack.py $(NEGATIVE_DIR)/slack/6_final.figures 6_final 6_eco_before

# netlists from the good layout's scan netlist, written here and not into SCAN_DIR
negative-scan-netlist:
	$(call negative_need,$(NEGATIVE_FROM)/6_final.odb)
	@$(NEGATIVE_MAKE) scan-netlist SCAN_STAGE=6_final LAYOUT_DIR=$(NEGATIVE_FROM) SCAN_DIR=$(NEGATIVE_DIR)/scan \
	  -o $(NEGATIVE_FROM)/6_final.odb

negative-vt: negative-scan-netlist
	@mkdir -p $(NEGATIVE_DIR)/vt
	@tclsh tests/negative/bad_netlist.tcl slvt $(NEGATIVE_DIR)/scan/6_final.v $(NEGATIVE_DIR)/vt/6_final.v
	@$(NEGATIVE_EXPECT) vt $(NEGATIVE_DIR)/vt.log -e '^FAIL SLVT share' \
	  -- $(NEGATIVE_MAKE) check-vt VT_NETLIST=$(NEGATIVE_DIR)/vt/6_final.v

negative-scan-shift: negative-scan-netlist
	$(call negative_need,$(NEGATIVE_FROM)/scan_chains.tsv)
	@mkdir -p $(NEGATIVE_DIR)/scan_cut
	@tclsh tests/negative/bad_netlist.tcl cut $(NEGATIVE_DIR)/scan/6_final.v $(NEGATIVE_DIR)/scan_cut/6_final_cut.v
	@$(NEGATIVE_EXPECT) scan-shift $(NEGATIVE_DIR)/scan_cut.log \
	  -e '^chain +[0-9]+ .* [1-9][0-9]* mismatches' -e 'SCAN SHIFT FAIL' \
	  -- $(NEGATIVE_MAKE) scan-shift-sim SCAN_NETLIST=$(NEGATIVE_DIR)/scan_cut/6_final_cut.v \
	  SCAN_CHAINS=$(NEGATIVE_FROM)/scan_chains.tsv SCAN_DIR=$(NEGATIVE_DIR)/scan_cut -o $(NEGATIVE_FROM)/scan_chains.tsv

# A difference is found by a search from reset, which took 824 s and 961 s against the usual
# 900 s budget on R05 at 4 threads, so the bad netlist gets more time to end in a verdict.
negative-equivalence: negative-scan-netlist
	@mkdir -p $(NEGATIVE_DIR)/equivalence
	@tclsh tests/negative/bad_netlist.tcl swap $(NEGATIVE_DIR)/scan/6_final.v $(NEGATIVE_DIR)/equivalence/6_final_swap.v
	@$(NEGATIVE_EXPECT) equivalence $(NEGATIVE_DIR)/equivalence.log -e 'FAIL, .*differs from the RTL' \
	  -- $(NEGATIVE_MAKE) equivalence NETLIST=$(NEGATIVE_DIR)/equivalence/6_final_swap.v \
	  EQ_DIR=$(realpath build)/negative/equivalence/job EQ_BUDGET_S=1800

# RTL: a copy of the preview output stage whose m_tlast keeps its value through reset
negative-reset-x:
	@tclsh tests/negative/bad_rtl.tcl $(RTL_LIST) $(NEGATIVE_DIR)/reset_x
	@$(NEGATIVE_EXPECT) reset-x $(NEGATIVE_DIR)/reset_x.log -e '^clk outputs unknown in [1-9][0-9]* of' -e 'RESET X FAIL' \
	  -- $(NEGATIVE_MAKE) reset-x-sim RESET_X_FILES=$(NEGATIVE_DIR)/reset_x/files.f SCAN_DIR=$(NEGATIVE_DIR)/reset_x

# the mutant proofs on bad mutants, each of which must end in a counterexample
negative-formal:
	@$(MAKE) --no-print-directory formal-mutants-negative
