SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_ENGINES ?= 3
THREADS ?= 8
STAGE ?= gplace

DESIGN := dpc
BUILD := build
KIT_DIR := $(BUILD)/kit
OUT := $(BUILD)/$(DESIGN)
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs
VIEWS := $(BUILD)/views

include tools/tools.mk
include mk/checks.mk

export DESIGN NUM_ENGINES THREADS KIT_DIR EQUIV_WALL_S
export BUILD_DIR := $(OUT)
export FLOW_SDC := constraints/dpc_flow.sdc
export PDK_ROOT ?= /opt/pdk

# INPUTS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_SDC := constraints/dpc_func.sdc constraints/dpc_shift.sdc
FLOW_SDC_FILES := $(filter-out $(SIGNOFF_SDC),$(wildcard constraints/*.sdc))

# Layout stages in order, each with the stage it reads. A script that only one
# stage sources is named flow/STAGE_*.tcl. Every other flow script counts for
# all stages.
STAGES := floorplan pdn gplace place cts groute route final
previous_floorplan := synth
previous_pdn := floorplan
previous_gplace := pdn
previous_place := gplace
previous_cts := place
previous_groute := cts
previous_route := groute
previous_final := route

NOT_STAGE_SCRIPTS := flow/setup.tcl flow/picture.tcl flow/views.tcl flow/netlist.tcl
FLOW_COMMON = $(filter-out $(NOT_STAGE_SCRIPTS) $(foreach stage,$(STAGES),flow/$(stage).tcl flow/$(stage)_%.tcl),$(wildcard flow/*.tcl)) flow/lists
KIT_OUTPUTS = $(KIT_DIR)/kit.tcl $(KIT_DIR)/lib

.PHONY: all setup synth $(STAGES) views picture ci-flow early checks check-cases equiv sim signoff clean FORCE
all: final

$(BUILD):
	mkdir -p $(BUILD)

# KIT SET-UP
$(KIT_DIR)/setup.sha: flow/setup.tcl FORCE | $(BUILD)
	@scripts/stamp.sh $@ PDK_ROOT=$(PDK_ROOT) flow/setup.tcl flow/lists $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/doc/ReleaseNotes.txt

$(KIT_DIR)/kit.tcl: $(KIT_DIR)/setup.sha
	tclsh flow/setup.tcl

setup: $(KIT_DIR)/kit.tcl

# SYNTHESIS
$(STAMPS)/synth.sha: $(KIT_DIR)/kit.tcl FORCE | $(BUILD)
	@scripts/stamp.sh $@ NUM_ENGINES=$(NUM_ENGINES) $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(FLOW_SDC_FILES) flow/rc.tcl $(KIT_OUTPUTS)

$(OUT)/synth.v: $(STAMPS)/synth.sha
	mkdir -p $(LOGS)
	$(SYNTH_CMD) $(RTL_FILES) 2>&1 | tee $(LOGS)/synth.log

synth: $(OUT)/synth.v

# LAYOUT STAGES
input_of = $(if $(filter synth,$(previous_$(1))),$(OUT)/synth.v,$(OUT)/$(previous_$(1)).odb)

define layout_stage
$(STAMPS)/$(1).sha: $(call input_of,$(1)) $(KIT_DIR)/kit.tcl FORCE
	@scripts/stamp.sh $$@ $(call input_of,$(1)) flow/$(1).tcl $$(wildcard flow/$(1)_*.tcl flow/$(1)_*.py) $$(FLOW_COMMON) $$(FLOW_SDC_FILES) tools/tools.mk $$(KIT_OUTPUTS)

$(OUT)/$(1).odb: $(STAMPS)/$(1).sha
	mkdir -p $(LOGS)
	$$(PNR_CMD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
	test -s $$@

$(1): $(OUT)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# GDS AND VIEWS
$(OUT)/final.gds: $(OUT)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$(OUT)/final.def -rd out=$@ -rd kit=$(KIT_DIR)/kit.tcl 2>&1 | tee $(LOGS)/gds.log
	test -s $@

final: $(OUT)/final.gds

$(VIEWS)/$(DESIGN).lef: $(OUT)/final.gds flow/views.tcl
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) $(PNR_CMD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log; \
	done
	cp $(OUT)/final.gds $(VIEWS)/$(DESIGN).gds
	cp constraints/dpc_func.sdc constraints/dpc_mission.sdc constraints/dpc_common.sdc $(VIEWS)/

views: $(VIEWS)/$(DESIGN).lef

picture: $(OUT)/place.odb
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# EQUIVALENCE
# make equiv STAGE=gplace proves that stage's netlist equal to the RTL; STAGE=synth
# takes the synthesized netlist as it is.
EQUIV_DIR := $(OUT)/equiv/$(STAGE)
EQUIV_NETLIST := $(if $(filter synth,$(STAGE)),$(OUT)/synth.v,$(EQUIV_DIR)/$(STAGE).v)

$(EQUIV_DIR)/$(STAGE).v: $(OUT)/$(STAGE).odb flow/netlist.tcl
	mkdir -p $(EQUIV_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_CMD) flow/netlist.tcl 2>&1 | tee $(LOGS)/netlist_$(STAGE).log

equiv: $(EQUIV_NETLIST) $(OUT)/synth.v
	rm -rf $(EQUIV_DIR)/run
	$(EQUIV_JOB_CMD) $(EQUIV_NETLIST) $(EQUIV_DIR)/run $(RTL_FILES)
	cd $$(realpath $(EQUIV_DIR)/run) && $(EQUIV_CMD) job.yaml 2>&1 | tee ../equiv.log

# SIMULATION
TEST ?= workload
SEED ?= 1
BENCH_FILES := $(shell python3 -c 'import json, glob; d = json.load(open("design.json"))["bench"]; print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))')

sim:
	mkdir -p $(OUT)/sim
	$(SIM_CMD) $(RTL_FILES) $(BENCH_FILES) --top dpc_tb -G NUM_ENGINES=$(NUM_ENGINES) +test=$(TEST) --seed $(SEED) 2>&1 | tee $(OUT)/sim/$(TEST).log

# CI AND SIGN-OFF
early: $(OUT)/gplace.odb
	signoff run signoff/dpc.toml --early $(OUT)/gplace.def

checks: $(OUT)/gplace.odb
	for script in $(wildcard scripts/check_*.tcl); do \
	  $(PNR_CMD) $$script 2>&1 | tee $(LOGS)/$$(basename $$script .tcl).log; \
	done

check-cases: $(KIT_DIR)/kit.tcl
	scripts/check_cases.sh $(PNR_CMD)

ci-flow: gplace
	$(MAKE) equiv STAGE=gplace
	$(MAKE) early checks check-cases

signoff: final views
	signoff run signoff/dpc.toml

clean:
	rm -rf $(OUT) $(KIT_DIR) $(VIEWS)

FORCE:
