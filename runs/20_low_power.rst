The low-power revision
======================

The low-power revision (``dpc_lp``) is release 1.1's function at 115 MHz in
release 1.1's slot: the frozen RTL with the high-water mark's patches and the
clock-gate patch of ``eco/low_power``, synthesized anew and laid out with
1.1's outline, pins, pin order, TopMetal1 grid and feed points. Its goal is at
most 74.30 mW on the sign-off workload, 6% under 1.1-base's 79.04 mW, while
moving the same 1,135 patches per 1,000 lines. This record gives the levers
and how each was judged, the layouts that led to the revision, the corrected
baseline it was built on, and its figures beside those of 1.1-base.

The plan
--------

``doc/power_plan.rst`` splits 1.1-base's sign-off power by class, SRAM port,
clock tree and register group (clean build of ``ce52b64``). The SRAMs draw
42.65 mW for accesses that the function fixes. The rest is mostly clock: an
ungated register's clock pin costs about 5 uW at 115 MHz whether or not its
data moves, and 1,319 buf_8 leaves drew 5.7 mW of the tree's 9.28 mW. The
plan budgeted 71.63 mW from gating registers that already had an enable
(2.73 mW), giving the plain-flop groups enables and gates (3.90 mW), a
leaner tree (0.30 mW) and gating the spare flops (0.47 mW).

What was built differs from the plan in two places:

* Synthesis did not infer the gates. With ``set_clock_gating`` on the
  patched RTL it gated 216 bits (the writers' ``beat_data`` and the ring
  segment) and kept the multiplexers of the other 2,100 enable registers,
  because its estimate misses core_clk by 0.45 to 0.6 ns and it leaves out
  the gates of enables it then finds late (``tools/README.rst``). The
  revision's 30 gates are therefore written into the RTL patch, as the
  RTL's 188 gates are, each with its test enable on ``scan_en``. The patch
  also gates ``beat_data`` and the counter snapshot, the two largest enable
  groups of lever (a).
* The tree lever was taken further than the plan: buf_4 leaves in place of
  buf_8 (below), worth 1.68 mW at the tree stage against the plan's
  0.30 mW. The spare flops stay on the ungated tree, as in 1.1-base.

The patch
---------

``eco/low_power/rtl.patch`` gives each group its reason from the report:

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Registers
     - bits
     - 1.1 (mW)
     - Gate and enable
   * - ``u_read_path.bank_word``
     - 384
     - 2.09
     - one gate a bank and plane, opened by ``fetch_valid`` and its parity
       (registers), so the read from the macro keeps its whole cycle
   * - ``u_read_path.bank_wdata``
     - 192
     - 1.11
     - one gate a plane, opened by the plane's ``wr_valid``
   * - ``u_read_path.bank_addr``
     - 54
     - 0.34
     - one gate a bank and plane, opened by a write or read of that bank
   * - writers' ``wr_data``, ``wr_addr``
     - 219
     - 1.25
     - one gate a writer, opened by ``write``
   * - writers' ``beat_data``
     - 192
     - 1.16
     - one gate a writer, opened by ``pix_valid`` (was a hold multiplexer)
   * - ``u_counters.count_*``
     - 104
     - 0.50
     - one gate a counter, opened by its event
   * - ``u_counters.snap_data``, ``snap_high_water``
     - 108
     - 0.52
     - one gate, opened once a snapshot request

The top's ports are unchanged; the line buffer and the counters take
``scan_en``. The locked testbench passed unchanged on the patched RTL (17 of
17 bench items in every sign-off run below), the revision's placed netlist
was proved equal to the patched RTL (``make lp-equiv``, and sign-off
``equiv`` and ``rtl``), and coverage and mutants stayed at their bars.
Sign-off's mutant runs left six survivors: the five of the released RTL and
``u_counters.count_lost[7]`` stuck at 0 (the workload never counts 128 lost
events), which the locked testbench cannot kill and which is listed here.

Layouts
-------

Every layout was built by ``make lp`` at eight threads (or in a second
folder with the same settings, ``LP_OUT``), in under three minutes from
synthesis to GDS, and a rebuild from the same files gave the same DEF and
netlist. Each change was judged at global route and by the loss judgment of
the guard bands before a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - Settings
     - Result
   * - 1
     - the patch, 1.1's slot pins, reset delay cells kept, buf_8 leaves
     - global route one track over on one gcell edge, in the corridor at
       x = 1,195 to 1,202 um, y = 1,073 to 1,080 um (Metal2 or Metal4,
       pass-through ``stage1_data`` and a gated clock net)
   * - 2
     - buf_4 leaves
     - no overflow, worst setup +1.307 ns at global route. Sign-off passed
       every check but ``record`` (no row yet): 72.73 mW, setup +1.604 ns,
       hold +0.058 ns. The loss judgment failed at placement: 2.328 ns
       against 1.80 ns, at ``scan_en`` into ``u_axis_out.read_data`` (SCE),
       12 endpoints over
   * - 3
     - planned clocks, port budgets given a register clock pin as reference
     - placement loss 2.407 ns: on ideal clocks the reference pin's latency
       is not counted in a path that ignores clock latency
   * - 4
     - planned clocks, input budgets read with the planned latency in them
     - placement loss 1.341 ns, tree 0.647 ns, global route 0.319 ns, all
       within 1.1's bands; worst setup +1.585 ns at global route. Recorded
       sign-off failed ``electrical``: one net at 323.4 fF against 300 fF
       at the slow corner (below)
   * - 5
     - limits repaired on the extracted routes, 5% of each capacitance
       limit in hand
     - two inverters resized, setup +1.602 ns and hold +0.054 ns on the
       router's extraction, no router marker; the layout of record

Run 4's failing net is the plane bus bit 143 from the read path's output
select (``_32212_``, an inv_1 at x = 219 um) to ``word_data[143]`` of the
three engines near x = 1,030 um, 1.2 mm away. The global-route forecast put
it at 220 fF at the slow corner and sign-off's extraction at 323.4 fF, and no
stage repaired limits after global route. ``flow/route.tcl`` now repairs
slew and capacitance on the extracted routes where a configuration names
the router's repair hook (``tools/route_repair.tcl``), with setup and hold
repair held off.

Clock tree
----------

The tree builder's choices were tried on run 1's placement, each priced at
the tree stage by the router's report with its default activity (so for
comparison only), against 7.41 mW for the tree with buf_8 leaves:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Tree
     - leaves
     - tree (mW)
     - core_clk skew
     - slew at a register
   * - buf_8 leaves (1.1's)
     - 1,265
     - 7.41
     - 89 ps
     - 83 ps
   * - buf_4 leaves
     - 1,738
     - 6.21
     - 133 ps
     - 91 ps
   * - clusters up to 120 um across
     - 1,417
     - 7.94
     - 145 ps
     - 66 ps
   * - buf_4 leaves, clusters up to 120 um
     - 1,774
     - 6.40
     - 165 ps
     - 93 ps
   * - slew aim 0.15 ns
     - 1,269
     - 7.04
     - 124 ps
     - 120 ps
   * - buf_4 leaves, slew aim 0.15 ns
     - 1,590
     - 5.72
     - 219 ps
     - 128 ps
   * - buf_4 leaves, slew aim 0.12 ns
     - 1,636
     - 5.98
     - 150 ps
     - 117 ps

Wider clusters cost power, and a looser slew aim took the skew to or past
the 150 ps bound. The revision takes buf_4 leaves alone: more, smaller
leaves, within the bound with room. The SRAM clock taps stay above every
gate on buf_8 and buf_16 cells, and the advance window of every group is
as in 1.1 (0.30 to 0.60 ns).

Power of the stage databases
---------------------------

We priced each stage database with its own netlist, simulated by the router
from the ports of the ``workload`` test (``make stage-power``, typical corner,
``constraints/dpc_func.sdc``, per-layer wire values of ``flow/rc.tcl`` at the
nominal factor for every database). Clocks are ideal at placement and
propagated after the tree. The port VCDs come from ``make sim`` (1.1-base)
and ``make lp-sim`` (the revision), 31,464 core cycles each, and every pin of
every database was reached by the simulation. Classes follow
``scripts/power_plan.py``.

The databases:

* 1.1-base: ``place.odb`` and ``cts.odb`` of the clean build of release 1.3
  (commit ``ce52b64``).
* The revision: ``build/dpc_lp_b``, run 4 above (the content of commit
  ``8f5f2c0``, built from the working tree before that commit was made),
  whose placement and tree the layout of record shares, since the limit
  repair of run 5 acts after routing.
* The revision with buf_8 leaves: ``flow/cts.tcl`` rerun on a copy of
  ``build/dpc_lp_b/place.odb`` with ``cts_leaf_buffer`` empty in a copy of
  ``flow/lp``.

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - Class
     - 1.1-base place
     - Revision place
     - Change
     - 1.1-base tree
     - Revision tree, buf_8 leaves
     - Revision tree, buf_4 leaves
   * - SRAM
     - 42.60
     - 42.60
     - +0.01
     - 42.60
     - 42.60
     - 42.60
   * - Registers
     - 11.27
     - 8.96
     - -2.32
     - 11.15
     - 8.84
     - 8.84
   * - Clock-tree buffers
     - 0
     - 0
     - 0
     - 9.39
     - 7.92
     - 6.24
   * - Clock gates
     - 0.56
     - 0.86
     - +0.30
     - 0.38
     - 0.49
     - 0.49
   * - Other logic
     - 3.71
     - 3.70
     - -0.01
     - 4.65
     - 4.70
     - 4.70
   * - Total
     - 58.14
     - 56.12
     - -2.02
     - 68.17
     - 64.54
     - 62.87

At placement 1.1-base reads 58.14 mW against its 79.04 mW at sign-off. The
gating patch gains 2.02 mW there: 2.32 mW in the registers, less 0.30 mW in
the 30 new gates.

After the tree the revision's tree draws 3.15 mW less than 1.1-base's. Of
this, 1.47 mW comes with buf_8 leaves as well (1,311 leaves against 1,360,
with fewer loads on ungated leaves), and 1.68 mW is the leaf size (1,781 leaves, 1,737 of them
buf_4). The core_clk tree had 124.7 ps of skew with buf_4 leaves and
133.8 ps with buf_8, both against the 150 ps bound.

The router's figures are not sign-off's, and three differences stand out:

* A register's clock pin draws 2.47 uW in the router against 4.98 uW at
  sign-off (a still ``spare_00_flop_0``, the same with sign-off's typical
  cell Liberty), so the register class reads 11.15 mW against 20.28 mW, and
  the patch's register gain at the tree stage (2.31 mW) is 0.71 of the
  3.27 mW that the revision's first sign-off shows.
* The tree class agrees with sign-off (9.39 against 9.28 mW on 1.1-base,
  6.24 against 6.07 mW on the revision), and so do the SRAMs (42.60 against
  42.65 mW).
* The simulation has no model of the SRAMs' read data, so their 640 data
  outputs toggle at 0.1 a cycle in both configurations. Logic behind them
  is priced on that guess.

Other logic at the stages has no SRAM clock taps or hold buffers, and
placement also has no tree, so only the differences above are judged.

Clock gates and port budgets at placement
-----------------------------------------

The loss judgment takes, among the 1,000 endpoints worst after extraction,
the largest loss of slack from each stage to the extraction. We split
1.1-base's losses (clean build of ``ce52b64``) by endpoint:

* At placement the 24 endpoints over the 1.80 ns band (up to 2.121 ns) are
  all ``lane_data`` registers of engine 0. Their data comes from the offset
  register ``c0[0]``, whose fan-out the later repairs rebuilt as a chain of
  eight buf_1 cells: 3.44 ns of data path at placement, 5.36 ns after
  extraction, with 2.33 ns still in hand. The largest loss at a clock gate's
  enable is 1.234 ns (``u_dispatch.u_queue.g_entry[10].u_gate``), under the
  band.
* From the tree and from global route the gates' enables lose at most
  0.146 ns and 0.103 ns.

The revision's run 2 failed placement on another class. ``scan_en`` reaches
the scan enables of the link_clk registers of ``u_axis_out`` under a
crossing bound that ignores clock latency, and after the tree the port's
budget counts from core_clk's mean register leaf, 1.8 ns down the tree. On
ideal clocks that latency was 0, so these endpoints lost 2.3 ns.

``flow/planned_clocks.tcl`` now times every session on ideal clocks as the
tree will, where a configuration sets ``planned_clock_latency``:

* each clock gets its planned latency (the revision's first tree: core_clk
  1.70 ns, link_clk 0.84 ns, ring_clk 1.24 ns, the mean register leaf at
  the slow corner),
* each gate's clock pin gets that latency less its planned advance, 0.20 ns
  for the gate and 0.20 ns for each level of eight sinks behind it, fitted
  on that tree (0.40, 0.60 and 0.79 ns measured at one to three levels),
  while its registers keep the clock's latency,
* the input budgets are read again with the planned latency in them, so a
  path that ignores clock latency still starts from the planned leaf.

Global placement, placement, the placement band and the guard bands'
placement slacks all use it. The released layouts set none and rebuild
equal to their releases.

.. list-table:: Largest loss among the 1,000 worst endpoints (ns)
   :header-rows: 1

   * - Layout
     - placement
     - tree
     - global route
   * - 1.1-base, as released
     - 2.121 (fails)
     - 0.773
     - 0.621
   * - revision, run 2 (ideal clocks)
     - 2.328 (fails)
     - 0.354
     - 0.315
   * - revision, run 3 (reference pins)
     - 2.407 (fails)
     - 0.323
     - 0.434
   * - revision, run 4 (planned clocks)
     - 1.341
     - 0.647
     - 0.319
   * - bands (1.1's)
     - 1.80
     - 0.85
     - 0.80

On the layout of record (run 5, the same placement and tree as run 4) the
losses are 1.341, 0.647 and 0.319 ns against 1.80, 0.85 and 0.80 ns, none of
the 28,423 endpoints that meet the global-route band fails after extraction
(worst +1.602 ns), and the gates' enables lose at most 0.545 ns from
placement (``u_dispatch.u_queue.g_entry[28].u_gate``, against 1.136 ns on
ideal clocks in run 2), 0.049 ns from the tree and 0.124 ns from global
route. The largest placement loss left is at scan enables of the gated
``bank_word`` registers.

Wire estimates
--------------

The revision is the first layout built with the router's forecast from the
kit's extraction rules in every stage that estimates wires
(``flow/lp/rc.tcl``; ``doc/rc_forecast.rst`` gives the set-up, the proof that
it is in use and its figures on the three released layouts). Synthesis
cannot read rules and keeps 1.1-base's per-layer values. On the revision's
routed layout against its own OpenRCX extraction (``make lp-check
CHECK=rc-check`` and ``CHECK=forecast-check``; 1.1's values by the same
scripts with ``flow/rc.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Estimate
     - long nets within 10%
     - clock nets
     - signal nets
     - worst of 100 paths
   * - forecast (built with)
     - 50.1% of 8,129
     - 58.4% of 704
     - 49.3% of 7,425
     - +0.41%
   * - 1.1's per-layer values
     - 46.3%
     -
     -
     - +1.62%

The capacitance part stays open at 50.1% against 90% (``signoff/pending``):
a long net's global route differs from its detailed route by a median 16% on
1.1-base, and only a third are within 10% of it, so no estimate on global
routes meets the bar net by net. The delay part holds with the most room of
any layout. Note that a stage which times slow and fast together estimates
both at the slow copy of the rules (1.12), so the fast corner's estimate is
12% heavy there; sign-off's hold on the extraction is the judge.

Sign-off
--------

``signoff run signoff/dpc_lp.toml --record`` on the build of commit
``6c6d065`` (run 5) gave ``SIGNOFF PASS dpc_lp: 31 passed; not applicable:
rebuilt, levels, record`` and wrote its 15 figures to ``runs/signoff.csv``
(output in ``runs/signoff_6c6d065_lp.txt``). The run before it, on run 4,
failed ``electrical`` alone (above). The project's checks ran on the same
build (``make lp-checks``, ``lp-floorplan-check``, ``slot-check``,
``lp-views-check``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1-base
     - revision
   * - power on the workload (typical)
     - 79.04 mW
     - 72.82 mW (goal at most 74.30)
   * - energy per delivered patch
     - 41.8 nJ
     - 38.5 nJ
   * - patches per 1,000 lines, late drops
     - 1,135, 0
     - 1,135, 0 (goal at least 1,135)
   * - setup slack, slow corner
     - +1.599 ns
     - +1.633 ns
   * - hold slack, fast corner (sign-off's figure, removal included)
     - +0.018 ns (removal at the core reset synchronizer, shift); worst
       hold +0.101 ns
     - +0.040 ns (hold, ``bank_addr`` into ``A_ADDR``); worst removal
       +0.295 ns
   * - synthesized cells
     - 28,652
     - 28,067
   * - cell area, wire length
     - 865,667 um2, 3.376 m
     - 858,640 um2, 3.442 m
   * - clock gates
     - 188
     - 218
   * - core_clk tree buffers, leaves, sinks per leaf
     - 1,564, 1,271, 6.64
     - 2,006, 1,678, 5.05
   * - scan chains
     - 1,104 to 1,105 flops
     - 1,106 to 1,107 flops, shifted through on the placed and final
       netlists
   * - SRAM clock advance, slow corner
     - 0.346 to 0.492 ns
     - 0.354 to 0.422 ns (line buffers), 0.391 to 0.406 ns (FIFO A),
       0.411 to 0.441 ns (FIFO B), windows 0.30 to 0.60 ns
   * - static IR drop at 1.1's feed points
     - 0.103% (VSS)
     - 0.09% (1.04 mV, VDD), 0.08% (VSS)
   * - worst grid current
     - Metal1 21.0% of the kit's limit
     - Metal1 24.5%, every via at most 2.1%

The energy per patch is the workload power over 1,135 patches per 1,000
lines at 1.667 million lines a second. Sign-off's bench, coverage and
mutant checks ran the locked testbench on the patched RTL. The
four-state reset check and the floorplan check pass, and ``make
slot-check`` finds the revision equal to release 1.1's slot reference.

Timing by path class at the slow corner (setup) and the fast corner
(hold), both modes, from sign-off's endpoint tables (``make
timing-summary``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - core_clk
     - link_clk
     - ring_clk
   * - setup, SRAM to register
     - +1.633 (read into ``bank_word``)
     - +2.044
     -
   * - setup, register to SRAM
     - +2.140
     - +6.137
     -
   * - setup, register to register
     - +2.249
     - +3.485
     - +7.602
   * - setup, port to register
     - +2.166
     - +2.079
     - +3.807
   * - setup, register to clock gate
     - +2.373
     -
     -
   * - hold, register to SRAM
     - +0.040 (``bank_addr`` into ``A_ADDR``)
     - +0.134
     -
   * - hold, register to register
     - +0.099
     - +0.114
     - +0.127
   * - hold, port to register
     - +0.091
     - +0.125
     - +0.394 (shift)
   * - removal, port to register (shift)
     - +0.295
     - +0.287
     - +0.627

The worst hold is thinner than 1.1-base's (+0.040 against +0.101 ns), though
sign-off's hold figure, which takes in removal, is better than 1.1-base's
+0.018 ns because the reset delay cells stay as placed. The
stages that repair hold estimate the fast corner with the slow copy of the
rules, 12% heavy, so the repair saw slower data paths than extraction found
and stopped short of its 0.10 ns margin.

Layout
------

The revision (right) keeps 1.1's macros, channels, corridor and grid; its
cells sit where 1.1-base's do, around the centre column. Both pictures are
written by ``flow/picture.tcl`` from the final DEF.

.. list-table::
   :widths: 50 50

   * - .. image:: ../doc/images/layout.png
          :width: 100%
     - .. image:: ../doc/images/layout_lp.png
          :width: 100%
   * - release 1.1 (ECO'd layout)
     - low-power revision, build of ``6c6d065``

Power by class and unit
-----------------------

From sign-off's power by instance of each configuration, by the classes of
``scripts/power_plan.py`` (mW):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class or unit
     - 1.1-base
     - revision
     - change
   * - SRAMs
     - 42.65
     - 42.66
     - +0.01
   * - registers
     - 20.28
     - 17.05
     - -3.23
   * - of which ``u_line_buffer.u_read_path``
     - 3.61
     - 2.25
     - -1.36
   * - of which the writers
     - 2.68
     - 1.89
     - -0.79
   * - of which ``u_counters``
     - 1.04
     - 0.04
     - -1.00
   * - of which ``u_passthrough``
     - 1.95
     - 1.68
     - -0.27
   * - of which ``u_axis_out``
     - 2.65
     - 2.77
     - +0.12
   * - clock-tree buffers
     - 9.28
     - 6.16
     - -3.12
   * - clock gates
     - 0.40
     - 0.51
     - +0.11
   * - other logic
     - 6.44
     - 6.44
     - 0.00
   * - total
     - 79.04
     - 72.82
     - -6.22

The patch's groups took 3.15 mW off the registers, and the tree lost
3.12 mW, of which the stage power above gives 1.68 mW to the buf_4 leaves
and the rest to the gated leaves, which now toggle only when their gate
opens. The pass-through and stream registers move with their data and
were not touched.

Extra DRC rules
---------------

``make lp-drc-extra-rules`` ran the kit's DRC with its extra rules once on
the layout of record (the build of ``6c6d065``), in a folder of its own
(``build/signoff/dpc_lp_extra_rules``): 862 KLayout rules, no marker,
49 minutes (``drc 3 of 3 items passed``; the other groups are left out of
that run by design, so its verdict reads PARTIAL). The SRAMs are black
boxes and density is left to the chip's fill, as in the other layouts.

Release build
-------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of the release
commit ``ec1078b``, beside the lock folder and with an empty home folder,
from 08:30 to 11:52 (3 h 22 min, 12,092 s), with every layout built from
synthesis at eight threads. Each configuration's sign-off in it is a
``signoff run --release``, so the ``make signoff`` run and the release run
of each configuration are one run here, not two. The outputs are
``runs/signoff_ec1078b_release.txt``, ``_eco_release``, ``_130_release``,
``_compact_release`` and ``_lp_release``, and
``runs/release_compare_ec1078b.txt``:

::

   SIGNOFF PASS dpc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpc_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_130: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_compact: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_lp: 32 passed; not applicable: rebuilt, levels
   release_compare: 16 of 16 files of runs/release_1_1.sha256 equal to the release in build
   release_compare: 8 of 8 files of runs/release_1_2.sha256 equal to the release in build
   release_compare: 8 of 8 files of runs/release_1_3.sha256 equal to the release in build
   release_compare: 32 of 32 files equal to their releases

Nothing was open in any run, the lock was compared in each, and every
``record`` check passed (17 of 17 items) against the rows of
``runs/signoff.csv``: release 1.1's for ``dpc`` and ``dpc_eco``, release
1.2's for ``dpc_130``, release 1.3's for ``dpc_compact`` and the revision's
recorded run for ``dpc_lp`` (72.818 mW, 1,135 patches per 1,000 lines, no
late drop, setup +1.633 ns, hold +0.040 ns, 28,067 cells). Each sign-off
took 22 to 23 minutes. On the same build:

- The views' checks passed, 13 on each of the four view folders (52).
- ``make slot-check``: 4 of 4 layouts of the 115 MHz slot equal to
  ``flow/slot/dpc_slot.txt`` (686 signal and 2 supply pins in order, 91 and
  32 TopMetal1 segments), and the derivative equal to its own reference
  with release 1.1's pin order on every edge.
- The revision's project checks: scan shift of the placed and final
  netlists (1,106 to 1,107 flops a chain), four-state reset on the
  synthesized, placed and final netlists, SRAM clock offsets in their
  windows, grid current density (Metal1 24.5%, vias at most 2.1%) and the
  loss judgment (1.341, 0.647 and 0.319 ns within 1.80, 0.85 and 0.80) pass;
  the RC check's capacitance part fails at 50.1% as listed.
- On the other layouts the project checks gave what ``signoff/pending``
  lists and nothing else: capacitance 47.4%, 47.4%, 48.5% and 48.9%, and
  the loss judgment on 1.1-base (placement, 2.121 ns) and the grade (tree,
  0.930 ns). ``make signoff`` therefore ended with an error.

``runs/release_1_4.sha256`` lists the revision's final DEF, netlist and
effective constraints from this build, written by
``scripts/release_compare.py --write``; ``make release-compare`` reads it
from the next commit on (40 of 40 files equal on this build, which wrote
it). ``bash .ci/run`` on a clean clone of ``dd7a264`` with an empty home
folder passed 23 of 23 steps in 683 s, with nothing else running. Release
1.4 is commit ``ec1078b``.

What failed or stays open
-------------------------

* The RC fit's capacitance part: 50.1% against 90% with the forecast
  (``signoff/pending``).
* Six mutants survive the locked testbench, the five of the released RTL and
  ``u_counters.count_lost[7]`` stuck at 0.
* Hold at +0.040 ns, the thinnest of the five layouts, from the fast corner's
  estimate (above).
* The tightest placement loss left (1.341 ns) is at the scan enables of the
  gated ``bank_word`` registers, whose enable tree the later repairs rebuilt.
