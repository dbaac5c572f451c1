# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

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
