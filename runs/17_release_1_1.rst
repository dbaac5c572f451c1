Release 1.1
===========

Release 1.1 is the ECO'd layout of ``runs/16`` on 1.1-base of ``runs/15``.
Both sign-off configurations were recorded before the release commit, the
kit's extra DRC rules ran once on the released layout, and a clean checkout
of the release commit was signed off again.

Recorded runs
-------------

- ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on commit ``a1ef2ea``
  rebuilt the views and recorded 1.1-base. Its ECO configuration was stopped
  once ``electrical`` had failed (``runs/16``), and the layout it had read was
  replaced by the fixed ECO.
- ``signoff run signoff/dpc_eco.toml --record`` on commit ``17a0fad``, then
  ``make eco-checks views views-check``, recorded the released layout. The
  base layout and its figures are the same at both commits, since the fix
  touched only the ECO stage.

::

   1.1-base:  SIGNOFF PASS dpc: 30 passed; not applicable: frozen, rebuilt, levels, record
     figures: bench_patches_per_kline=1135 bench_burst_late_drops=0 synth_cells=28652 die_area_um2=4.1734e+06
       core_area_um2=4.0841e+06 cell_area_um2=8.6567e+05 wire_length_um=3.376e+06 power_mw=79.04 period_ns=8.695
       setup_slack_ns=1.5989 hold_slack_ns=0.018225 timed_endpoints=38599
   released:  SIGNOFF PASS dpc_eco: 31 passed; not applicable: rebuilt, levels, record
     figures: bench_patches_per_kline=1135 bench_burst_late_drops=0 synth_cells=28754 die_area_um2=4.1734e+06
       core_area_um2=4.0841e+06 cell_area_um2=8.6567e+05 wire_length_um=3.3882e+06 power_mw=79.043 period_ns=8.695
       setup_slack_ns=1.5989 hold_slack_ns=0.018267 timed_endpoints=38623

The outputs are ``runs/signoff_a1ef2ea.txt`` and
``runs/signoff_17a0fad_eco.txt``.

The ECO configuration's own figures: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 against goals of at most 0,
``nets_rerouted`` 124, and ``frozen`` found 0 changes to the base layers,
pins, outline and clock tree. Equivalence with the resynthesized changed RTL
(``synth_cells`` 28,754 against 28,652) and the RTL check against the changed
RTL passed, and so did the bench's 12 runs of the changed bench (73 s in all),
coverage (99.5% of lines, 99.5% of branches), mutants (28 of 30, 17 of 20),
gate simulation of both netlists, crossings with the spare flops of the
snapshot copy and the fault entry.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - 1.1-base
     - release 1.1
   * - core_clk setup, slow (ns)
     - +1.555
     - +1.599
     - +1.599
   * - hold, fast, mode ``func`` (ns)
     - +0.102
     - +0.101
     - +0.101
   * - worst hold-type check (ns)
     - +0.046
     - +0.018
     - +0.018
   * - power (mW)
     - 78.86
     - 79.04
     - 79.04
   * - static IR drop
     - 0.091%
     - 0.103%
     - 0.103%
   * - cell area (um2)
     - 853,799
     - 865,667
     - 865,667
   * - wire length (um)
     - 3,364,650
     - 3,376,018
     - 3,388,241
   * - timed endpoints
     - 38,463
     - 38,599
     - 38,623

The project's checks on the released layout (``make eco-checks``): scan shift
through all eight chains of its netlist, the four-state reset of its netlist,
the SRAM clock offsets (0.346 to 0.492 ns ahead of the mean leaf) and the
grid's current density (worst Metal1 at 21.0% of its limit) passed. The RC
check passed in delay (worst +2.25%) and failed in capacitance (47.4% of
7,806 nets within 10%), as listed in ``signoff/pending``. The guard bands
judge the flow's stages and ran on 1.1-base only (0 of 28,323 endpoints).
``make views`` built every view from the released layout, and all 13 view
checks passed (GDS, LEF, netlist, SPEF, three timing models, six hand-off SDC
files).
