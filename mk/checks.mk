# PROJECT CHECKS
# What sign-off does not measure: scan shift, the four-state reset, SRAM clock
# offsets, DC current density of the grid, the RC fit and the stage guard
# bands. Each check also runs on its bad inputs in tests/cases.

CHECKS := $(OUT)/checks
MARGINS ?= flow/margins.tcl
SHIFT_STAGE ?= gplace
RESET_STAGES ?= synth gplace
CLOCK_STAGE ?= final
RC_STAGE ?= final
IR_DIR := $(BUILD)/signoff/$(DESIGN)/ir
OPENROAD_CMD = openroad -no_init -no_splash -exit -threads $(THREADS)
KIT_TECH_LEF = $(shell sed -n 's/^set kit_tech_lef //p' $(KIT_DIR)/kit.tcl)
GATE_SIM = $(SIM_CMD) $(SIM_GATE_FLAGS)

.PHONY: project-checks scan-shift reset-check clock-offsets current-density rc-compare rc-fit rc-check rc-classes guard-bands check-bad-inputs

netlist_of = $(if $(filter synth,$(1)),$(OUT)/synth.v,$(OUT)/netlists/$(1).v)

$(OUT)/netlists/%.v: $(OUT)/%.odb flow/netlist.tcl
	mkdir -p $(dir $@) $(LOGS)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_CMD) flow/netlist.tcl 2>&1 | tee $(LOGS)/netlist_$*.log
	test -s $@

# SCAN AND RESET
scan-shift: $(call netlist_of,$(SHIFT_STAGE)) $(KIT_DIR)/kit.tcl
	python3 scripts/scan_shift.py --netlist $< --simulator "$(GATE_SIM)" --kit $(KIT_DIR)/kit.tcl \
	  --out $(CHECKS)/scan_shift_$(SHIFT_STAGE) 2>&1 | tee $(LOGS)/scan_shift_$(SHIFT_STAGE).log

reset-check: $(foreach stage,$(RESET_STAGES),$(call netlist_of,$(stage))) $(KIT_DIR)/kit.tcl
	failed=0; \
	for stage in $(RESET_STAGES); do \
	  netlist=$$(if [ $$stage = synth ]; then echo $(OUT)/synth.v; else echo $(OUT)/netlists/$$stage.v; fi); \
	  python3 scripts/reset_x.py --netlist $$netlist --simulator "$(GATE_SIM)" --kit $(KIT_DIR)/kit.tcl \
	    --out $(CHECKS)/reset_$$stage 2>&1 | tee $(LOGS)/reset_$$stage.log || failed=1; \
	done; \
	exit $$failed

# CLOCK TREE
# The offset window holds at the slow corner, where it lends the read path
# its time. At the fast corner every offset shrinks with the buffer delays.
# The final layout is timed extracted, which is what the window is for; the
# clock tree stage can be judged too (CLOCK_STAGE=cts), on placement estimates.
clock-offsets: $(OUT)/$(CLOCK_STAGE).odb
	CHECK_DB=$< CHECK_CORNER=slow CHECK_PARASITICS=$(if $(filter final route,$(CLOCK_STAGE)),extracted,placement) \
	  $(PNR_CMD) scripts/clock_offsets.tcl 2>&1 | tee $(LOGS)/clock_offsets_$(CLOCK_STAGE).log

# POWER GRID
# The currents come from sign-off's IR analysis of a whole run.
$(CHECKS)/grid_shapes.tsv: $(OUT)/final.odb scripts/grid_shapes.tcl
	CHECK_DB=$< GRID_SHAPES=$@ $(PNR_CMD) scripts/grid_shapes.tcl 2>&1 | tee $(LOGS)/grid_shapes.log

current-density: $(CHECKS)/grid_shapes.tsv
	python3 scripts/current_density.py --lef $(KIT_TECH_LEF) --shapes $< $(wildcard $(IR_DIR)/*.current.csv) \
	  2>&1 | tee $(LOGS)/current_density.log

# RC FIT
# OpenRCX on the routed layout is the reference, read as DEF by OpenROAD.
$(CHECKS)/rc/openrcx.spef: $(OUT)/$(RC_STAGE).odb
	CHECK_DEF=$(OUT)/$(RC_STAGE).def RC_SPEF=$@ $(OPENROAD_CMD) scripts/rc_openrcx.tcl 2>&1 | tee $(LOGS)/rc_openrcx.log
	test -s $@

rc-compare: $(CHECKS)/rc/openrcx.spef
	CHECK_DB=$(OUT)/$(RC_STAGE).odb RC_DIR=$(CHECKS)/rc $(PNR_CMD) scripts/rc_compare.tcl 2>&1 | tee $(LOGS)/rc_compare.log
	CHECK_DB=$(OUT)/$(RC_STAGE).odb RC_DIR=$(CHECKS)/rc $(PNR_CMD) scripts/rc_probe.tcl 2>&1 | tee $(LOGS)/rc_probe.log

# RC_VALUES names the script that the layout was built with.
RC_VALUES ?= flow/rc.tcl
rc-fit: rc-compare
	python3 scripts/rc_fit.py --dir $(CHECKS)/rc --rc $(RC_VALUES) --out $(CHECKS)/rc/rc_fit.tcl \
	  $(if $(RC_FIT_SOURCE),--source "$(RC_FIT_SOURCE)") 2>&1 | tee $(LOGS)/rc_fit.log

rc-check: rc-compare
	python3 scripts/rc_check.py --dir $(CHECKS)/rc 2>&1 | tee $(LOGS)/rc_check.log

# The check's nets split by region, coupling share, pin count and layer mix.
rc-classes: rc-compare
	python3 scripts/rc_classes.py --dir $(CHECKS)/rc --def $(OUT)/$(RC_STAGE).def --kit $(KIT_DIR)/kit.tcl \
	  2>&1 | tee $(LOGS)/rc_classes.log

# GUARD BANDS
# Each stage's band must cover the largest loss of slack, from that stage to
# the extracted final layout, among the 1,000 endpoints worst after
# extraction. No endpoint that meets the global-route band may fail there.
$(CHECKS)/slacks_place.tsv: $(OUT)/place.odb
	CHECK_DB=$< SLACK_CLOCKS=ideal SLACK_PARASITICS=placement SLACK_OUT=$@ $(PNR_CMD) scripts/endpoint_slacks.tcl

$(CHECKS)/slacks_cts.tsv: $(OUT)/cts.odb
	CHECK_DB=$< SLACK_PARASITICS=placement SLACK_OUT=$@ $(PNR_CMD) scripts/endpoint_slacks.tcl

$(CHECKS)/slacks_groute.tsv: $(OUT)/groute.odb
	CHECK_DB=$< SLACK_PARASITICS=global_routing SLACK_OUT=$@ $(PNR_CMD) scripts/endpoint_slacks.tcl

# Sign-off scales the nominal extraction by 1.12 at the slow corner, and so
# does the estimate of every stage; the final slacks take the same factor.
$(CHECKS)/rc/openrcx_slow.spef: $(CHECKS)/rc/openrcx.spef
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $< >$@

$(CHECKS)/slacks_final.tsv: $(OUT)/$(RC_STAGE).odb $(CHECKS)/rc/openrcx_slow.spef
	CHECK_DB=$< SLACK_PARASITICS=$(CHECKS)/rc/openrcx_slow.spef SLACK_OUT=$@ $(PNR_CMD) scripts/endpoint_slacks.tcl

guard-bands: $(foreach stage,place cts groute final,$(CHECKS)/slacks_$(stage).tsv)
	python3 scripts/guard_bands.py --final $(CHECKS)/slacks_final.tsv --margins flow/margins.tcl \
	  $(if $(filter-out flow/margins.tcl,$(MARGINS)),--margins $(MARGINS)) \
	  $(foreach stage,place cts groute,--stage $(stage)=$(CHECKS)/slacks_$(stage).tsv) 2>&1 | tee $(LOGS)/guard_bands.log

project-checks: scan-shift reset-check clock-offsets current-density rc-check guard-bands

# BAD INPUTS
CASES_OUT := $(CHECKS)/cases

check-bad-inputs: $(KIT_DIR)/kit.tcl
	mkdir -p $(CASES_OUT)
	wrong=0; \
	for case in tests/cases/scan_shift_*.v; do \
	  scripts/expect_case.sh $$case python3 scripts/scan_shift.py --netlist $$case --simulator "$(GATE_SIM)" \
	    --kit $(KIT_DIR)/kit.tcl --out $(CASES_OUT)/$$(basename $$case .v) || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/reset_x_*.v; do \
	  scripts/expect_case.sh $$case python3 scripts/reset_x.py --netlist $$case --simulator "$(GATE_SIM)" \
	    --kit $(KIT_DIR)/kit.tcl --out $(CASES_OUT)/$$(basename $$case .v) || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/clock_offsets_*.def; do \
	  CHECK_DEF=$$case CHECK_SDC=tests/cases/clock_offsets.sdc BUILD_DIR=$(CASES_OUT) \
	    scripts/expect_case.sh $$case $(PNR_CMD) scripts/clock_offsets.tcl || wrong=$$((wrong + 1)); \
	done; \
	CHECK_DEF=tests/cases/current_density_grid.def GRID_SHAPES=$(CASES_OUT)/grid_shapes.tsv BUILD_DIR=$(CASES_OUT) \
	  $(PNR_CMD) scripts/grid_shapes.tcl >$(CASES_OUT)/grid_shapes.log 2>&1 || wrong=$$((wrong + 1)); \
	for case in tests/cases/current_density_*.csv; do \
	  scripts/expect_case.sh $$case python3 scripts/current_density.py --lef $(KIT_TECH_LEF) \
	    --shapes $(CASES_OUT)/grid_shapes.tsv $$case || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/rc_check_*; do \
	  scripts/expect_case.sh $$case python3 scripts/rc_check.py --dir $$case || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/rc_fit_*; do \
	  scripts/expect_case.sh $$case python3 scripts/rc_fit.py --dir $$case --rc flow/rc.tcl \
	    --out $(CASES_OUT)/$$(basename $$case).tcl || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/guard_bands_*; do \
	  scripts/expect_case.sh $$case python3 scripts/guard_bands.py --final $$case/final.tsv \
	    --stage groute=$$case/groute.tsv --judge groute --margins $$case/margins.tcl || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/lockup_*.sdc; do \
	  CHECK_DB=$(OUT)/final.odb CHECK_CORNER=slow CHECK_LIBS="$(call signoff_libs,slow,shift)" SPEF_DIR=$(SPEF_DIR) CHECK_SDC=$$case \
	    LOCKUP_OUT=$(CASES_OUT)/$$(basename $$case .sdc).tsv \
	    scripts/expect_case.sh $$case $(PNR_CMD) scripts/lockup_paths.tcl || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/m5_*; do \
	  CHECK_DB=$(OUT)/final.odb CHECK_LIBS="$(call signoff_libs,slow,func)" SPEF_DIR=$(SPEF_DIR) M5_RULES=$$case/rules \
	    M5_DIR=$(CASES_OUT)/$$(basename $$case) \
	    scripts/expect_case.sh $$case $(PNR_CMD) scripts/m5_over_macros.tcl || wrong=$$((wrong + 1)); \
	done; \
	echo "$$wrong cases not as expected"; \
	[ $$wrong -eq 0 ]

# SCAN SHIFT CROSSINGS
# Every lockup latch of the chains that cross clocks, timed in mode shift on
# the routed layout with the libraries of sign-off's own timing set-up and its
# extraction. SPEF_DIR can point at another extraction of the same layout.
SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN)/parasitics
SIGNOFF_TIMING := $(BUILD)/signoff/$(DESIGN)/timing
LOCKUP_CORNERS := slow fast
signoff_libs = $(if $(wildcard $(SIGNOFF_TIMING)/$(2)/$(1)_*/sta.tcl),$(shell sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(wildcard $(SIGNOFF_TIMING)/$(2)/$(1)_*/sta.tcl) | tr -d '"'))
no_libs = $(if $(call signoff_libs,$(1),$(2)),,echo "FAIL libraries: no sign-off timing set-up for $(2) at $(1) in $(SIGNOFF_TIMING)"; exit 1;)

lockup_run = \
  CHECK_DB=$(OUT)/final.odb CHECK_CORNER=$(1) CHECK_LIBS="$(call signoff_libs,$(1),shift)" SPEF_DIR=$(SPEF_DIR) \
    LOCKUP_OUT=$(CHECKS)/lockup_paths_$(1).tsv $(PNR_CMD) scripts/lockup_paths.tcl 2>&1 | tee $(LOGS)/lockup_paths_$(1).log || failed=1;

.PHONY: lockup-paths
lockup-paths:
	$(foreach corner,$(LOCKUP_CORNERS),$(call no_libs,$(corner),shift))
	mkdir -p $(CHECKS) $(LOGS)
	failed=0; \
	$(foreach corner,$(LOCKUP_CORNERS),$(call lockup_run,$(corner))) \
	exit $$failed

# METAL5 OVER MACROS
# The extraction sees nothing beneath Metal5 over a macro. The bound of what
# the macros' own Metal4 adds is put on every such net of a copy of the slow
# SPEF, and the setup paths through those nets are timed in mission mode with
# and without it.
.PHONY: m5-over-macros
m5-over-macros:
	$(call no_libs,slow,func)
	mkdir -p $(CHECKS) $(LOGS)
	CHECK_DB=$(OUT)/final.odb CHECK_LIBS="$(call signoff_libs,slow,func)" SPEF_DIR=$(SPEF_DIR) \
	  M5_DIR=$(CHECKS)/m5_over_macros $(PNR_CMD) scripts/m5_over_macros.tcl 2>&1 | tee $(LOGS)/m5_over_macros.log
