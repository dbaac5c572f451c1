# RC FORECAST
# Estimates that the router foretells from the kit's extraction rules
# (flow/lp/rc.tcl), measured against OpenRCX on a routed layout as rc-check
# measures the per-layer values, and with clock and signal nets apart. Give
# OUT, CHECK_DB, FORECAST_DEF and FORECAST_SPEF to judge a layout built
# elsewhere, and GRADE_DIR and FLOW_SDC for a grade or the derivative.

FORECAST_RC ?= flow/lp/rc.tcl
FORECAST_DIR = $(CHECKS)/rc_forecast
CHECK_DB ?= $(OUT)/$(RC_STAGE).odb
FORECAST_DEF ?= $(basename $(CHECK_DB)).def
FORECAST_SPEF ?= $(CHECKS)/rc/openrcx.spef
FORECAST_STAGE_DB ?= $(dir $(CHECK_DB))groute.odb

.PHONY: forecast-check forecast-proof forecast-cases

# The path probes of scripts/rc_probe.tcl set per-layer values, which switch
# the rules off, so they say nothing of the forecast and are not run here.
forecast-check: $(FORECAST_SPEF)
	mkdir -p $(FORECAST_DIR) $(LOGS)
	cp $(FORECAST_SPEF) $(FORECAST_DIR)/openrcx.spef
	CHECK_DB=$(CHECK_DB) RC_SCRIPT=$(FORECAST_RC) RC_DIR=$(FORECAST_DIR) RC_SPEF=$(FORECAST_SPEF) \
	  $(PNR_CMD) scripts/rc_compare.tcl 2>&1 | tee $(LOGS)/rc_forecast_compare.log
	failed=0; \
	python3 scripts/rc_check.py --dir $(FORECAST_DIR) 2>&1 | tee $(LOGS)/rc_forecast_check.log || failed=1; \
	python3 scripts/rc_kinds.py --dir $(FORECAST_DIR) --def $(FORECAST_DEF) --nets $(FORECAST_DIR)/kinds.tsv \
	  2>&1 | tee $(LOGS)/rc_forecast_kinds.log || failed=1; \
	exit $$failed

# The forecast against the estimate without rules and at the slow factor on
# the routed database, and again on the global-route stage's own database,
# which holds no detailed routes.
forecast-proof: $(FORECAST_SPEF)
	mkdir -p $(FORECAST_DIR)/proof $(LOGS)
	CHECK_DB=$(CHECK_DB) RC_SCRIPT=$(FORECAST_RC) RC_SPEF=$(FORECAST_SPEF) PROOF_DIR=$(FORECAST_DIR)/proof/final \
	  $(PNR_CMD) scripts/rc_forecast_proof.tcl 2>&1 | tee $(LOGS)/rc_forecast_proof_final.log
	CHECK_DB=$(FORECAST_STAGE_DB) RC_SCRIPT=$(FORECAST_RC) PROOF_DIR=$(FORECAST_DIR)/proof/groute \
	  $(PNR_CMD) scripts/rc_forecast_proof.tcl 2>&1 | tee $(LOGS)/rc_forecast_proof_groute.log
	python3 scripts/rc_forecast_proof.py --final $(FORECAST_DIR)/proof/final --stage $(FORECAST_DIR)/proof/groute \
	  2>&1 | tee $(LOGS)/rc_forecast_proof.log

# BAD INPUTS
forecast-cases:
	wrong=0; \
	for case in tests/cases/rc_kinds_*; do \
	  scripts/expect_case.sh $$case python3 scripts/rc_kinds.py --dir $$case --def $$case/layout.def || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/rc_forecast_proof_*; do \
	  scripts/expect_case.sh $$case python3 scripts/rc_forecast_proof.py --final $$case/final --stage $$case/groute \
	    || wrong=$$((wrong + 1)); \
	done; \
	echo "$$wrong cases not as expected"; \
	[ $$wrong -eq 0 ]
