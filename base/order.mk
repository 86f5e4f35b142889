# Release 1.5: the function of release 1.4 with the commit kept in the order that the ports saw
# it and the first status snapshot after a ring reset taken afresh, built anew from synthesis to
# GDS with the flow settings of release 1.4 and the pin shapes of its DEF.

ORDER_DIR = build/order
ORDER_SRC = $(ORDER_DIR)/src
ORDER_PATCHES = eco/order_rtl.patch $(wildcard eco/order_tb.patch)
ORDER_EXTRA_RUNS ?=
ORDER_DESIGN = evenlode_rvd_order
ORDER_SDC = constraints/func.sdc
ORDER_SHIFT_SDC = constraints/shift.sdc
ORDER_DESIGN_JSON = $(ORDER_SRC)/design.json
ORDER_SIGNOFF_CONFIG = signoff/evenlode_rvd_order.toml
ORDER_SOURCE = order-src
ORDER_RTL_LIST = $(ORDER_SRC)/rtl/files.f
ORDER_BENCH_LIST = $(ORDER_SRC)/tb/files.f
ORDER_PINS_DEF = flow/$(ORDER_DESIGN)/pins.def
ORDER_PINS_TARGET = order-pins
ORDER_CI_NEEDS = order-src
ORDER_HANDOFF_GROUP = handoff
ORDER_CHECKS = $(RECOVERY_CHECKS) check_pins
ORDER_MORE_CHECKS = $(RECOVERY_MORE_CHECKS) check-pins
ORDER_HOLD_CELL_LIMIT = $(RECOVERY_HOLD_CELL_LIMIT)
ORDER_EXTRA_VARS = LAYOUT_PLACE_FROM=3_3_spares LAYOUT_CTS_FROM=4_2_scan_order LAYOUT_CHAINS_FROM=4_2_scan_order \
  HANDOFF_SPARES=1 PINS_REFERENCE=$(ORDER_PINS_DEF) \
  CENSUS_LIMIT=$(ORDER_HOLD_CELL_LIMIT)

# the patched copy of release 1.4's source
.PHONY: order-src order-bench

order-src: $(ORDER_SRC)/done

$(eval $(call content_stamp,order_src,$(ORDER_PATCHES) base/order.mk scripts/patched_copy.py,runs=$(ORDER_EXTRA_RUNS)))
$(STAMP_DIR)/order_src.sha: $(METAL1_SRC)/done

$(ORDER_SRC)/done: $(STAMP_DIR)/order_src.sha $(METAL1_SRC)/done
	@python3 scripts/patched_copy.py $(METAL1_SRC) $(ORDER_SRC) $(addprefix --patch ,$(ORDER_PATCHES)) \
	  $(addprefix --run ,$(ORDER_EXTRA_RUNS))
	@touch $@

order-bench: order-src
	@$(MAKE) --no-print-directory bench BENCH_RUNS="$(or $(ORDER_BENCH_ONLY),$(METAL1_BENCH_RUNS) $(ORDER_EXTRA_RUNS))" \
	  $(ORDER_VARS)

$(eval $(call bench_alone,order-empty-saturation,$(ORDER_DIR)/bench,$(ORDER_RTL_LIST),$(ORDER_BENCH_LIST),empty_saturation,,$(ORDER_SRC)/done))

# Commit order at three lanes, by a second top that sets the design's lane count
$(eval $(call bench_alone,order-lanes3,$(ORDER_DIR)/bench,$(ORDER_RTL_LIST),$(ORDER_BENCH_LIST),commit,$(ORDER_SRC)/tb/rvd_lanes_override.sv --top rvd_lanes_override,$(ORDER_SRC)/done))

# The three-lane top built through the simulator's Verilator interface, which follows Verilator,
# in which sign-off runs the bench. Its commit points must match those of the simulator's own
# three-lane run line for line, which shows that the lane count was set in both.
# $(1): build folder, $(2): source copy with rtl/ and tb/
order_verilate_lanes3 = $(SIM_VERILATE) --Mdir $(1) -o lanes3 -f $(2)/rtl/files.f -f rtl/models.f \
  -f $(2)/tb/files.f $(2)/tb/rvd_lanes_override.sv > $(1)/build.log 2>&1 \
  || { echo "bench: the three-lane top did not build, see $(1)/build.log"; exit 1; }

ORDER_LANES3_VL = $(ORDER_DIR)/bench/lanes3_verilated

.PHONY: order-lanes3-verilated

order-lanes3-verilated: $(ORDER_LANES3_VL)/pass

$(ORDER_LANES3_VL)/pass: $(ORDER_SRC)/done rtl/models.f $(ORDER_DIR)/bench/order-lanes3.pass
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@start=$$(date +%s); $(call order_verilate_lanes3,$(@D),$(ORDER_SRC)); \
	log=$(@D)/run.log; $(@D)/lanes3 +test=commit > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q -x 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	  echo "bench: order-lanes3-verilated FAILED (exit $$status) after $$seconds s, see $$log"; exit 1; \
	fi; \
	points=$$(grep -c 'commit_order point' $$log); \
	grep 'commit_order' $(ORDER_DIR)/bench/order-lanes3.log > $(@D)/points.expected; \
	grep 'commit_order' $$log > $(@D)/points.got; \
	if [ $$points -eq 0 ] || ! diff $(@D)/points.expected $(@D)/points.got > $(@D)/points.diff; then \
	  echo "bench: order-lanes3-verilated FAILED: its $$points commit point lines differ from order-lanes3's, see $(@D)/points.diff"; exit 1; \
	fi; \
	echo "bench: order-lanes3-verilated passed in $$seconds s, $$points commit point lines as in order-lanes3, $$(grep -h -o 'commit: .*' $$log | tail -1)"
	@touch $@

# Status reads after power-up, each seed from another random start state of the design
ORDER_POWER_UP_SEEDS ?= $(shell seq 1 64)

.PHONY: order-power-up

order-power-up: $(ORDER_DIR)/bench/power_up.pass

$(ORDER_DIR)/bench/power_up.pass: $(ORDER_SRC)/done rtl/models.f
	@rm -f $@
	@mkdir -p $(@D)/power_up
	@failed=; start=$$(date +%s); \
	for seed in $(ORDER_POWER_UP_SEEDS); do \
	  log=$(@D)/power_up/seed_$$seed.log; \
	  $(SIM_RUN) --cache $(@D)/cache -f $(ORDER_RTL_LIST) -f rtl/models.f -f $(ORDER_BENCH_LIST) --top $(BENCH_TOP) \
	    +test=snapshot_power_up +seed=$$seed $(call SIM_RANDOM_START,$$seed) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q -x 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then failed="$$failed $$seed"; fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then echo "bench: order-power-up FAILED at seeds$$failed, logs in $(@D)/power_up"; exit 1; fi; \
	echo "bench: order-power-up passed $(words $(ORDER_POWER_UP_SEEDS)) seeds in $$seconds s"
	@touch $@

# The pin shapes of the release 1.4 DEF, committed, so that the level needs no earlier layout.
# Only this target rebuilds them from that DEF, which it holds by its hash.
.PHONY: order-pins

order-pins:
	@test -s $(RECOVERY_LAYOUT)/6_final.def || $(MAKE) --no-print-directory recovery-final
	@grep -F ' $(RECOVERY_LAYOUT)/6_final.def' runs/release_defs.sha256 | sha256sum -c -
	python3 scripts/write_pin_def.py $(RECOVERY_LAYOUT)/6_final.def $(ORDER_PINS_DEF)

$(eval $(call level_rules,order,ORDER))

# the placed units with the spare clusters, and the routed layout, for the documents
.PHONY: order-pictures

order-pictures:
	@$(ORDER_SUB) picture-units picture-final PICTURE_DIR=$(ORDER_DIR)/pictures
	@mkdir -p doc
	@cp $(ORDER_DIR)/pictures/units.png doc/units_order.png
	@cp $(ORDER_DIR)/pictures/final.png doc/layout_order.png
	@echo "wrote doc/units_order.png doc/layout_order.png"
