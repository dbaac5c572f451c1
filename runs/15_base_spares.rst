1.1-base: spare cells in the base layers
========================================

The flow of commit ``9a54182`` places 34 spare groups after global placement
(``flow/gplace_spares.tcl``, ``doc/spare_cells.rst``) and is otherwise the
flow of release 1.0. RTL, constraints and outline are unchanged. The whole
flow to GDS took 2 minutes 41 seconds at 8 threads.

The first build stopped in sign-off's netlist reader: each tie cell and its
net had the same name (``spare_00_tiehigh_0``), which the reader refuses. The
nets are now named ``..._net`` (``9a54182``), and ``signoff run
signoff/dpc.toml`` on the rebuilt layout passed:

::

   SIGNOFF PASS dpc: 31 passed; not applicable: frozen, rebuilt, levels
   figures: bench_patches_per_kline=1135 bench_burst_late_drops=0 synth_cells=28652 die_area_um2=4.1734e+06
     core_area_um2=4.0841e+06 cell_area_um2=8.6567e+05 wire_length_um=3.376e+06 power_mw=79.04 period_ns=8.695
     setup_slack_ns=1.5989 hold_slack_ns=0.018225 timed_endpoints=38599

The spares needed no sign-off entry. Structure, equivalence with the
synthesized netlist and the RTL check passed with the spare flops on the
chains and the spare gates' outputs open.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``runs/14``)
     - 1.1-base
   * - logic cells (sign-off's count of the synthesized netlist)
     - 26,561
     - 26,561
   * - spare cells
     - 0
     - 680 in 34 groups (68 flops), with 204 tie cells
   * - cell area (um2)
     - 853,799
     - 865,667 (+1.4%)
   * - utilization, placed (floorplan check) and routed
     - 52.63%, 57.7%
     - 52.89%, 58.0%
   * - core_clk setup, slow (ns)
     - +1.555
     - +1.599
   * - hold, fast, mode ``func`` (ns)
     - +0.102
     - +0.101
   * - worst hold-type check (ns)
     - +0.046, removal, ``link_rst_n``, mode ``shift``, fast
     - +0.018, removal, ``core_rst_n``, mode ``shift``, fast
   * - power (mW)
     - 78.86
     - 79.04
   * - static IR drop
     - 0.091%
     - 0.103% (1.23 mV)
   * - grid current density, worst Metal1
     - 21.7% of the limit
     - 21.0% of the limit
   * - scan chains
     - 1,096 to 1,097 flops, 3 lockup latches
     - 1,104 to 1,105 flops, 3 lockup latches
   * - wire length (um)
     - 3,364,650
     - 3,376,018

The worst hold-type figure moved from one reset input to another. Both are
removal checks of a reset port into its synchronizer in mode ``shift``, where
the tester drives the resets, and their slack follows where the placer puts
the port's input buffer. It is still positive and no limit applies beyond 0.

The project's checks on the same layout (``make project-checks``): scan
shift through all eight chains, the four-state reset of the synthesized and
placed netlists, the SRAM clock offsets (0.346 to 0.492 ns ahead of the mean leaf), the grid's
current density and the stage guard bands passed. The RC check passed in
delay (worst +2.25%) and failed in capacitance, 47.4% of 7,757 nets within
10% against 90%, as in release 1.0 (``signoff/pending``).
