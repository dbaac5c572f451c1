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

Extra DRC rules
---------------

``make drc-extra-rules`` ran sign-off's DRC with the kit's extra rules on the
released layout of commit ``17a0fad``, in
``build/signoff/dpc_eco_extra_rules``. The extra rules ran on one core, and
the run took 65 minutes beside the other runs of the session:

::

   PASS  drc          3 of 3 items passed, 3927 s
     gds/wires 0 shapes of the database are missing from the GDS
     gds/cells 0 cells differ between the GDS and the database
     deck ran 862 KLayout rules; markers in build/signoff/dpc_eco_extra_rules/drc
     note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
     note: density was not checked

No rule found a marker. The clean checkout of the release commit (below)
built a GDS whose records differ from the checked one only in the creation
dates of the library and its cells, and whose DEF and netlist are identical,
so the result holds for the released GDS. An earlier extra-rule run on the
ECO'd layout before the fanout fix also passed (56 minutes), and was
superseded. Density was not checked, as in release 1.0: it is left to the
chip's fill.

Release runs
------------

Release 1.1 is commit ``d4004ae``. We cloned it into an empty folder, with
``build/`` a link to an empty folder, and ran there:

- ``make signoff THREADS=8``: the whole flow from synthesis, the ECO, the
  views, sign-off of both configurations, the project's checks on both
  layouts and the views' checks, 89 minutes.
- ``signoff run signoff/dpc.toml --release`` and then
  ``signoff run signoff/dpc_eco.toml --release`` on the same build, 33 and
  30 minutes.

Every run ends in the same figures as the recorded runs above, so the
``record`` check of both configurations passed against ``runs/signoff.csv``:

::

   make signoff, 1.1-base:  SIGNOFF PASS dpc: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff, released:  SIGNOFF PASS dpc_eco: 32 passed; not applicable: rebuilt, levels
   --release, 1.1-base:     SIGNOFF PASS dpc: 31 passed; not applicable: frozen, rebuilt, levels
   --release, released:     SIGNOFF PASS dpc_eco: 32 passed; not applicable: rebuilt, levels

The outputs are ``runs/signoff_d4004ae.txt``, ``runs/signoff_d4004ae_eco.txt``,
``runs/signoff_d4004ae_release.txt`` and
``runs/signoff_d4004ae_eco_release.txt``. The release runs list nothing as
open. They left out the kit's extra DRC rules, as a release above 10,000
cells does; those ran once on the released layout (above).

The layouts of the clean checkout equal those of the recorded runs: the
DEFs and netlists of both layouts are identical, and the GDS files differ
only in the creation dates of the library and its cells.

The project's checks after ``make signoff`` gave the results of the recorded
runs on both layouts: scan shift, the four-state reset, the SRAM clock
offsets and the grid's current density passed on each, the guard bands on
1.1-base, and the RC check failed only in capacitance, which
``signoff/pending`` lists. Sign-off does not run that check, so the release
verdicts do not show it. All 13 view checks passed on the views of the
released layout.

Open at the release
-------------------

- The capacitance part of the RC fit (``rc_fit_capacitance`` in
  ``signoff/pending``, ``runs/10``).
- The density rules, which the chip's fill must meet
  (``doc/integration.rst``).
