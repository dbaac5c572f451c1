# RELEASE 1.1 SOURCES
# The frozen RTL and bench are copied and the high-water mark's patches and
# the errata applied to the copy. The 130 MHz grade and the compact
# derivative are built from the same sources.

# ERRATA
# The mends of the line numbering, the framing count and the lost count go
# last onto every configuration's copy, the derivative's in its own widths.
ERRATA_PATCHES := eco/errata/rtl.patch eco/errata/tried_rtl.patch eco/errata/bench.patch
ERRATA_LINES64_PATCHES := eco/errata/lines64_rtl.patch eco/errata/tried_rtl.patch eco/errata/lines64_bench.patch

ECO ?= high_water
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/$(ECO)/rtl.patch eco/$(ECO)/bench.patch $(ERRATA_PATCHES)
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-sources eco eco-stage eco-equiv eco-sim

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

# LAYOUT OF THE RELEASED 1.1
# Release 1.1's function is laid out anew from these sources in release
# 1.1's slot, with 1.1-base's settings and the folder flow/release_1_1 read
# last. The metal-only ECO that made it from 1.1-base (flow/eco.tcl,
# eco/high_water/change.txt) no longer maps the errata, and make does not
# run it.
ECO_SETTINGS := flow/release_1_1
ECO_VARS = OUT=$(ECO_OUT) GRADE_DIR=$(ECO_SETTINGS) GRADE_STAMP="$(ECO_SETTINGS) flow/slot" \
  RTL_FILES="$(ECO_RTL_FILES)"

eco: $(ECO_SRC)/design.json
	$(MAKE) final $(ECO_VARS)

# Any stage alone, e.g. make eco-stage STAGE=gplace.
eco-stage: $(ECO_SRC)/design.json
	$(MAKE) $(STAGE) $(ECO_VARS)

eco-equiv: $(ECO_SRC)/design.json
	$(MAKE) equiv $(ECO_VARS)

# Bench runs of the changed RTL, as make sim runs the frozen one.
eco-sim: $(ECO_SRC)/design.json
	$(MAKE) sim RTL_FILES="$(ECO_RTL_FILES)" \
	  BENCH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["files"]))')"

# PROJECT CHECKS OF THE RELEASED 1.1
.PHONY: eco-checks eco-check
eco-checks: $(ECO_SRC)/design.json
	status=0; \
	$(MAKE) -k project-checks $(ECO_VARS) IR_DIR=$(BUILD)/signoff/$(DESIGN)_eco/ir || status=1; \
	$(MAKE) -k scan-shift reset-check $(ECO_VARS) SHIFT_STAGE=final RESET_STAGES=final || status=1; \
	exit $$status

# Any project check alone, e.g. make eco-check CHECK=guard-bands.
eco-check: $(ECO_SRC)/design.json
	$(MAKE) $(CHECK) $(ECO_VARS)
