# hold-repair census of one layout stage
CENSUS_STAGE ?= 6_final
CENSUS_LIMIT ?=
CENSUS_POWER ?=
CENSUS_DIR ?= $(LAYOUT_DIR)/reports
CENSUS_THREADS ?= 4
CENSUS_TIME_LIMIT ?= 1200
CENSUS_DB = $(LAYOUT_DIR)/$(CENSUS_STAGE).odb
CENSUS_NAME = $(CENSUS_DIR)/census_$(CENSUS_STAGE)

.PHONY: census

# The stage is read as it stands: the census has no prerequisite, so that it never rebuilds a
# layout, and fails where the database is missing.
census: THREADS = $(CENSUS_THREADS)
census:
	@$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(CENSUS_DIR)
	@rm -f $(addprefix $(CENSUS_NAME).,txt tsv records log)
	@test -f $(CENSUS_DB) || { echo "FAIL  census: no database $(CENSUS_DB)"; exit 1; }
	@$(if $(CENSUS_POWER),test -f $(CENSUS_POWER) || { echo "FAIL  census: no power table $(CENSUS_POWER)"; exit 1; })
	@echo "census: $(CENSUS_DB) with $(CENSUS_THREADS) threads, log in $(CENSUS_NAME).log"
	@start=$$(date +%s); \
	$(FINISH_ENV) CHECK_DB=$(abspath $(CENSUS_DB)) CENSUS_RECORDS=$(abspath $(CENSUS_NAME)).records \
	  CENSUS_THREADS=$(CENSUS_THREADS) timeout $(CENSUS_TIME_LIMIT) $(PNR) scripts/hold_census.tcl \
	  > $(CENSUS_NAME).log 2>&1 || { status=$$?; tail -5 $(CENSUS_NAME).log; \
	  echo "FAIL  census: the timing run stopped with exit $$status"; exit 1; }; \
	echo "census: timing run took $$(( $$(date +%s) - start )) s"
	@python3 scripts/hold_census.py $(CENSUS_NAME).records --report $(CENSUS_NAME).txt --cells $(CENSUS_NAME).tsv \
	  $(if $(CENSUS_POWER),--power $(CENSUS_POWER)) $(if $(CENSUS_LIMIT),--limit $(CENSUS_LIMIT))
