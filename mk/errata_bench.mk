# ERRATA BENCH ON THE UNMENDED RTL
# The errata's tests run on a copy with the errata's bench patch but without
# its RTL patch, where each of them must fail. Every test is run, with one
# verdict line each, and the target fails unless all of them end in BENCH
# FAIL. A run that ends in neither verdict (a build error or a crash) counts
# as not failing, so that a broken bench never passes the target.
ERRATA_TESTS := line_recovery framing_once lost_after_core_reset

ERRATA_BEFORE := $(BUILD)/errata_before
ERRATA_BEFORE_PATCHES := eco/high_water/rtl.patch eco/high_water/bench.patch eco/errata/bench.patch
ERRATA_BEFORE_LINES64 := $(BUILD)/errata_before_lines64
ERRATA_BEFORE_LINES64_PATCHES := $(LP_BASE_PATCHES) eco/lines64/rtl.patch eco/lines64/bench.patch \
  eco/errata/lines64_bench.patch

# Runs each test of $(3) on the sources in folder $(1) with the SRAM models
# $(2), logs in $(1)/sim.
define errata_runs
mkdir -p $(1)/sim
failed=0; runs=0; \
for test in $(3); do \
  runs=$$((runs + 1)); \
  log=$(1)/sim/$$test.log; \
  $(SIM_CMD) $(SIM_RTL_FLAGS) $(2) tb/models/sg13g2_slgcp_1.v \
    $$(python3 -c 'import json; d = json.load(open("$(1)/src/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
    --top dpc_tb +test=$$test +period_ns=$(SIM_PERIOD) >$$log 2>&1 || true; \
  last=$$(tail -n 1 $$log); \
  case $$last in \
    "BENCH FAIL"*) verdict=FAIL; failed=$$((failed + 1)) ;; \
    "BENCH PASS"*) verdict=pass ;; \
    *) verdict=error ;; \
  esac; \
  echo "$$verdict +test=$$test: $$last"; \
done; \
echo "tests on the unmended RTL in $(1): $$failed of $$runs runs fail"; \
test $$failed -eq $$runs
endef

.PHONY: errata-bench-before errata-bench-before-lines64
errata-bench-before: | $(BUILD)
	$(MAKE) eco-sources ECO_PATCHES="$(ERRATA_BEFORE_PATCHES)" ECO_SRC=$(ERRATA_BEFORE)/src \
	  ECO_STAMPS=$(ERRATA_BEFORE)/stamps
	$(call errata_runs,$(ERRATA_BEFORE),$(SRAM_MODELS),$(ERRATA_TESTS))

errata-bench-before-lines64: | $(BUILD)
	$(MAKE) lines64-sources LINES64_PATCHES="$(ERRATA_BEFORE_LINES64_PATCHES)" \
	  LINES64_SRC=$(ERRATA_BEFORE_LINES64)/src LINES64_SRC_STAMP=$(ERRATA_BEFORE_LINES64)/sources.sha
	$(call errata_runs,$(ERRATA_BEFORE_LINES64),$(LINES64_SRAM_MODELS),$(ERRATA_TESTS))

# LINE NUMBERING BEFORE THE FAILED-ATTEMPT MEND
# The line-number test on a copy with every errata patch but tried_rtl.patch,
# where dpc_line_numbers reads tried before the block writes it, on both
# chains. Cases 11 to 13 of its framing faults fail there, so the target
# fails unless the test ends in BENCH FAIL.
TRIED_TESTS := line_recovery
TRIED_BEFORE := $(BUILD)/tried_before
TRIED_BEFORE_PATCHES := eco/high_water/rtl.patch eco/high_water/bench.patch \
  $(filter-out eco/errata/tried_rtl.patch,$(ERRATA_PATCHES))
TRIED_BEFORE_LINES64 := $(BUILD)/tried_before_lines64
TRIED_BEFORE_LINES64_PATCHES := $(LP_BASE_PATCHES) eco/lines64/rtl.patch eco/lines64/bench.patch \
  $(filter-out eco/errata/tried_rtl.patch,$(ERRATA_LINES64_PATCHES))

.PHONY: errata-tried-before errata-tried-before-lines64
errata-tried-before: | $(BUILD)
	$(MAKE) eco-sources ECO_PATCHES="$(TRIED_BEFORE_PATCHES)" ECO_SRC=$(TRIED_BEFORE)/src \
	  ECO_STAMPS=$(TRIED_BEFORE)/stamps
	$(call errata_runs,$(TRIED_BEFORE),$(SRAM_MODELS),$(TRIED_TESTS))

errata-tried-before-lines64: | $(BUILD)
	$(MAKE) lines64-sources LINES64_PATCHES="$(TRIED_BEFORE_LINES64_PATCHES)" \
	  LINES64_SRC=$(TRIED_BEFORE_LINES64)/src LINES64_SRC_STAMP=$(TRIED_BEFORE_LINES64)/sources.sha
	$(call errata_runs,$(TRIED_BEFORE_LINES64),$(LINES64_SRAM_MODELS),$(TRIED_TESTS))
