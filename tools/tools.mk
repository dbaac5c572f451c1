# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# Messages of the synthesis log that stop the build. SV-228 is a variable that
# a combinational block reads before the block writes it: simulation reads
# the old value and the netlist the new one.
SYNTH_STOP_PATTERN := \[SV-228\]
# $(call synth_log_check,LOG) fails if LOG holds one of them or cannot be read.
synth_log_check = status=0; grep -H -E '$(SYNTH_STOP_PATTERN)' $(1) || status=$$?; \
  if [ $$status -ne 1 ]; then echo "$(1): a message that stops the build, or no log" >&2; exit 1; fi

# The check on an excerpt of a log with the message, where it must fail, and
# on one without it, where it must pass.
.PHONY: synth-log-cases
synth-log-cases:
	test -s tools/logs/synth_read_before_write.txt
	if ( $(call synth_log_check,tools/logs/synth_read_before_write.txt) ) >/dev/null 2>&1; then \
	  echo "synth-log-cases: the check passed tools/logs/synth_read_before_write.txt"; exit 1; fi
	$(call synth_log_check,tools/logs/synth_mended.txt)
	@echo "synth-log-cases: the check fails on the log with the message and passes the one without"

# PLACE AND ROUTE
PNR := laypnr
PNR_CMD = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# SIMULATOR
SIM := poppy
SIM_CMD = $(SIM) sim

# RTL runs of the testbench: its time unit, the SRAMs' functional view,
# threads pinned.
SIM_RTL_FLAGS = --timescale 1ns/1ps +define+FUNCTIONAL --threads 4

# Gate-level runs: cell models without specify blocks, the SRAMs' functional
# view, threads pinned.
SIM_GATE_FLAGS = -nospecify -DFUNCTIONAL --threads 4

# EQUIVALENCE
# The job generator and the checker refuse paths through the build link, so
# they are given the real folder.
EQUIV := eqcheck
EQUIV_JOB_CMD = tclsh tools/equiv_job.tcl
EQUIV_CMD = $(EQUIV) --config
EQUIV_REF_CMD = $(SYNTH) ref
EQUIV_WALL_S ?= 1800

# A bench run that also dumps the device's ports into the VCD $(1), through a
# second top beside the bench.
SIM_PORT_VCD_FLAGS = scripts/port_vcd_tb.sv --top port_vcd_tb +port_vcd=$(1)
