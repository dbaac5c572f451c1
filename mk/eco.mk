# ECO
# The frozen RTL and bench are copied and the change's patches applied to the
# copy. Its synthesis is the reference for equivalence, and the ECO stage
# maps the change list onto the spare cells of the routed base layout.

# ERRATA
# The mends of the line numbering, the framing count and the lost count go
# last onto every configuration's copy, the derivative's in its own widths.
ERRATA_PATCHES := eco/errata/rtl.patch $(wildcard eco/errata/bench.patch)
ERRATA_LINES64_PATCHES := eco/errata/lines64_rtl.patch $(wildcard eco/errata/lines64_bench.patch)

ECO ?= high_water
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/$(ECO)/rtl.patch eco/$(ECO)/bench.patch $(ERRATA_PATCHES)
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-sources eco-synth eco eco-sim

# SOURCES
$(ECO_STAMPS)/sources.sha: FORCE | $(BUILD)
	@scripts/stamp.sh $@ design.json rtl tb model $(ECO_PATCHES) scripts/eco_sources.py

$(ECO_SRC)/design.json: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet <$$patch || exit 1; \
	done
	python3 scripts/eco_sources.py --prefix $(ECO_SRC) $@

eco-sources: $(ECO_SRC)/design.json

# SYNTHESIS OF THE CHANGED RTL
$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/design.json $(KIT_DIR)/kit.tcl FORCE
	@scripts/stamp.sh $@ NUM_ENGINES=$(NUM_ENGINES) $(ECO_SRC)/rtl $(SYNTH_SCRIPT) tools/tools.mk $(FLOW_SDC_FILES) \
	  flow/rc.tcl $(KIT_OUTPUTS)

$(ECO_DIR)/synth.v: $(ECO_STAMPS)/synth.sha
	mkdir -p $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) $(SYNTH_CMD) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_DIR)/logs/synth.log

eco-synth: $(ECO_DIR)/synth.v

# ECO STAGE ON THE ROUTED BASE
$(ECO_OUT)/stamps/eco.sha: $(OUT)/route.odb $(KIT_DIR)/kit.tcl FORCE
	@scripts/stamp.sh $@ $(OUT)/route.odb flow/eco.tcl eco/$(ECO)/change.txt $(FLOW_COMMON) $(FLOW_SDC_FILES) \
	  tools/tools.mk $(KIT_OUTPUTS)

$(ECO_OUT)/eco.odb: $(ECO_OUT)/stamps/eco.sha
	mkdir -p $(ECO_OUT)/logs
	BUILD_DIR=$(ECO_OUT) ECO_BASE_DIR=$(OUT) ECO_CHANGE=eco/$(ECO)/change.txt \
	  $(PNR_CMD) flow/eco.tcl 2>&1 | tee $(ECO_OUT)/logs/eco.log
	test -s $@

$(ECO_OUT)/final.odb: $(ECO_OUT)/eco.odb flow/final.tcl
	BUILD_DIR=$(ECO_OUT) FINAL_FROM=eco $(PNR_CMD) flow/final.tcl 2>&1 | tee $(ECO_OUT)/logs/final.log
	test -s $@

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$(ECO_OUT)/final.def -rd out=$@ -rd kit=$(KIT_DIR)/kit.tcl \
	  2>&1 | tee $(ECO_OUT)/logs/gds.log
	test -s $@

eco: $(ECO_OUT)/final.gds $(ECO_DIR)/synth.v

# Bench runs of the changed RTL, as make sim runs the frozen one.
eco-sim: $(ECO_SRC)/design.json
	$(MAKE) sim RTL_FILES="$(ECO_RTL_FILES)" \
	  BENCH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["files"]))')"

# PROJECT CHECKS OF THE ECO'D LAYOUT
# The checks that read a final layout run again on the released one: scan
# shift and the four-state reset on its netlist, the SRAM clock offsets, the
# grid's current density from its own sign-off IR run, and the RC fit. The
# guard bands judge the flow's stages, which the ECO does not run, so they
# stay with 1.1-base. The ECO'd database is taken as built (-o).
.PHONY: eco-checks
eco-checks: eco
	$(MAKE) -k -o $(ECO_OUT)/final.odb scan-shift reset-check clock-offsets current-density rc-check \
	  OUT=$(ECO_OUT) SHIFT_STAGE=final RESET_STAGES=final \
	  IR_DIR=$(BUILD)/signoff/$(DESIGN)_eco/ir SPEF_DIR=$(BUILD)/signoff/$(DESIGN)_eco/parasitics
