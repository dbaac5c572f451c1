# LOW-POWER REVISION
# Release 1.1's function at 115 MHz in release 1.1's slot, drawing less. Its
# sources are the frozen RTL and bench with the high-water mark's patches and
# the clock-gate patches of eco/low_power applied to a copy. Its layout runs
# the same stages into a folder of its own, with the 115 MHz constraints and
# the settings folder flow/lp read last; its files enter only its own stamps.

LP_NAME := $(DESIGN)_lp
LP_OUT := $(BUILD)/$(LP_NAME)
LP_SRC := $(BUILD)/lp/src
LP_SRC_STAMP := $(BUILD)/lp/sources.sha
LP_SETTINGS := flow/lp
LP_BASE_PATCHES := eco/high_water/rtl.patch eco/high_water/bench.patch eco/low_power/rtl.patch
LP_PATCHES := $(LP_BASE_PATCHES) $(ERRATA_PATCHES)
LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))')
LP_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["bench"]["files"]))')

LP_VARS = OUT=$(LP_OUT) GRADE_DIR=$(LP_SETTINGS) GRADE_STAMP="$(LP_SETTINGS) flow/slot" \
  RTL_FILES="$(LP_RTL_FILES)" MARGINS=$(LP_SETTINGS)/margins.tcl

.PHONY: lp-sources lp lp-stage lp-sim lp-equiv lp-checks lp-check lp-floorplan-check lp-picture

# SOURCES
$(LP_SRC_STAMP): FORCE | $(BUILD)
	@scripts/stamp.sh $@ design.json rtl tb model $(LP_PATCHES) scripts/eco_sources.py

$(LP_SRC)/design.json: $(LP_SRC_STAMP)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r design.json rtl tb model $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward --quiet <$$patch || exit 1; \
	done
	python3 scripts/eco_sources.py --prefix $(LP_SRC) $@

lp-sources: $(LP_SRC)/design.json

# LAYOUT, SYNTHESIS TO GDS
lp: $(LP_SRC)/design.json
	$(MAKE) final $(LP_VARS)

# Any stage alone, e.g. make lp-stage STAGE=gplace.
lp-stage: $(LP_SRC)/design.json
	$(MAKE) $(STAGE) $(LP_VARS)

# BENCH
# One test of the locked bench on the patched RTL (TEST, SEED); sign-off's
# bench group runs them all.
lp-sim: $(LP_SRC)/design.json
	$(MAKE) sim $(LP_VARS) DESIGN_JSON=$(LP_SRC)/design.json BENCH_FILES="$(LP_BENCH_FILES)"

# EQUIVALENCE
# The revision's placed netlist (STAGE, gplace by default) against its
# patched RTL.
lp-equiv: $(LP_SRC)/design.json
	$(MAKE) equiv $(LP_VARS)

# Floorplan check with the revision's settings: outline, utilization band,
# pin sides and pass-through pins.
lp-floorplan-check: $(LP_SRC)/design.json
	$(MAKE) checks $(LP_VARS) CHECK_SETTINGS=flow/settings.tcl

# PROJECT CHECKS OF THE REVISION
lp-checks: $(LP_SRC)/design.json
	status=0; \
	$(MAKE) -k project-checks $(LP_VARS) IR_DIR=$(BUILD)/signoff/$(LP_NAME)/ir || status=1; \
	$(MAKE) -k scan-shift reset-check $(LP_VARS) SHIFT_STAGE=final RESET_STAGES=final || status=1; \
	exit $$status

# Any project check alone, e.g. make lp-check CHECK=guard-bands.
lp-check: $(LP_SRC)/design.json
	$(MAKE) $(CHECK) $(LP_VARS)

lp-picture: $(LP_OUT)/final.odb
	PICTURE_DEF=$(LP_OUT)/final.def PICTURE_PNG=doc/images/layout_lp.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl

# VIEWS OF THE REVISION
# From its own database into a folder of their own, with the 115 MHz
# constraints and release 1.1's feed points.
LP_VIEWS := $(BUILD)/views_lp
LP_VIEW_VARS = VIEW_FROM=$(LP_OUT) VIEWS=$(LP_VIEWS)

.PHONY: lp-views lp-views-check lp-drc-extra-rules
lp-views: $(LP_SRC)/design.json
	$(MAKE) views $(LP_VARS) $(LP_VIEW_VARS)

lp-views-check: $(LP_SRC)/design.json
	$(MAKE) views-check $(LP_VARS) $(LP_VIEW_VARS)

# The kit's DRC with its extra rules, once, in a folder of its own.
lp-drc-extra-rules:
	$(MAKE) drc-extra-rules DRC_EXTRA_NAME=$(LP_NAME) DRC_EXTRA_LAYOUT=lp
