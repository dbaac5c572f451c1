# STAGE POWER
# Power of a stage database (STAGE, in OUT) at the typical corner, on the
# activity of the router's own simulation of that database's netlist, driven
# by the ports of the workload test. Clocks are ideal before the tree and
# propagated after it. The bench is sim for release 1.1's configurations and
# lp-sim for the low-power revision, e.g.
# make stage-power STAGE=place OUT=build/dpc_lp_b STAGE_POWER_BENCH=lp-sim

STAGE_POWER_BENCH ?= sim
STAGE_POWER_OUT ?= $(OUT)/stage_power/$(STAGE)
STAGE_POWER_VCD_DIR ?= $(BUILD)/stage_power/$(STAGE_POWER_BENCH)
STAGE_POWER_VCD ?= $(STAGE_POWER_VCD_DIR)/workload_ports.vcd
STAGE_POWER_TREE = $(if $(filter floorplan pdn gplace place,$(STAGE)),0,1)

.PHONY: stage-power stage-power-vcd stage-power-cases

# The workload's port VCD, with the bench's log beside it.
$(STAGE_POWER_VCD):
	mkdir -p $(STAGE_POWER_VCD_DIR)
	$(MAKE) $(STAGE_POWER_BENCH) TEST=workload OUT=$(STAGE_POWER_VCD_DIR) LP_OUT=$(STAGE_POWER_VCD_DIR) \
	  SIM_RTL_FLAGS="$(SIM_RTL_FLAGS) $(call SIM_PORT_VCD_FLAGS,$(STAGE_POWER_VCD))"
	test -s $@

stage-power-vcd: $(STAGE_POWER_VCD)

# The database is read as it stands and never rebuilt from here, because OUT
# may name a configuration whose variables this call does not carry.
stage-power: $(STAGE_POWER_VCD) $(KIT_DIR)/kit.tcl
	test -f $(OUT)/$(STAGE).odb
	mkdir -p $(STAGE_POWER_OUT)
	STAGE_DB=$(OUT)/$(STAGE).odb STAGE_VCD=$(STAGE_POWER_VCD) STAGE_TREE=$(STAGE_POWER_TREE) \
	  STAGE_POWER_DIR=$(STAGE_POWER_OUT) BUILD_DIR=$(STAGE_POWER_OUT) \
	  $(PNR_CMD) scripts/stage_power.tcl 2>&1 | tee $(STAGE_POWER_OUT)/stage_power.log
	python3 scripts/stage_power.py classes --dir $(STAGE_POWER_OUT) --out $(STAGE_POWER_OUT)/classes.tsv

# BAD INPUTS
stage-power-cases:
	wrong=0; \
	for case in tests/cases/stage_power_ports_*; do \
	  scripts/expect_case.sh $$case python3 scripts/stage_power.py ports --vcd $$case/workload_ports.vcd \
	    --scope dpc_tb/dut --ports $$case/ports.tsv || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/stage_power_report_*; do \
	  scripts/expect_case.sh $$case python3 scripts/stage_power.py classes --dir $$case || wrong=$$((wrong + 1)); \
	done; \
	echo "$$wrong cases not as expected"; \
	[ $$wrong -eq 0 ]
