The 130 MHz grade
=================

The 130 MHz grade (``doc/grade_130.rst``) is release 1.1's function laid out
anew at a core clock of 7.692 ns in the slot of release 1.1. This record
gives how it closed, its recorded sign-off, the project's and the views'
checks on it, and its figures beside those of 1.1-base.

Runs
----

All layouts were built by ``make`` at eight threads, and every rebuild from
the same files gave the same DEF and netlist.

- ``make grade`` at commit ``dd25921`` and its working tree: synthesis to GDS
  of the grade's sources into ``build/dpc_130``, about 8 minutes. Global
  route had no overflow and detailed routing no marker.
- A first full sign-off of that build, ``signoff run signoff/dpc_130.toml``,
  passed 30 checks and failed ``crossings``: the high-water mark's snapshot
  copy (``u_counters.snap_high_water`` into ``u_ring.segment``) is a
  core-to-ring crossing that the configuration did not list. It is qualified
  by the same ring handshake as ``u_counters.snap_data``, so commit
  ``f2ff8f1`` lists it beside that entry, and ``signoff run
  signoff/dpc_130.toml --only crossings`` then passed.
- ``signoff run signoff/dpc_130.toml --record`` on the build of commit
  ``f2ff8f1`` (the layout did not change from ``dd25921``), about 40 minutes
  by the checks' times. It gave ``SIGNOFF PASS dpc_130: 31 passed`` and
  wrote the 15 figures of ``dpc_130`` in ``runs/signoff.csv``; the output is
  ``runs/signoff_f2ff8f1_130.txt``. Commit ``501c894`` adds the record.
- ``make grade-checks`` and ``make grade-views grade-views-check`` on the
  same build.

::

   SIGNOFF PASS dpc_130: 31 passed; not applicable: rebuilt, levels, record
   figures: bench_patches_per_kline=1005 bench_burst_late_drops=0 synth_cells=29300 die_area_um2=4.1734e+06
     core_area_um2=4.0841e+06 cell_area_um2=8.6644e+05 wire_length_um=3.3582e+06 power_mw=79.431 period_ns=7.692
     setup_slack_ns=0.7195 hold_slack_ns=0.083218 timed_endpoints=38643 exceptions=18 excepted_endpoints=280
     max_delays_ns=67.692

``frozen`` compared the grade with 1.1-base's final layout of the same build
and found no change to the pins, the pin order, the outline or TopMetal1.
``goals`` found the die area within 4,173,354 to 4,173,355 um2, 1,005
patches per 1,000 lines within 1,000 to 1,010, and no late drop. The bench
ran all twelve runs at 7.692 ns (``clock/core_clk``: the runs applied
7.692 ns), 74 s in all.

Closing the grade
-----------------

What binds at 7.692 ns and why the grade sets each figure of the flow as it
does is in ``doc/grade_130.rst``. The runs that decided it:

- Global route with the setup repair of 1.1-base's flow moved to 0.60 ns
  (two runs, hold repaired there to 0 and to 0.10 ns). The flow's estimate
  read the sorted insert at +0.148 ns; extraction later put it at
  +1.359 ns. The repair resized 1,153 gates, buffered 150 nets over the
  SRAMs, and left the east column beside the FIFO one or two tracks over,
  with hold buffers on the stream outputs down to +0.072 ns. The grade
  repairs at global route only below +0.10 ns of setup, which no endpoint
  reached, so that stage repairs nothing, as in 1.1.
- The tree stage repairs setup to 0.60 ns rather than 1.1's 0.85 ns: at
  7.692 ns the SRAM reads lie under the 0.85 ns band, and no repair moves
  an endpoint that the macro's clock-to-output decides
  (``doc/grade_130.rst``). This was set from that reasoning; no run of the
  grade compared the two targets.
- The reset synchronizers' delay cells took the worst removal from
  +0.018 ns (1.1-base) to +0.107 ns, while the recovery check of the same
  ports keeps +7.10 ns at the slow corner in ``func``.
- The SRAM clock windows per group: the line buffers' advance came out at
  0.468 to 0.600 ns, against 0.406 to 0.446 ns in 1.1-base, and the worst
  read ended 0.09 ns above the projection of ``doc/grade_130.rst`` on
  release 1.1's layout (+0.719 against +0.626 ns).

The macro places are those of 1.1: no report of the grade showed a reason
to move one.

The grade beside 1.1-base
-------------------------

The 1.1-base figures are those of ``make signoff`` on a clean checkout of
commit ``501c894``, whose 1.1-base layout equals release 1.1's: its sign-off
of ``signoff/dpc.toml`` and the project's checks that followed. The timing of
both sides is sign-off's extracted timing, read from ``sta.tsv`` of each mode and
corner by ``scripts/timing_summary.py``: the worst slack of each path class
(startpoint to endpoint) and capturing clock.

Setup, slow corner, mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 44

   * - Path class
     - Clock
     - 1.1-base (ns)
     - grade (ns)
     - Worst endpoint in the grade
   * - SRAM read to register
     - core
     - +1.599
     - +0.719
     - ``u_line_buffer.u_read_path.bank_word[383]`` from ``u_diff_odd``
       ``A_DOUT[63]``
   * - input to register
     - core
     - +2.141
     - +0.983
     - ``u_dispatch.rec_ready`` from ``rec_valid`` (3.9 ns budget)
   * - register to register
     - core
     - +2.103
     - +1.360
     - the sorted insert, ``u_dispatch.u_queue.g_entry[28].stored[44]``
   * - register to SRAM
     - core
     - +2.274
     - +1.396
     - FIFO ``u_ram0`` ``A_DIN[15]`` from an engine's ``out_slot``
   * - register to clock gate
     - core
     - +2.035
     - +1.589
     - the enable of ``u_dispatch.u_queue.g_entry[31]``'s gate
   * - input to clock gate
     - core
     - +2.369
     - +1.388
     - ``u_passthrough.u_stage1_gate`` from ``pt_in_valid``
   * - register to output
     - core
     - +2.726
     - +1.743
     - ``pt_out_data[66]`` (4.3 ns budget)
   * - input to register
     - link
     - +2.009
     - +1.832
     - ``u_axis_out.read_data[60]`` from ``m_axis_tready``
   * - SRAM read to register
     - link
     - +1.768
     - +1.962
     - ``u_axis_out.read_data[64]`` from FIFO ``u_ram2`` ``B_DOUT[0]``
   * - register to register
     - link
     - +2.917
     - +3.483
     - a crossing bound into ``u_fifo.u_committed_sync``
   * - input to register
     - ring
     - +3.779
     - +3.186
     - ``u_ring.segment[10]`` from ``scan_in[7]`` (test pin budget, a
       quarter of the core period)
   * - register to register
     - ring
     - +7.656
     - +6.629
     - ``u_ring.segment[93]`` from ``u_counters.snap_data``

Against the 0.973 ns that the shorter period takes, the core_clk classes
lost 0.45 (the clock gates' enables) to 1.16 ns (``rec_valid``, whose input
budget stays 3.9 ns while the register's path shortens with the period), and
the SRAM read lost 0.88 ns thanks to its larger advance. The link_clk
classes, whose period stays, moved by -0.18 to +0.57 ns with the new
placement, and the ring's test-pin path by the budget's quarter period.

Hold, fast corner, and removal (the worst of both modes):

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Check
     - 1.1-base (ns)
     - grade (ns)
     - Worst in the grade
   * - hold, register to SRAM (core)
     - +0.101
     - +0.083
     - line buffer ``u_ref_even`` ``A_DIN[12]``, both modes
   * - hold, register to SRAM (link)
     - +0.135
     - +0.129
     - FIFO ``u_ram3`` ``B_ADDR[8]``
   * - hold, register to register (core / link / ring)
     - +0.108 / +0.147 / +0.129
     - +0.114 / +0.147 / +0.139
     - scan inputs of queue entries and lockup latches
   * - hold, input to register (core)
     - +0.134
     - +0.106
     - ``scan_in[0]`` into ``bank_word[320]``
   * - output hold
     - +0.140
     - +0.125
     - ``m_axis_tdata[61]``
   * - removal, ``core_rst_n`` (``shift``)
     - +0.018
     - +0.107
     - ``u_core_rst_sync.stage[0]``
   * - removal, ``link_rst_n`` (``shift``)
     - +0.041
     - +0.186
     - ``u_link_rst_sync.stage[0]``
   * - removal, ``ring_rst_n`` (``shift``)
     - +0.130
     - +0.241
     - ``u_ring_rst_sync.stage[0]``
   * - removal inside the block (``func``)
     - +0.318
     - +0.302
     - ``u_axis_out.dout_last`` from ``u_link_rst_sync``

The worst hold moved from the FIFO's port A (1.1-base) to a line buffer's
input (the grade), where the larger advance of the line buffers' clocks
takes hold margin; hold repair left +0.083 ns, over the 0.050 ns
uncertainty that sign-off already counts.

Other figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1-base
     - grade
   * - SRAM clock advance, slow corner: line buffers ``A_CLK``
     - 0.406 to 0.446 ns
     - 0.468 to 0.600 ns (window 0.45 to 0.75)
   * - FIFO ``A_CLK``
     - 0.346 to 0.492 ns
     - 0.314 to 0.482 ns (window 0.30 to 0.50)
   * - FIFO ``B_CLK``
     - 0.346 to 0.358 ns
     - 0.381 to 0.436 ns (window 0.30 to 0.60)
   * - port skew, core / link / ring (slow)
     - 0.074 / 0.023 / 0.006 ns
     - 0.085 / 0.020 / 0.010 ns
   * - workload power, typical corner
     - 79.04 mW: SRAMs 42.65, clock 10.19, registers 20.28, logic 5.93
     - 79.43 mW: SRAMs 40.51, clock 11.37, registers 21.94, logic 5.61
   * - static IR drop (worst rail)
     - 0.103% (1.23 mV, VSS)
     - 0.087% (1.05 mV, VDD)
   * - grid current, worst share of the kit's limit
     - Metal1 21.0%, vias at most 1.4%
     - Metal1 27.3%, vias at most 2.4%, both at the south feed points
   * - synthesized cells (sign-off ``synth_cells``)
     - 28,652
     - 29,300
   * - logic cells (buffers and ties aside), registers
     - 26,561, 8,769
     - 26,848, 8,777
   * - cell area
     - 865,667 um2
     - 866,438 um2
   * - utilization, placed / routed (cells and macros over the core, the
       flow's placement and final reports)
     - 57% / 58%
     - 57% / 58%
   * - wire length
     - 3,376,018 um
     - 3,358,209 um
   * - timed endpoints
     - 38,599
     - 38,643
   * - scan chains
     - 1,104 to 1,105 flops (0.09%), 3 lockup latches
     - 1,105 to 1,106 flops (0.09%), 3 lockup latches
   * - guard bands (none meeting the global-route band fails after
       extraction)
     - 0 of 28,323 endpoints, worst after extraction +1.576 ns
     - 0 of 28,297 endpoints, worst after extraction +0.698 ns
   * - RC fit, delay (100 worst setup paths within 5%)
     - worst +2.25%
     - worst +1.19%
   * - RC fit, capacitance (90% of nets over 100 um within 10%)
     - 47.4% of 7,757 nets
     - 48.5% of 8,000 nets (open, ``signoff/pending``)

The grade's power is 0.5% over 1.1-base's rather than the 13% of the clock
ratio. Sign-off's power check runs the workload test at each grade's period:
at 7.692 ns the run takes 244.8 us against 273.6 us and delivers 1,005
rather than 1,135 patches per 1,000 lines, since the link limits it. The
SRAMs draw less (40.51 against 42.65 mW), the clock trees more (11.37
against 10.19 mW) and the registers more (21.94 against 20.28 mW); the run's
energy is 19.4 uJ against 21.6 uJ.

The layouts, release 1.1's routed layout (left) and the grade's (right),
drawn by ``make picture`` and ``make grade-picture``:

.. image:: ../doc/images/layout.png
   :width: 49%

.. image:: ../doc/images/layout_130.png
   :width: 49%

The project's and the views' checks
------------------------------------

``make grade-checks`` on the recorded build: scan shift through all eight
chains of the placed and of the final netlist, the four-state reset of the
synthesized and final netlists, the SRAM clock offsets in the grade's
windows (14 pins), the grid's current density, the stage guard bands and the
RC check's delay part passed; the RC check's capacitance part failed (48.5%
of 8,000 nets within 10%, against 90%), as ``signoff/pending`` lists.
``make grade-views`` built the grade's views from its own database into
``build/views_130``, and ``make grade-views-check`` passed all 13 view
checks. ``make slot-check`` found all three layouts equal to the slot
reference (die area, 686 signal and 2 supply pins, the pin order on each
edge, 123 TopMetal1 segments).

Extra DRC rules
---------------

``make grade-drc-extra-rules`` ran sign-off's DRC with the kit's extra rules
on the grade's layout of the recorded build (commit ``f2ff8f1``; the layout
equals that of ``501c894``), in ``build/signoff/dpc_130_extra_rules``, a copy
of ``signoff/dpc_130.toml`` with ``extra_rules = true``. It ran on one core
beside the recorded run and took 75 minutes:

::

   PASS  drc          3 of 3 items passed, 4526 s
     gds/wires 0 shapes of the database are missing from the GDS
     gds/cells 0 cells differ between the GDS and the database
     deck ran 862 KLayout rules; markers in build/signoff/dpc_130_extra_rules/drc
     note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
     note: density was not checked

No rule found a marker. Density was not checked, as on release 1.1: it is
left to the chip's fill.

Release 1.2
-----------

Release 1.2 is commit ``501c894``. It was cloned into an empty folder, with
``build/`` a link to an empty folder, and ``make signoff THREADS=8`` ran
there: the whole flow from synthesis for 1.1-base, the ECO, the
grade, both grades' views, sign-off of the three configurations, the
project's checks on each layout, the views' checks of both grades, the slot
check and the comparison with release 1.1, 111 minutes. Its outputs are
``runs/signoff_501c894.txt``, ``runs/signoff_501c894_eco.txt``,
``runs/signoff_501c894_130.txt`` and ``runs/release_compare_501c894.txt``.

::

   make signoff, 1.1-base:  SIGNOFF PASS dpc: 30 passed; not applicable: lock, frozen, rebuilt, levels
   make signoff, released:  SIGNOFF PASS dpc_eco: 32 passed; not applicable: rebuilt, levels
   make signoff, grade:     SIGNOFF PASS dpc_130: 32 passed; not applicable: rebuilt, levels

The ``record`` check of each configuration passed (17 of 17 figures): those
of ``dpc`` and ``dpc_eco`` against release 1.1's rows in
``runs/signoff.csv``, which this release does not write again, and that of
``dpc_130`` against the grade's recorded run. The first of the three runs
did not compare the lock (``lock`` not applicable), because the clone's
folder had no lock folder beside it; one was linked there before the second
run, and the lock check passed on ``dpc_eco`` and ``dpc_130`` in the same
clone and on all three release runs below.

The layouts of the clean checkout equal those of the recorded build: the
final DEFs and netlists of 1.1-base, the released 1.1 and the grade, and
the grade's Liberty views, have the same hashes. ``make release-compare``
found the final DEFs and netlists of 1.1-base and the released 1.1, and
sign-off's ``effective.sdc`` of ``dpc`` and ``dpc_eco`` in modes ``func``
and ``shift`` at all three corners, equal to release 1.1's (16 of 16 files
against ``runs/release_1_1.sha256``). ``make slot-check`` found all three
layouts equal to the slot reference.

The project's checks gave the figures of the tables above on each layout:
scan shift, the four-state reset, the SRAM clock offsets in each grade's
windows, the grid's current density and the guard bands passed, and the RC
check failed only in capacitance (47.4% of 7,757 nets on 1.1-base, 47.4% of
7,806 on the released 1.1, 48.5% of 8,000 on the grade), which
``signoff/pending`` lists. Sign-off does not run that check, so the verdicts
do not show it, and ``make signoff`` ends with an error from it. All 26 view
checks passed, 13 on each grade's views.

Then ``signoff run signoff/dpc.toml --release``, ``signoff run
signoff/dpc_eco.toml --release`` and ``signoff run signoff/dpc_130.toml
--release`` ran in turn on the same build, 26, 35 and 35 minutes:

::

   --release, 1.1-base:  SIGNOFF PASS dpc: 31 passed; not applicable: frozen, rebuilt, levels
   --release, released:  SIGNOFF PASS dpc_eco: 32 passed; not applicable: rebuilt, levels
   --release, grade:     SIGNOFF PASS dpc_130: 32 passed; not applicable: rebuilt, levels

Every ``record`` check passed (17 of 17), and so did every ``lock`` check.
The release runs list nothing as open. They left out the kit's extra DRC
rules, as a release above 10,000 cells does; those ran once on each grade's
released layout (``runs/17`` and above). The outputs are
``runs/signoff_501c894_release.txt``,
``runs/signoff_501c894_eco_release.txt`` and
``runs/signoff_501c894_130_release.txt``. The bench's twelve runs took 52 to
78 s across the six runs of the release.

Open at the release
-------------------

- The capacitance part of the RC fit on both grades (``rc_fit_capacitance``
  in ``signoff/pending``, ``runs/10``).
- The density rules, which the chip's fill must meet
  (``doc/integration.rst``).
