The compact derivative
======================

The compact derivative (``doc/compact.rst``) is release 1.1's function, the
ECO configuration's sources synthesized anew, laid out at 115 MHz in a
1.4:1 die of 2,162.40 x 1,542.24 um (3,334,941 um2, 79.9% of release 1.1's
4,173,354 um2) with every pin in release 1.1's order along its edge. This
record gives the layouts that led to it, the baseline's values judged on it,
its sign-off, and its figures beside those of 1.1-base.

Layouts
-------

Every layout was built by ``make compact`` (or ``make compact-stage``, or in
a second build folder with the same settings) at eight threads, and every
rebuild from the same files gave the same DEF and netlist. Each change was
judged at global route from the congestion report and its map.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - Settings
     - Result
   * - 1
     - plan as in ``doc/compact.rst``: 60 um FIFO channels, 40 um east gap,
       placement target 0.65, timing-driven placement only
     - placer's minimum feasible density 0.571; global route 291 tracks
       over on 118 gcell edges, all in the west mouth of the upper FIFO
       channel (x = 1,426 to 1,470 um, 121% of what detailed routing can
       fill), Metal3 and Metal5; 25 cells of ``u_crop.g_engine[1]`` sat
       there among port A's data wires, and the FIFO channels held 58.5% of
       their free area against 38.0% in 1.1
   * - 2
     - FIFO channels 70 um, the width that cured the same overflow at the
       line buffers in 1.1 (``runs/02``); routability-driven placement
     - 138 tracks on 72 edges, the same mouth (114%)
   * - 3
     - the FIFO mouths' soft blockage reaching 60 um into each channel
     - 3 tracks on 3 edges, one each inside the upper FIFO channel, at the
       corridor's west edge under a TopMetal1 strap and in the east gap
   * - 4a
     - run 3 with the router's Metal2 and Metal3 cuts 0.05 lower
     - no overflow; not taken, since it leaves the baseline's router
       settings
   * - 4b, layout A
     - run 3 with the mouth blockage 120 um in and target 0.63
     - no overflow, no router marker. Sign-off failed ``frozen``
       (``pin_order``, 17 pins) and ``electrical`` (``port_buffers``:
       ``link_rst_n`` straight into a synchronizer stage); see below
   * - 6
     - pins that share a place in 1.1 share one here too; reset delay
       cells and their nets kept from later repairs
     - 4 tracks on 4 edges, all in the east gap beside the upper FIFO pair
       (Metal2, capacity 4 to 13 tracks)
   * - 7, layout B
     - east gap 60 um
     - no overflow (tightest 103%), no router marker; 1.1's wire values and
       bands judged here
   * - 9, layout C
     - the derivative's own wire values and bands, fitted on layout B
     - no overflow (tightest 108%), no router marker; the layout of record,
       rebuilt in place as run 10 with the same DEF and netlist

Two faults of layout A came from the slot and the reset synchronizers:

- Pin order. 1.1 has 98 places on the west edge, and 36 on the east, where
  two pins share one position on Metal3 and Metal5. The first pin script
  spread the 78 records, ring, clock and test pins afresh, so some pairs
  that shared a place in 1.1 no longer did and others newly did, and
  sign-off's reading of the order breaks such ties otherwise than the slot
  reference's order lines (by layer). Pins that share a place in the
  reference now share one in the derivative, so every reading agrees: both
  ``frozen`` and ``make slot-check`` pass.
- Reset synchronizers. The tree stage puts a delay cell before each
  synchronizer's stages, as in the 130 MHz grade, but later repairs resized
  them to buffers or removed them (the grade's final netlist has one
  ``core_rst_n`` cell left, as ``sg13g2_buf_2``). In layout A the repair
  left ``link_rst_n`` wired straight to ``u_link_rst_sync.stage[1]``. The
  derivative keeps the cells and the nets on both sides from later repair
  (``reset_sync_keep``); the 130 MHz grade keeps its released layout.

The baseline on the denser layout
---------------------------------

``make compact-check CHECK="guard-bands rc-check"`` on each layout, and
``make compact-rc-check-base`` for layout C with 1.1's values, on the same
extraction (OpenRCX at the slow corner, as the checks of 1.1 use).

Largest loss of setup slack from each stage to extraction among the 1,000
endpoints worst after extraction, against the band of the values the layout
was built with (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - placement
     - clock tree
     - global route
     - bands
   * - 1.1-base, as released (the clean build of ``501c894``)
     - 2.121 (24 over)
     - 0.773
     - 0.621
     - 1.80 / 0.85 / 0.80
   * - 130 MHz grade, as released
     - 1.781
     - 0.930 (6 over)
     - 0.565
     - 1.80 / 0.85 / 0.80
   * - derivative A, 1.1's values
     - 2.774 (126 over)
     - 1.243 (133 over)
     - 0.693
     - 1.80 / 0.85 / 0.80
   * - derivative B, 1.1's values
     - 3.470 (40 over)
     - 1.196 (10 over)
     - 0.598
     - 1.80 / 0.85 / 0.80
   * - derivative C, own values
     - 2.080
     - 0.678
     - 0.506
     - 3.50 / 1.20 / 0.80

The placement losses are at clock-gate enables of the engine lanes
(``u_lane_gate.u_cell/GATE``), which placement times with ideal clocks; the
tree then puts each gate far ahead of the registers that launch its enable.
The tree's losses on B were at engine lane registers and a FIFO ``A_DIN``,
whose wires the estimate priced low. No endpoint that met its global-route
band failed after extraction on any layout (worst after extraction +1.443,
+1.401 and +1.551 ns on A, B and C).

RC check, capacitance of the nets over 100 um within 10% of OpenRCX
(target 90%) and the 100 worst setup paths within 5% in delay:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout and values
     - nets within 10%
     - median estimate
     - worst path
   * - 1.1-base, 1.1's values (the clean build of ``501c894``)
     - 47.4% of 7,757
     - -2.5%
     - +2.25%
   * - derivative A, 1.1's values
     - 45.6% of 8,224
     - -5.0%
     - +2.31%
   * - derivative B, 1.1's values
     - 43.6% of 8,177
     - -6.3%
     - +1.95%
   * - derivative C, 1.1's values
     - 46.2% of 8,241
     - -5.4%
     - +1.78%
   * - derivative C, own values
     - 48.9% of 8,241
     - +3.2%
     - +2.35%

``make compact-check CHECK=rc-classes`` on layout B split its nets by
coupling share: the estimate was 11% high below 20% of coupling, within
1% at 20 to 30%, and 13, 18 and 25% low at 40 to 50%, 50 to 60% and over
60%, the last three classes holding 3,050 of the 8,177 nets. The fit
(``make compact-rc-fit``) raised the capacitance of Metal2 by 37%, Metal3
by 6% and Metal5 by 11% (Metal4 unchanged) and the resistance of Metal3 and
Metal5 by 13% and 7%; the fit's own figure on B was 48.3% within 10%.
Layout C, built with the values, kept every path within 5% and raised the
share within 10% by 2.7 points against 1.1's values on the same layout, so
the capacitance part stays open for the cause listed in ``signoff/pending``.

The bands were fitted on layout B and judged on C, the next layout built
with them. No repair changed between B and C on their account (the tree's
worst slack was +1.586 ns on B and +1.596 ns on C, over the 1.20 ns
margin), so C differs from B through the wire values alone.

The released layouts
--------------------

Before any change, ``runs/release_1_2.sha256`` was written from the clean
build of release 1.2's commit ``501c894`` (``make signoff``, then
``signoff run --release`` of ``dpc_130`` on the same build): the grade's
final DEF and netlist and its ``effective.sdc`` of both modes at three
corners, 8 files. After the floorplan, settings, tree and synthesis changes
of this round (commits ``82073de`` and ``44a1c07``), the three released
layouts were rebuilt from synthesis in this round's build and
``make release-compare`` read both manifests:

::

   release_compare: 10 of 16 files of runs/release_1_1.sha256 equal to the release in build
   release_compare: 8 of 8 files of runs/release_1_2.sha256 equal to the release in build

The final DEFs and netlists of 1.1-base, the released 1.1 and the grade, and
sign-off's ``effective.sdc`` of ``dpc`` and ``dpc_130``, equal their
releases'. The six ``effective.sdc`` files of ``dpc_eco`` were missing from
this build, whose ``dpc_eco`` sign-off had been stopped; no constraint file
changed in this round, and the release build compares them.

Sign-off
--------

``signoff run signoff/dpc_compact.toml --record`` on the build of commit
``607bf20`` (layout C), about 45 minutes beside other runs. It wrote the 15
figures of ``dpc_compact`` in ``runs/signoff.csv``; the output is
``runs/signoff_607bf20_compact.txt``, and commit ``ce52b64`` adds the record.

::

   SIGNOFF PASS dpc_compact: 31 passed; not applicable: rebuilt, levels, record
   figures: bench_patches_per_kline=1135 bench_burst_late_drops=0 synth_cells=28751 die_area_um2=3.3349e+06
     core_area_um2=3.2553e+06 cell_area_um2=8.7514e+05 wire_length_um=3.607e+06 power_mw=79.822 period_ns=8.695
     setup_slack_ns=1.5711 hold_slack_ns=0.090366 timed_endpoints=38649 exceptions=18 excepted_endpoints=280
     max_delays_ns=68.695

``goals`` found the die area of 3,334,941 um2 within the locked 3,338,683,
1,135 patches per 1,000 lines and no late drop. ``frozen`` compared the pin
order along each edge with 1.1-base's final layout of the same build and
found no change. ``electrical`` found a buffer between every port and its
logic. ``crossings`` passed with the mark's snapshot copy named as the
changed RTL names it (``u_counters.snap_high_water``). A first full run on
layout A had failed ``frozen`` and ``electrical`` (above); a second, on
layout B, was stopped once layout C was chosen.

Beside 1.1-base
---------------

1.1-base's figures are those of ``runs/18`` and of sign-off's tables on the
clean build of ``501c894``. Setup at the slow corner, mode ``func``, worst by
class (ns):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - 1.1-base
     - derivative
     - Worst in the derivative
   * - SRAM read into a register (core)
     - +1.599
     - +1.571
     - ``u_ref_odd`` ``A_DOUT[46]`` into ``bank_word[238]``
   * - input to register (core)
     - +2.141
     - +1.951
     - ``rec_data[44]`` into ``u_dispatch.port_record[44]``
   * - register to clock gate (core)
     - +2.035
     - +2.037
     - an engine lane's gate
   * - register to register (core)
     - +2.103
     - +2.178
     - ``u_crop.u_packer.order_count[3]``
   * - register to SRAM (core)
     - +2.274
     - +2.294
     - FIFO ``u_ram0`` ``A_DIN[8]``
   * - output
     - +2.726
     - +1.941
     - ``rec_ready`` (1.1-base: ``pt_out_data[68]``)
   * - SRAM read into a register (link)
     - +1.768
     - +1.831
     - FIFO ``u_ram2`` ``B_DOUT[1]`` into ``u_axis_out.read_data[65]``
   * - register to register (ring)
     - +7.656
     - +2.731
     - ``u_ring.segment[43]`` from a lockup latch

The core's classes stay within 0.2 ns of 1.1-base's. The output
``rec_ready`` is the one class that lost much (0.79 ns against 1.1-base's
worst output): its pin now sits below the line buffers at the south-west
corner, and the dispatch logic that drives it in the centre column, where
the south strip that held it in 1.1 is gone. The ring's worst path is a
lockup latch into the segment's scan input, timed in mode ``func`` too.

Hold at the fast corner and removal, the worst of both modes (ns):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Check
     - 1.1-base
     - derivative
     - Worst in the derivative
   * - hold, register to SRAM (core)
     - +0.101
     - +0.090
     - line buffer ``u_diff_odd`` ``A_DIN[60]``
   * - hold, register to SRAM (link)
     - +0.135
     - +0.203
     - FIFO ``u_ram0`` ``B_ADDR[8]``
   * - hold, register to register (core / link / ring)
     - +0.108 / +0.147 / +0.129
     - +0.103 / +0.158 / +0.142
     - scan inputs and lockup latches
   * - hold, input to register (core)
     - +0.134
     - +0.143
     - ``pix_ref_data[14]``
   * - output hold
     - +0.140
     - +0.139
     - ``m_axis_tdata[49]``
   * - removal, ``core_rst_n`` (``shift``)
     - +0.018
     - +0.351
     - ``u_core_rst_sync.stage[0]``
   * - removal, ``link_rst_n`` (``shift``)
     - +0.041
     - +0.349
     - ``u_fifo.u_ack_sync.stage[0]``
   * - removal, ``ring_rst_n`` (``shift``)
     - +0.130
     - +0.502
     - ``u_ring.segment[68]``

Other figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1-base
     - derivative
   * - die, um (area)
     - 2,410.56 x 1,731.28 (4,173,354 um2)
     - 2,162.40 x 1,542.24 (3,334,941 um2, 79.9%)
   * - core, um (area)
     - 2,390.40 x 1,708.56 (4,084,142 um2)
     - 2,142.24 x 1,519.56 (3,255,262 um2)
   * - utilization, placed (floorplan check) / routed (final report)
     - 52.9% / 58%
     - 66.7% / 73%
   * - standard-cell density, placed cells over free sites
     - 36.7%
     - 60.3% (by region in ``doc/compact.rst``)
   * - placer's minimum feasible density against its target
     - 0.351 against 0.55
     - 0.593 against 0.63
   * - global route: overflow, and use of Metal2 / 3 / 4 / 5
     - none
     - none; 31.3% / 38.2% / 34.5% / 16.7%; tightest spot 108%
   * - wire length
     - 3,376,018 um
     - 3,607,000 um
   * - SRAM clock advance, slow corner: line buffers ``A_CLK``
     - 0.406 to 0.446 ns
     - 0.398 to 0.426 ns (window 0.30 to 0.60)
   * - FIFO ``A_CLK`` / ``B_CLK``
     - 0.346 to 0.492 / 0.346 to 0.358 ns
     - 0.399 to 0.483 / 0.302 to 0.435 ns
   * - port skew, core / link / ring (slow)
     - 0.074 / 0.023 / 0.006 ns
     - 0.119 / 0.013 / 0.033 ns
   * - workload power, typical corner
     - 79.04 mW: SRAMs 42.65, clock 10.19, registers 20.28, logic 5.93
     - 79.82 mW: SRAMs 42.65, clock 10.56, registers 20.30, logic 6.31
   * - static IR drop, worst rail
     - 0.103% (1.23 mV, VSS) at 539 feed points
     - 0.074% (0.89 mV, VDD) at 427 feed points
   * - grid current, worst share of the kit's limit
     - Metal1 21.0%, vias at most 1.4%
     - Metal1 19.5%, vias at most 1.6%
   * - synthesized cells (sign-off ``synth_cells``) / logic cells
     - 28,652 / 26,561
     - 28,751 / 26,851
   * - cell area
     - 865,667 um2
     - 875,140 um2
   * - spare cells (1.1-base's set and rule)
     - 34 groups, 680 cells
     - 36 groups, 720 cells: 34 shared out by weight over the tiles, and
       two more that the rule adds where link_clk and ring_clk registers
       have no group of their own
   * - timed endpoints
     - 38,599
     - 38,649
   * - scan chains
     - 1,104 to 1,105 flops (0.09%), 3 lockup latches
     - 1,106 to 1,107 flops (0.09%), 4 lockup latches
   * - guard bands and losses
     - see above; placement 2.121 ns against 1.80, open
     - see above; every loss within the derivative's bands
   * - RC fit, delay / capacitance
     - +2.25% / 47.4%
     - +2.35% / 48.9% (own values); +1.78% / 46.2% (1.1's)

The derivative's IR drop is lower than 1.1-base's though it has fewer feed
points: no VDD strap in pieces is left at the east edge, and the worst VSS
point of 1.1 lay there. Its SRAM and register power equal 1.1-base's, the
same function on the same workload; its clock trees and logic draw 0.37 and
0.38 mW more.

The layouts, release 1.1's routed layout (left) and the derivative's
(right) at the same scale per pixel of width, drawn by ``make picture`` and
``make compact-picture``:

.. image:: ../doc/images/layout.png
   :width: 49%

.. image:: ../doc/images/layout_compact.png
   :width: 44%

The project's and the views' checks
------------------------------------

On the recorded build:

- ``make compact-check CHECK="scan-shift reset-check clock-offsets"`` and
  the same with ``SHIFT_STAGE=final RESET_STAGES=final``: all eight chains
  shifted through on the placed and the final netlist, the four-state reset
  of the synthesized, placed and final netlists, and the 14 SRAM clock
  offsets within their windows, passed.
- ``make compact-check CHECK=current-density`` with sign-off's IR currents:
  every layer and via within the kit's limits (Metal1 19.5%).
- ``make compact-floorplan-check``: 25 of 25 items, the utilization
  66.67% (66.4 +- 1), the die area under its goal and every pin on its edge.
- ``make slot-check-compact``: the layout equals its own slot reference
  (``signoff/dpc_compact_slot.txt``: 688 pins, 57 TopMetal1 segments), and
  its pin order equals release 1.1's on all four edges (279, 133, 137 and
  137 pins).
- ``make compact-views`` wrote the views into ``build/views_compact`` and
  ``make compact-views-check`` passed all 13 view checks, the LEF's supply
  pins against ``signoff/dpc_compact_power.toml``.
- The guard-band and RC checks are given above.

Extra DRC rules
---------------

``make compact-drc-extra-rules`` ran sign-off's DRC with the kit's extra
rules on the derivative's layout of the recorded build (commit
``607bf20``), in ``build/signoff/dpc_compact_extra_rules``, a copy of
``signoff/dpc_compact.toml`` with ``extra_rules = true``. It ran on one core
beside the recorded run and took 48 minutes:

::

   PASS  drc          3 of 3 items passed, 2880 s
     gds/wires 0 shapes of the database are missing from the GDS
     gds/cells 0 cells differ between the GDS and the database
     deck ran 862 KLayout rules; markers in build/signoff/dpc_compact_extra_rules/drc

CI
--

``bash .ci/run`` on a clean clone of ``ce52b64`` with an empty home folder
passed 17 of 17 steps in about 23 minutes, beside other runs on the same
machine. The derivative's steps took 28 s of it: its lock and design checks
(3 s), its flow through global placement (22 s), its floorplan check (2 s,
0 failed) and its pin order against release 1.1's slot (1 s, all four
edges). The bench steps of the three other configurations take about 21
minutes, so CI was over its 20-minute aim before the derivative's steps were
added.

Release build
-------------

``make signoff`` on a clean checkout of the release commit
``ce52b64``, beside the lock folder, from 19:53 to 22:39 (2 h 46 min), with
every layout built from synthesis. The sign-off outputs are
``runs/signoff_ce52b64.txt``, ``_eco``, ``_130`` and ``_compact``, and
``runs/release_compare_ce52b64.txt``:

::

   SIGNOFF PASS dpc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpc_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_130: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_compact: 32 passed; not applicable: rebuilt, levels
   release_compare: 16 of 16 files of runs/release_1_1.sha256 equal to the release in build
   release_compare: 8 of 8 files of runs/release_1_2.sha256 equal to the release in build

Every ``record`` check passed against the rows of ``runs/signoff.csv``:
release 1.1's for ``dpc`` and ``dpc_eco``, release 1.2's for ``dpc_130`` and
this round's recorded run for ``dpc_compact``. The lock was compared in all
four. On the same build:

- The views' checks passed, 13 on each of the 1.1, grade and derivative
  views (39).
- ``make slot-check`` found the three layouts of the 115 MHz slot equal to
  ``flow/slot/dpc_slot.txt``, and the derivative equal to its own reference
  with release 1.1's pin order on every edge.
- ``make release-compare`` found the final DEFs and netlists of 1.1-base,
  the released 1.1 and the grade, and sign-off's ``effective.sdc`` of
  ``dpc``, ``dpc_eco`` and ``dpc_130`` in both modes at three corners, equal
  to their releases', 24 of 24 files.
- The project's checks gave what ``signoff/pending`` lists and nothing else:
  the RC check's capacitance part failed on all four layouts (47.4%, 47.4%,
  48.5% and 48.9%), and the guard-band loss judgment failed on 1.1-base
  (placement, 2.121 ns) and the grade (tree, 0.930 ns) and passed on the
  derivative. ``make signoff`` therefore ended with an error.

``signoff run --release`` of the four configurations then ran one at a
time on this build: ``dpc`` (28 min) and ``dpc_eco`` (33 min) after the
``make signoff`` run, and ``dpc_130`` (35 min) and ``dpc_compact`` (37 min)
in a later session on the same build, the first ``dpc_130`` run having been
cut off when the earlier session ended. ``runs/signoff_ce52b64_release.txt``,
``_eco_release``, ``_130_release`` and ``_compact_release`` hold the
outputs:

::

   SIGNOFF PASS dpc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpc_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_130: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_compact: 32 passed; not applicable: rebuilt, levels

Nothing was open in any of them, the lock was compared in each, and every
``record`` check passed against the same rows as above. Their figures equal
the recorded runs': for the derivative setup +1.571 ns, hold +0.090 ns,
3,334,941 um2 of die (``die_area_um2=3.3349e+06``), 79.82 mW, 1,135 patches
per 1,000 lines and no late drop. Release 1.3 is commit ``ce52b64``.

