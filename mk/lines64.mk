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
LINES64_PATCHES := $(LP_BASE_PATCHES) eco/lines64/rtl.patch eco/lines64/bench.patch $(ERRATA_LINES64_PATCHES)
LINES64_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LINES64_SRC)/design.json"))["files"]))')
LINES64_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LINES64_SRC)/design.json"))["bench"]["files"]))')
LINES64_SRAM_MODELS = $(SRAM_MODELS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

.PHONY: lines64-sources lines64-sim lines64 lines64-stage lines64-equiv lines64-floorplan-check lines64-checks \
  lines64-check lines64-picture lines64-power-sources lines64-views lines64-views-check lines64-drc-extra-rules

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

# LAYOUT, SYNTHESIS TO GDS
# Its kit folder holds the 1024x64 banks' views in place of the 512x64 ones.
LINES64_KIT := $(BUILD)/kit_lines64
LINES64_VARS = OUT=$(LINES64_OUT) GRADE_DIR=$(LINES64_SETTINGS) \
  GRADE_STAMP="$(LINES64_SETTINGS) flow/slot/dpc_slot.txt" RTL_FILES="$(LINES64_RTL_FILES)" \
  MARGINS=$(LINES64_SETTINGS)/margins.tcl KIT_DIR=$(LINES64_KIT) MACRO_LIST=$(LINES64_SETTINGS)/macros.txt

lines64: $(LINES64_SRC)/design.json
	$(MAKE) final $(LINES64_VARS)

# Any stage alone, e.g. make lines64-stage STAGE=gplace.
lines64-stage: $(LINES64_SRC)/design.json
	$(MAKE) $(STAGE) $(LINES64_VARS)

# EQUIVALENCE
# The derivative's placed netlist (STAGE, gplace by default) against its
# patched RTL.
lines64-equiv: $(LINES64_SRC)/design.json
	$(MAKE) equiv $(LINES64_VARS)

# Floorplan check with the derivative's settings: outline, utilization band,
# pin sides and pass-through pins.
lines64-floorplan-check: $(LINES64_SRC)/design.json
	$(MAKE) checks $(LINES64_VARS) CHECK_SETTINGS=flow/settings.tcl

# PROJECT CHECKS OF THE DERIVATIVE
lines64-checks: $(LINES64_SRC)/design.json
	status=0; \
	$(MAKE) -k project-checks $(LINES64_VARS) IR_DIR=$(BUILD)/signoff/$(LINES64_NAME)/ir || status=1; \
	$(MAKE) -k scan-shift reset-check $(LINES64_VARS) SHIFT_STAGE=final RESET_STAGES=final || status=1; \
	exit $$status

# Any project check alone, e.g. make lines64-check CHECK=guard-bands.
lines64-check: $(LINES64_SRC)/design.json
	$(MAKE) $(CHECK) $(LINES64_VARS)

lines64-picture: $(LINES64_OUT)/final.odb
	KIT_DIR=$(LINES64_KIT) GRADE_DIR=$(LINES64_SETTINGS) PICTURE_DEF=$(LINES64_OUT)/final.def \
	  PICTURE_PNG=doc/images/layout_lines64.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl

# FEED POINTS
# Written by hand from the derivative's layout into a file of its own, and
# committed; the released feed points are not touched.
LINES64_POWER := signoff/$(LINES64_NAME)_power.toml
lines64-power-sources: $(LINES64_SRC)/design.json
	$(MAKE) power-sources $(LINES64_VARS) POWER_SOURCES=$(LINES64_POWER)

# VIEWS OF THE DERIVATIVE
# From its own database into a folder of their own, with the 115 MHz
# constraints and its own feed points.
LINES64_VIEWS := $(BUILD)/views_lines64
LINES64_VIEW_VARS = VIEW_FROM=$(LINES64_OUT) VIEWS=$(LINES64_VIEWS) POWER_SOURCES=$(LINES64_POWER)

lines64-views: $(LINES64_SRC)/design.json
	$(MAKE) views $(LINES64_VARS) $(LINES64_VIEW_VARS)

lines64-views-check: $(LINES64_SRC)/design.json
	$(MAKE) views-check $(LINES64_VARS) $(LINES64_VIEW_VARS)

# The kit's DRC with its extra rules, once, in a folder of its own.
lines64-drc-extra-rules:
	$(MAKE) drc-extra-rules DRC_EXTRA_NAME=$(LINES64_NAME) DRC_EXTRA_LAYOUT=lines64

# BENCH ON THE 32-LINE RTL
# The derivative's bench and model on the revision's RTL, without the
# derivative's RTL patch: its records arrive 36 lines late and must go late
# there, so the bench must fail. Every run of the bench is made, and the
# target fails unless some run fails. LINES64_TRIAL_PATCHES=$(LINES64_PATCHES)
# gives the bad input, on which every run passes.
LINES64_TRIAL_PATCHES ?= $(LP_BASE_PATCHES) eco/lines64/bench.patch eco/errata/rtl.patch eco/errata/tried_rtl.patch eco/errata/lines64_bench.patch
LINES64_TRIAL := $(BUILD)/lines64_32
.PHONY: lines64-bench-32
lines64-bench-32: | $(BUILD)
	$(MAKE) lines64-sources LINES64_PATCHES="$(LINES64_TRIAL_PATCHES)" LINES64_SRC=$(LINES64_TRIAL)/src \
	  LINES64_SRC_STAMP=$(LINES64_TRIAL)/sources.sha
	mkdir -p $(LINES64_TRIAL)/sim
	failed=0; runs=0; \
	while read -r index plusargs; do \
	  runs=$$((runs + 1)); \
	  log=$(LINES64_TRIAL)/sim/run_$$index.log; \
	  $(SIM_CMD) $(SIM_RTL_FLAGS) $(LINES64_SRAM_MODELS) tb/models/sg13g2_slgcp_1.v \
	    $$(python3 -c 'import json; d = json.load(open("$(LINES64_TRIAL)/src/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	    --top dpc_tb $$plusargs +period_ns=$(SIM_PERIOD) >$$log 2>&1; \
	  if tail -n 1 $$log | grep -q '^BENCH PASS'; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$plusargs: $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done < <(python3 -c 'import json; [print(i, p) for i, p in enumerate(json.load(open("$(LINES64_TRIAL)/src/design.json"))["bench"]["plusargs"])]'); \
	echo "derivative's bench on $(words $(LINES64_TRIAL_PATCHES)) patches: $$failed of $$runs runs fail"; \
	test $$runs -gt 0 && test $$failed -gt 0
