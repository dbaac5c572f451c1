# 64-LINE DERIVATIVE
# Release 1.1's function with 64 lines per plane in 1024x64 banks, for
# records up to 36 lines late. Its sources are the low-power revision's (the
# frozen RTL and bench with the high-water mark's and the clock-gate patches)
# with the patches of eco/lines64 applied last to a copy. Its layout runs the
# same stages into a folder of its own, with the 115 MHz constraints and the
# settings folder flow/lines64 read last, its own macro list and its own kit
# folder; its files enter only its own stamps.

LINES64_NAME := $(DESIGN)_lines64
LINES64_OUT := $(BUILD)/$(LINES64_NAME)
LINES64_SRC := $(BUILD)/lines64/src
LINES64_SRC_STAMP := $(BUILD)/lines64/sources.sha
LINES64_SETTINGS := flow/lines64
LINES64_PATCHES := $(LP_PATCHES) eco/lines64/rtl.patch eco/lines64/bench.patch
LINES64_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LINES64_SRC)/design.json"))["files"]))')
LINES64_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LINES64_SRC)/design.json"))["bench"]["files"]))')
LINES64_SRAM_MODELS := $(SRAM_MODELS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

.PHONY: lines64-sources lines64-sim

# SOURCES
# LINES64_PATCHES can be narrowed for a trial, for example the derivative's
# bench on the revision's 32-line RTL.
$(LINES64_SRC_STAMP): FORCE | $(BUILD)
	@scripts/stamp.sh $@ design.json rtl tb model $(LINES64_PATCHES) scripts/eco_sources.py

$(LINES64_SRC)/design.json: $(LINES64_SRC_STAMP)
	rm -rf $(LINES64_SRC)
	mkdir -p $(LINES64_SRC)
	cp -r design.json rtl tb model $(LINES64_SRC)/
	for patch in $(LINES64_PATCHES); do \
	  patch -d $(LINES64_SRC) -p1 --no-backup-if-mismatch --forward --quiet <$$patch || exit 1; \
	done
	python3 scripts/eco_sources.py --prefix $(LINES64_SRC) $@

lines64-sources: $(LINES64_SRC)/design.json

# BENCH
# One test of the derivative's bench on its RTL (TEST, SEED).
lines64-sim: $(LINES64_SRC)/design.json
	$(MAKE) sim OUT=$(LINES64_OUT) RTL_FILES="$(LINES64_RTL_FILES)" DESIGN_JSON=$(LINES64_SRC)/design.json \
	  BENCH_FILES="$(LINES64_BENCH_FILES)" SRAM_MODELS="$(LINES64_SRAM_MODELS)"
