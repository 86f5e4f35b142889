DRIFT_STAGE_DB ?= $(LAYOUT_DIR)/6_final.odb
DRIFT_SIGNOFF_SPEF_DIR ?= $(SIGNOFF_SPEF_DIR)
DRIFT_DIR ?= $(LAYOUT_DIR)/drift
DRIFT_THREADS ?= 4
# layer adjustments that the routing stage of release 1.3 settled on
DRIFT_ROUTE_ADJUSTMENT ?= M2 0.10 M3 0.15 M4 0 M5 0.1 M6 0 M7 0.05
DRIFT_DEF = $(basename $(DRIFT_STAGE_DB)).def
# each view is timed in a session of its own, so that no view keeps parasitics of another
DRIFT_VIEWS = placement groute own signoff

.PHONY: hold-drift

# Slack per endpoint of one routed database under the parasitics of each stage and of sign-off.
# The database is no prerequisite, so that this never rebuilds a layout. Sign-off's report must
# list the database's DEF among its inputs, and the script checks that its parasitics cover
# every loaded net of the database.
hold-drift: THREADS = $(DRIFT_THREADS)
hold-drift:
	@$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@for file in $(DRIFT_STAGE_DB) $(basename $(DRIFT_STAGE_DB)).spef $(DRIFT_DEF) $(DRIFT_SIGNOFF_SPEF_DIR)/../report.json; do \
	  test -f $$file || { echo "drift: no $$file"; exit 1; }; \
	done
	@grep -q "$$(sha256sum < $(DRIFT_DEF) | cut -d' ' -f1)" $(DRIFT_SIGNOFF_SPEF_DIR)/../report.json || \
	  { echo "drift: the sign-off report beside $(DRIFT_SIGNOFF_SPEF_DIR) was not made on $(DRIFT_DEF)"; exit 1; }
	@mkdir -p $(DRIFT_DIR)
	@rm -f $(foreach view,$(DRIFT_VIEWS),$(DRIFT_DIR)/$(view).view $(DRIFT_DIR)/$(view).tsv) $(DRIFT_DIR)/drift.tsv $(DRIFT_DIR)/drift.txt
	@for view in $(DRIFT_VIEWS); do \
	  echo "drift: $$view view of $(DRIFT_STAGE_DB), log in $(DRIFT_DIR)/$$view.log"; \
	  start=$$(date +%s); \
	  $(FINISH_ENV) DRIFT_STAGE_DB=$(abspath $(DRIFT_STAGE_DB)) DRIFT_SIGNOFF_SPEF_DIR=$(abspath $(DRIFT_SIGNOFF_SPEF_DIR)) \
	    DRIFT_DIR=$(abspath $(DRIFT_DIR)) DRIFT_VIEW=$$view DRIFT_THREADS=$(DRIFT_THREADS) \
	    DRIFT_ROUTE_ADJUSTMENT="$(DRIFT_ROUTE_ADJUSTMENT)" \
	    $(PNR) scripts/hold_drift.tcl > $(DRIFT_DIR)/$$view.log 2>&1 || { tail -20 $(DRIFT_DIR)/$$view.log; exit 1; }; \
	  grep '^figure drift_' $(DRIFT_DIR)/$$view.log; \
	  echo "drift: $$view view took $$(( $$(date +%s) - start )) s"; \
	done
	@python3 scripts/hold_drift.py $(DRIFT_DIR)
