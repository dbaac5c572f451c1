# 130 MHZ GRADE
# Release 1.1's function laid out anew at a 7.692 ns core clock in the slot
# of release 1.1. Its sources are the frozen RTL and bench with the patches of
# the high-water mark applied, as for the ECO, and the core clock of the
# copy's design file set to the grade's period. Its layout runs the same
# stages into a folder of its own, with the grade's constraints and settings.

GRADE := 130
GRADE_NAME := $(DESIGN)_$(GRADE)
GRADE_OUT := $(BUILD)/$(GRADE_NAME)
GRADE_SRC := $(BUILD)/grade_$(GRADE)/src
GRADE_SRC_STAMP := $(BUILD)/grade_$(GRADE)/sources.sha
GRADE_LIMITS := signoff/$(GRADE_NAME).limits.toml
GRADE_SETTINGS := flow/grade_$(GRADE)
GRADE_SDC := $(wildcard constraints/$(GRADE_NAME)_*.sdc)
GRADE_PATCHES := eco/high_water/rtl.patch eco/high_water/bench.patch $(ERRATA_PATCHES)
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))')
GRADE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["bench"]["files"]))')

# The grade's own variables for every make call that builds or checks it.
GRADE_VARS = OUT=$(GRADE_OUT) FLOW_SDC=constraints/$(GRADE_NAME)_flow.sdc GRADE_DIR=$(GRADE_SETTINGS) \
  GRADE_STAMP="$(GRADE_SETTINGS) flow/lp/rc.tcl $(GRADE_SDC) flow/slot" RTL_FILES="$(GRADE_RTL_FILES)" \
  MARGINS=$(GRADE_SETTINGS)/margins.tcl

.PHONY: grade-sources grade grade-sim grade-checks grade-check

# SOURCES
$(GRADE_SRC_STAMP): FORCE | $(BUILD)
	@scripts/stamp.sh $@ design.json rtl tb model $(GRADE_PATCHES) scripts/eco_sources.py scripts/grade_sources.py \
	  $(GRADE_LIMITS)

$(GRADE_SRC)/design.json: $(GRADE_SRC_STAMP)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r design.json rtl tb model $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --forward --quiet <$$patch || exit 1; \
	done
	python3 scripts/eco_sources.py --prefix $(GRADE_SRC) $(GRADE_SRC)/design.json
	python3 scripts/grade_sources.py --prefix $(GRADE_SRC) --limits $(GRADE_LIMITS) \
	  --flow-sdc constraints/$(GRADE_NAME)_flow.sdc $(GRADE_SRC)/design.json

grade-sources: $(GRADE_SRC)/design.json

# LAYOUT, SYNTHESIS TO GDS
grade: $(GRADE_SRC)/design.json
	$(MAKE) final $(GRADE_VARS)

# Bench runs of the grade's sources at the grade's period.
grade-sim: $(GRADE_SRC)/design.json
	$(MAKE) sim $(GRADE_VARS) DESIGN_JSON=$(GRADE_SRC)/design.json BENCH_FILES="$(GRADE_BENCH_FILES)"

# PROJECT CHECKS OF THE GRADE
# The checks of 1.1-base, on the grade's layout, with its windows and bands;
# scan shift runs on the placed and on the final netlist.
grade-checks: $(GRADE_SRC)/design.json
	status=0; \
	$(MAKE) -k project-checks $(GRADE_VARS) IR_DIR=$(BUILD)/signoff/$(GRADE_NAME)/ir || status=1; \
	$(MAKE) -k scan-shift reset-check $(GRADE_VARS) SHIFT_STAGE=final RESET_STAGES=final || status=1; \
	exit $$status

# Any project check alone, e.g. make grade-check CHECK=guard-bands.
grade-check: $(GRADE_SRC)/design.json
	$(MAKE) $(CHECK) $(GRADE_VARS)

# VIEWS OF THE GRADE
# From the grade's own database into a folder of their own, with the grade's
# func constraints; shift is the same file for both grades.
GRADE_VIEWS := $(BUILD)/views_$(GRADE)
GRADE_VIEW_VARS = VIEW_FROM=$(GRADE_OUT) VIEWS=$(GRADE_VIEWS) VIEW_SDC_func=constraints/$(GRADE_NAME)_func.sdc \
  VIEW_SDC_DEPS="$(SIGNOFF_SDC) $(FLOW_SDC_FILES) $(GRADE_SDC)"

.PHONY: grade-views grade-views-check grade-picture
# The committed picture of the grade's routed layout, beside release 1.1's.
grade-picture: $(GRADE_OUT)/final.odb
	PICTURE_DEF=$(GRADE_OUT)/final.def PICTURE_PNG=doc/images/layout_130.png QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl


grade-views: $(GRADE_SRC)/design.json
	$(MAKE) views $(GRADE_VARS) $(GRADE_VIEW_VARS)

grade-views-check: $(GRADE_SRC)/design.json
	$(MAKE) views-check $(GRADE_VARS) $(GRADE_VIEW_VARS)

# RELEASES 1.1 TO 1.5
# The final DEFs and netlists of 1.1-base, the released 1.1, the 130 MHz
# grade, the compact derivative, the low-power revision and the 64-line
# derivative, and sign-off's
# effective constraints of the six configurations, against their releases'
# (runs/release_1_1.sha256 to runs/release_1_5.sha256, each written by the
# same script from a clean build of its release). The errata change every
# layout but 1.1-base's, so on later commits only release-compare-base, its
# eight files against release 1.1, is expected to pass.
RELEASE_MANIFESTS := runs/release_1_1.sha256 runs/release_1_2.sha256 runs/release_1_3.sha256 \
  runs/release_1_4.sha256 runs/release_1_5.sha256
.PHONY: release-compare release-compare-base release-compare-cases
release-compare:
	python3 scripts/release_compare.py --build $(BUILD) $(addprefix --manifest ,$(RELEASE_MANIFESTS)) \
	  2>&1 | tee $(BUILD)/release_compare.log

release-compare-base: | $(BUILD)
	grep -E '^#|  (signoff/)?dpc/' runs/release_1_1.sha256 >$(BUILD)/release_1_1_base.sha256
	python3 scripts/release_compare.py --build $(BUILD) --manifest $(BUILD)/release_1_1_base.sha256 \
	  2>&1 | tee $(BUILD)/release_compare_base.log

# A changed 1.1 constraint file, a changed grade DEF beside an equal 1.1
# netlist, and a changed derivative DEF beside its equal netlist.
release-compare-cases:
	scripts/expect_case.sh tests/cases/release_compare_changed python3 scripts/release_compare.py \
	  --build tests/cases/release_compare_changed/build --manifest tests/cases/release_compare_changed/manifest.sha256
	scripts/expect_case.sh tests/cases/release_compare_grade_changed python3 scripts/release_compare.py \
	  --build tests/cases/release_compare_grade_changed/build \
	  --manifest tests/cases/release_compare_grade_changed/release_1_1.sha256 \
	  --manifest tests/cases/release_compare_grade_changed/release_1_2.sha256
	scripts/expect_case.sh tests/cases/release_compare_compact_changed python3 scripts/release_compare.py \
	  --build tests/cases/release_compare_compact_changed/layouts \
	  --manifest tests/cases/release_compare_compact_changed/release_1_3.sha256

# Worst slack by path class and clock from sign-off's endpoint tables, for
# the run records; its cases are seen to fail on unreadable tables.
.PHONY: timing-summary timing-summary-cases
TIMING_TABLES ?= $(wildcard $(BUILD)/signoff/$(GRADE_NAME)/timing/*/*/sta.tsv)
timing-summary:
	python3 scripts/timing_summary.py $(TIMING_TABLES)

timing-summary-cases:
	for case in tests/cases/timing_summary_*.tsv; do \
	  scripts/expect_case.sh $$case python3 scripts/timing_summary.py $$case || exit 1; \
	done

.PHONY: grade-sources-cases
grade-sources-cases:
	scripts/check_grade_sources_cases.sh
