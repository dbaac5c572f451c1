# POWER PLAN
# Tables of the low-power revision's plan, written from a layout's sign-off
# power by instance, the workload activity it was computed with and the
# layout's netlist. The committed tables come from a clean build of release
# 1.3, for example
# make power-plan BUILD=/path/to/release_1_3/build POWER_PLAN_SOURCE="a clean build of release 1.3 (commit ce52b64)"

POWER_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)
POWER_REPORT_DIR ?= $(POWER_SIGNOFF_DIR)/power
POWER_ACTIVITY ?= $(POWER_SIGNOFF_DIR)/activity/activity.tcl
POWER_NETLIST ?= $(POWER_SIGNOFF_DIR)/layout/final.v
POWER_LIBS ?= $(wildcard $(POWER_REPORT_DIR)/macro*.lib)
POWER_LIMITS ?= signoff/$(DESIGN)_lp.limits.toml
POWER_PLAN_OUT ?= doc/power_plan_tables.rst
POWER_PLAN_SOURCE ?= the build in $(BUILD), sign-off power of configuration $(DESIGN)

.PHONY: power-plan power-plan-cases

power-plan:
	python3 scripts/power_plan.py --build $(BUILD) --source "$(POWER_PLAN_SOURCE)" \
	  --report $(POWER_REPORT_DIR)/instances.tsv --activity $(POWER_ACTIVITY) --netlist $(POWER_NETLIST) \
	  $(addprefix --lib ,$(POWER_LIBS)) --limits $(POWER_LIMITS) --out $(POWER_PLAN_OUT)

power-plan-cases:
	scripts/expect_case.sh tests/cases/power_plan_no_instance python3 scripts/power_plan.py \
	  --report tests/cases/power_plan_no_instance/instances.tsv --activity $(POWER_ACTIVITY) \
	  --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS)
