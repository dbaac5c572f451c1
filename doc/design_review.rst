Design review
=============

The plan was reviewed twice before design work, each time by readers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults they could show. The
first review gave DR-1 to DR-12, the second R2-1 to R2-6. The change of
release 1.1 was reviewed in the same way, with the released interface as
well, and gave ER-1 to ER-5. The 130 MHz grade of release 1.2 was reviewed
with the released project and release 1.1's extracted sign-off timing, and
gave SG-1 to SG-4. The compact derivative of release 1.3 was reviewed with the
released project and its locked limits, and gave C-1 to C-5. The errata's
rules and RTL patch were reviewed with the released interface, and gave E-1
to E-4. E-5 and E-6 were found at the ports on the mended sources
afterwards. Each finding is covered by a testbench run (named by its
plusargs), an assertion in the RTL, a layout run, a sign-off check or a
check of the project's own.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 34 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Engines that read rows in order stall on the bank that the writer
       holds for a whole burst-written line. About 38 reads per line remain,
       which is 0.79 patches per line against a goal of one.
     - Even and odd row cursors per engine, each reading the topmost unread
       row of a free parity. Beats go to fixed places in the patch slot. A
       row is complete when its 32nd beat is in all three planes. Plane skew
       is bounded to 8 cycles.
     - ``+test=workload`` and ``+test=burst`` with burst-written lines and
       8-cycle skew, held by the goals on ``bench_patches_per_kline`` and
       ``bench_burst_late_drops``; RTL assertion that no read hits a slot
       after its rewrite began.
   * - DR-2
     - serious
     - With ``rec_ready`` and the port register both registered, two
       records are in flight. At 30 entries with no pop the third record
       finds no entry and is lost without a count.
     - ``rec_ready`` for the next cycle requires entries + port register +
       acceptance - pop to be at most 31.
     - ``+test=queue_full`` with ``rec_valid`` high every cycle; counter
       balance at rest in every run; RTL assertion against an insert into
       a full queue.
   * - DR-3
     - serious
     - Clipping the window to row 0 gave every early record the same
       eligibility and late lines, so a burst right after reset dropped
       records, and a time-window reading read unwritten slots.
     - The window always ends at the bottom row. Rows before line 0 exist
       only while the line counter has not wrapped, and are sent as zero
       beats without a read.
     - ``+test=records`` with bottom rows 0 to 15 right after reset;
       ``+test=burst`` starts at reset.
   * - DR-4
     - serious
     - Per-plane line counters slip for good after a lost sol, or when the
       core reset ends inside the plane skew.
     - One line counter for all planes, with an 8-cycle join window.
     - ``+test=framing`` (lost sol, short and long lines, reset release
       inside the skew), the scoreboard checking every plane's rows.
   * - DR-5
     - serious
     - After a link reset alone the core's committed count still stood, so
       the link re-sent patches and later read stale beats.
     - The core aborts every patch not yet sent, counts each as lost and
       returns its counts to zero. The link reads no count until the core
       has answered its realign request.
     - ``+test=link_reset`` in mid-packet and mid-crop; the stream checker
       requires whole, correct and unduplicated packets.
   * - DR-6
     - serious
     - The asynchronous core reset cleared the Gray committed count and the
       enables of FIFO port A near a clock edge.
     - Neither is cleared by the asynchronous reset. Port A's enables drop
       on a synchronously asserted copy of the core reset. Committed patches
       are sent whole.
     - ``+test=core_reset`` at several offsets with the stream checker;
       sign-off crossings.
   * - DR-7
     - serious
     - After a core reset alone the detector's rows no longer match our
       line count, and records far ahead of the newest line fill the queue.
     - A record ahead of the newest line is dropped and counted as invalid.
       The detector must restart its row count with us, now from the
       ``rec_line0`` marker of R2-3, as ``doc/interface.rst`` requires.
     - ``+test=core_reset`` with the detector model restarting on
       ``rec_line0``; ``+test=records`` with a record ahead of the newest
       line.
   * - DR-8
     - serious
     - A register for port A placed in the FIFO channel would make the
       first row reach the FIFO at cycle 11.
     - Port A is driven from the engine's beat register through the
       packer's select, with no register between.
     - RTL assertion of the bound (cycle 10, or 9 for rows of two words),
       exercised by ``+test=records``; a fault patch that adds one stage
       must fail the testbench; the core_clk slack at placement and after
       the clock tree in ``runs/02_floorplan.rst`` and
       ``runs/03_clock_tree_routing.rst``, which covers that path.
   * - DR-9
     - minor
     - Copy-and-clear of a counter loses an event that falls in the capture
       cycle.
     - No longer applies: the counters are cumulative since core reset and
       a capture copies them without clearing (R2-4).
     - ``+test=ring`` captures during traffic and checks the counter
       balance.
   * - DR-10
     - minor
     - Choosing ``NUM_ENGINES`` by cell count alone could pick one engine
       that misses the rate.
     - The value nearest 30,000 cells among those that meet both throughput
       goals.
     - ``runs/01_engine_count.rst`` with the counts and figures for 1, 2
       and 3 engines. All three met both goals, and 3 is nearest 30,000
       cells.
   * - DR-11
     - minor
     - The queue did not fit the strip under the line buffers.
     - Records, queue and dispatch take the south strip from x = 0 to the
       pass-through corridor.
     - ``runs/02_floorplan.rst`` and the placement picture
       (``doc/images/placement.png``). The placer leaves the strip almost
       empty and pulls the queue toward the engines, with timing met, so no
       region is set. The floorplan check does not measure the strip.
   * - DR-12
     - minor
     - The block uses the whole 3% IR budget while the chip's TopMetal2 also
       drops.
     - None in the block. 3% is the specification's limit for this level.
       The integration notes state the assumed feed pitch and leave the
       chip's own drop to the chip.
     - Sign-off ``ir`` with sources at the stated feed points.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 36 22

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - A core reset asserted mid-cycle clears the engine's beat and address
       registers, which drive port A with no register between, while MEN
       and WEN are still high. The next edge writes zeros over a committed
       patch.
     - Every register that drives port A's address, data and enables, the
       packer's select and the commit count is reset synchronously by the
       sampled copy of the core reset, never asynchronously.
     - ``+test=core_reset``, with the reset asserted mid-cycle (at the
       falling edge of core_clk) at many points in traffic and mid-packet,
       and the stream checker.
   * - R2-2
     - A 33rd beat or an early eol opened a new line and shifted every later
       line number by one until the next reset.
     - A new line number is issued only 64 or more cycles after the last
       one. A plane that would open a line sooner drops its beats until its
       next sol or eol and counts one framing error.
     - ``+test=framing`` with an extra beat and an early eol; the scoreboard
       checks the rows of the following lines.
   * - R2-3
     - After a core reset in traffic, the block and the detector could
       number different lines as line 0, and one plane's row 0 could stay
       unwritten.
     - Line 0 opens only at the first sol that follows 8 quiet cycles out of
       reset, and the new output ``rec_line0`` marks it. The detector
       restarts its row count from that marker.
     - ``+test=core_reset`` and ``+test=framing`` with reset release inside
       the plane skew.
   * - R2-4
     - A snapshot answered late, after a core reset, overwrote the segment
       while the ring master was already shifting other data through it.
     - The segment loads a snapshot only if ``ring_shift`` has not been
       asserted since the capture, and flags it in a snapshot-valid bit.
       Counters are cumulative, so a discarded snapshot loses no event.
     - ``+test=ring`` with a capture during a core reset followed by a shift.
   * - R2-5
     - A core reset alone cleared the core's copy of the configuration, and
       nothing sent it again.
     - After a core reset the core side requests the configuration through
       the crossing, and ``rec_ready`` stays low until it has arrived.
     - ``+test=core_reset`` checks the tap identifier in the headers after
       the reset without reprogramming the ring.
   * - R2-6
     - One missing beat left the head record waiting for a row that could
       never complete, and the records behind it went late.
     - The head is dropped and counted as invalid as soon as its bottom row
       can no longer complete, once the join window of the next line has
       closed.
     - ``+test=damaged_row``: only the record on the damaged row is lost.

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ER-1
     - serious
     - The testbench fails a snapshot whose bits 23:9 differ from what was
       shifted in, and the ring reset run expects them zero. With the mark
       in bits 12:9 every snapshot fails.
     - The bench patch changes only that check in the existing runs. Bits
       23:13 are still compared with what was shifted in, or with zero
       after a ring reset, and bits 12:9 with the expected mark.
     - Every run of the bench on the patched RTL, in the simulator and in
       sign-off's bench check. The two random seeds now share
       ``+test=random +seed=1 +parts=2``.
   * - ER-2
     - serious
     - The core's slot count is not a number of slots in use at every
       moment. In a link realignment the reservations are cleared while the
       read view keeps its count (13 after 3 reads). After a core reset
       alone the read view restarts at 0 and catches up after about three
       cycles (9 read for 2 held). Before the first realignment after
       power-on the committed count is unknown.
     - The mark moves only in the FIFO's run state, and a load outside it
       restarts the mark at 0. ``doc/interface.rst`` gives what the mark
       shows in each of these states and after each reset alone, always 0
       to 10 and never unknown.
     - ``+test=high_water``, with a core, a link and a ring reset alone in
       mid-traffic and patches held, each followed by a capture in the
       first cycle after it, and an update during a long link reset. The
       read count is set so that a mark moving or restarting outside the
       run state reads 9 or 13. The mark bounds in
       ``+test=core_reset``, ``+test=link_reset`` and ``+test=ring_reset``.
       RTL assertion in ``dpc_patch_fifo`` on the slot count and the mark.
       Every run also passes in the project's four-state simulator, where an
       unknown mark fails the compare of bits 12:9. The four-state reset
       check of the ECO'd netlist (``make eco-checks``) finds every control
       output known after reset, but it takes no snapshot, so it does not
       read the mark itself.
   * - ER-3
     - serious
     - A mark cleared by each snapshot copy loses its peak when that
       snapshot is discarded, after a second capture, a shift before the
       arrival or a ring reset during the handshake.
     - The configuration load restarts the mark. A snapshot copies it and
       clears nothing, as for the counters.
     - ``+test=high_water``: a capture in mid-burst, a second capture and a
       capture that a shift discards, both after the peak, and a capture
       after the drain that must still read 10. An update with four held,
       three more after it, and an update in mid-drain.
   * - ER-4
     - serious
     - The change was made in the RTL in place, with a committed netlist or
       the repository's history to rebuild the base. The frozen RTL and
       scripts must stay as they are, an RTL or test change must be a patch
       in ``eco/`` applied to a copy, and no netlist is committed.
     - ``rtl/`` stays locked as released. The change is
       ``eco/high_water/rtl.patch`` with ``eco/high_water/bench.patch``,
       which make applies to a copy. The base is rebuilt from ``rtl/`` and
       the flow.
     - The lock check, and ``make signoff`` from a clean checkout in both
       configurations.
   * - ER-5
     - serious
     - Spare cells change the cell area and power, and the ECO configuration
       had no recorded figures, so the record check fails at the release
       commit if the figures are recorded after it.
     - Both configurations are recorded before the release commit, and the
       clean-checkout runs must match those records.
     - The record check of both release runs.

Release 1.2: the 130 MHz grade
------------------------------

The Status column says what is in the project now and what runs at the
release.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 22 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - SG-1
     - serious
     - The pin placer can move pins from one netlist to the next. A grade
       that copied its pins from 1.1-base rebuilt in the same run would pass
       sign-off's ``frozen`` check by construction: a change in a shared
       script or constraint that moved a pin of 1.1-base would move the
       grade's with it, and neither would match the LEF that the chip holds.
       A pending entry for a layer that the check does not compare would
       leave the run open, never passing.
     - The grade takes its pins from a committed reference of the slot of
       release 1.1 (``flow/slot/dpc_slot.txt``: die area, pins with their
       layers, shapes and order, TopMetal1 straps), which
       ``scripts/slot_reference.py`` wrote from the released layout.
       ``scripts/check_slot.py`` compares all three layouts with it.
       ``frozen`` stays as a second check, with no pending entry. The locked
       die-area goal is bounded from both sides.
     - ``make slot-check`` on 1.1-base, released 1.1 and the grade.
       ``make slot-cases``, in which ``tests/cases/slot_moved_pin.def`` (a
       pin one track off) and ``slot_moved_strap.def`` (a strap one track
       off) must fail. Sign-off ``frozen`` (pins, pin order, outline,
       TopMetal1) and ``goals`` (die area 4,173,354 to 4,173,355 um2) on the
       grade.
     - Landed and run: the reference, the check and its cases (all five
       give their expected result). ``make slot-check`` passed on 1.1-base,
       the released 1.1 and the grade, and the grade's sign-off passed
       ``frozen`` and ``goals`` (``runs/18``).
   * - SG-2
     - serious
     - Recording ``dpc`` and ``dpc_eco`` again at the release would make
       their ``record`` checks compare the rebuild with itself. A record
       also holds a slack only to within 2% of the period (0.174 ns), so a
       refactored 115 MHz constraint set that moved a crossing bound would
       go unseen.
     - Only the grade is recorded at release 1.2, and the rows of release
       1.1 stay in ``runs/signoff.csv``. Sign-off's effective constraints of
       ``dpc`` and ``dpc_eco``, in both modes and at every corner, are
       compared once with those of release 1.1 and the result is recorded.
     - The ``record`` checks of ``dpc`` and ``dpc_eco`` against release
       1.1's rows in ``runs/signoff.csv``. The comparison of sign-off's
       ``effective.sdc`` of both configurations, modes ``func`` and
       ``shift``, three corners, with release 1.1's, recorded in ``runs/``.
     - Run at release 1.2 (``runs/18``): the ``record`` checks of ``dpc``
       and ``dpc_eco`` passed against release 1.1's rows in ``make
       signoff`` on a clean checkout of ``501c894`` and in both release
       runs, and ``make release-compare`` found all 12 ``effective.sdc``
       files, and 1.1's final DEFs and netlists, equal to release 1.1's.
   * - SG-3
     - serious
     - The SRAM clock advance was chosen from the line buffers' inputs,
       which had over 5 ns of setup to spare, but one aim served all 14 SRAM
       clock pins. FIFO port A's ``A_DIN`` had +2.27 ns at 8.695 ns, about
       +1.3 ns at 7.692 ns less up to 0.25 ns for Metal5 over the macros,
       and the block's worst hold (+0.101 ns). An advance raised by 1.0 ns
       would leave about +0.05 ns there, and port A cannot take a register
       because of the 10-cycle record bound.
     - The advance is a window per group of SRAM clock pins (line-buffer
       ``A_CLK``, FIFO ``A_CLK``, FIFO ``B_CLK``), chosen from the slack on
       both sides of the macros. The offset check judges each pin against
       its group's window, and the specification's sentence on the inputs'
       spare setup is corrected (``doc/spec.rst``, Clock structure).
     - The SRAM clock offset check per group (``scripts/clock_offsets.tcl``
       with the windows of ``flow/grade_130/settings.tcl``, in
       ``make grade-checks``). Sign-off ``slack`` at the slow and fast
       corners on the grade.
     - Landed and run: on the grade's layout every SRAM clock pin lies in
       its group's window (line buffers 0.468 to 0.600 ns, FIFO ``A_CLK``
       0.314 to 0.482 ns, ``B_CLK`` 0.381 to 0.436 ns), and sign-off
       ``slack`` passed (setup +0.719 ns, ``A_DIN`` setup +1.396 ns, hold
       +0.083 ns) (``runs/18``).
   * - SG-4
     - serious
     - The bench takes its period from the grade's generated
       ``design.json``, which the lock does not cover, and nothing compared
       it with the locked 7.692 ns. Left at 8.695 ns the bench prints 1,135,
       every goal passes, and power, IR drop and current density are judged
       at 79 mW instead of about 89 mW.
     - The locked workload goal is held from both sides, 1,000 to 1,010
       patches per 1,000 lines, since at 7.692 ns the link drains at most
       1.0047 patches per line. ``scripts/grade_sources.py`` fails unless
       the core clock's ``period_ns`` and ``target_ns`` are 7.692.
     - Sign-off ``goals`` on the grade.
       ``scripts/check_grade_sources_cases.sh``, in which
       ``tests/cases/grade_sources_8695.json`` (a period of 8.695 ns) and
       ``grade_sources_target.json`` (a target of 8.695 ns) must fail.
     - Landed and run: the goal in ``signoff/dpc_130.limits.toml``, the
       script and its cases, both of which it catches. Sign-off ``goals``
       on the grade passed with 1,005 patches per 1,000 lines, the bench's
       runs at 7.692 ns; the grade's power at that period is 79.43 mW, not
       the 89 mW that the finding estimated (``runs/18``).

The review also left two points to the design. The specification's FIFO
sizing and link-rate figures follow the ratio of the core and link clocks,
and are now given for each grade (``doc/spec.rst``, Throughput and FIFO
sizing). The grade's margin of 0.47% in link drain needs a stated tolerance
between core_clk and link_clk, which ``doc/integration.rst`` gives under
Speed grades.

Release 1.3: the compact derivative
-----------------------------------

The Status column says what is in the project now and what runs at the
release.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 22 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - C-1
     - serious
     - Both tests of the baseline on a denser layout passed by
       construction. The guard-band check failed only on an endpoint that
       met its global-route band and ended below 0 ns after extraction:
       layout E of ``runs/11`` lost 0.758 ns at a FIFO ``A_DIN`` against a
       0.35 ns band and the check passed. RC values fitted and judged on one
       layout keep the 100 paths within 5% by the fit's own bound.
     - Each band is also judged by its loss, the largest loss of slack from
       its stage to extraction among the 1,000 worst endpoints after
       extraction. The derivative's own values are fitted on one of its
       layouts and judged on the next one built with them, and its
       synthesis reads them too.
     - ``make guard-bands`` and ``make rc-check`` on each layout, with the
       losses of 1.1-base and the derivative side by side in ``runs/19``;
       the case ``tests/cases/guard_bands_loss_layout_e``.
     - Landed and run: the case is caught (0.758 ns against 0.350 ns).
       With 1.1's values the derivative lost up to 3.470 ns from placement
       and 1.243 ns from the tree against 1.80 and 0.85; its own values,
       fitted on layout B, held on layout C (2.080, 0.678 and 0.506 ns
       against 3.50, 1.20 and 0.80), where the RC check's delay part held
       (+2.35%) and its capacitance part stays open (48.9%). 1.1-base
       (placement, 2.121 ns) and the 130 MHz grade (tree, 0.930 ns) miss
       the loss judgment as released, listed in ``signoff/pending``.
   * - C-2
     - serious
     - Release 1.2 had no reference of the grade's files, so a change to
       code that only the grade runs, a generalized floorplan script or a
       rebuild forced by a comment would move the grade unseen.
     - ``runs/release_1_2.sha256`` is written from a clean build of release
       1.2's commit before any change, and ``make release-compare`` reads
       both manifests after every change that the released layouts read.
     - ``make release-compare`` on the 1.3 release build, and the case
       ``tests/cases/release_compare_grade_changed``.
     - Landed: the manifest from the clean build of ``501c894`` (8 files),
       the two-manifest comparison and its case, which is caught. After the
       floorplan, settings and tree changes of this release, the rebuilt
       final DEFs and netlists of 1.1-base, the released 1.1 and the grade
       equal their releases'. On the clean-checkout build of ``ce52b64``
       ``make release-compare`` found all 24 files of both manifests equal
       (``runs/19``).
   * - C-3
     - serious
     - The feed-point file was shared and tied to 1.1's outline: on the
       derivative 59 VDD and 53 VSS points of it lie off the die, and
       ``make power-sources`` for the derivative would write over the
       released file.
     - The derivative has its own feed-point file from its own final layout;
       ``power-sources`` and the views' LEF check take the file as a
       variable, and the released file is written only from 1.1-base.
     - The derivative's LEF check and IR at its own feed points; the
       released file unchanged and the released configurations' IR equal
       to 1.2's.
     - Landed: ``signoff/dpc_compact_power.toml`` (224 VDD and 203 VSS
       points) and the variables; ``signoff/dpc_power.toml`` is unchanged.
       The derivative's LEF check passed against its own file and its IR is
       0.074% at its own points (``runs/19``). On the clean-checkout build
       of ``ce52b64`` the released 1.1's IR drop was 0.103% (VSS) and the
       grade's 0.087% (VDD), as in release 1.2.
   * - C-4
     - serious
     - Nothing tested the derivative's pin order against release 1.1's
       slot, the pin placer would choose a new order within each bus, and a
       reference written from the derivative's own layout cannot fail on
       an order different from 1.1's.
     - The derivative's pins are placed by script in the order of 1.1's
       slot reference at the new positions, with the same edges and layers;
       ``make slot-check`` also compares the derivative's order along each
       edge with 1.1's reference.
     - That order comparison on the derivative (279, 133, 137 and 137
       pins), and the case ``tests/cases/slot_order_swapped.def``.
     - Landed and run: the derivative keeps all four edges' order, in the
       comparison and in sign-off ``frozen`` (``pin_order`` against
       1.1-base); the swapped case is caught. The first layout kept the
       reference's order lines but not which pins share a place, which
       sign-off read otherwise; the derivative now keeps shared places
       (``runs/19``).
   * - C-5
     - serious
     - At 1.1's placement target of 0.55 the placer stops on the derivative,
       whose cells meet about 55% of the free sites with the scan flops
       already in; the job's density figures mixed bases.
     - The derivative sets its own target from a region table on one basis,
       placed cells over the free sites, in its settings folder.
     - The placer's reported utilization against its target in the
       derivative's log, the floorplan check's band, and the placed
       density map.
     - Landed and run: the table is in ``doc/compact.rst`` (36.7% in 1.1,
       60.3% in the derivative) and the target is 0.63. The placer's
       minimum feasible density was 0.593; the floorplan check passed at
       66.67% (66.4 +- 1); the maps are ``doc/images/density_compact.png``
       and ``density_base.png``.

The review also asked that the mark's snapshot copy be named as a netlist
synthesized from the changed RTL names it (``u_counters.snap_high_water``,
as in the grade), which ``signoff/dpc_compact.toml`` does, that the
derivative's slot reference live outside ``flow/slot/`` (it is
``signoff/dpc_compact_slot.txt``), and that CI take the derivative through
its floorplan check and, within its time, global placement.

Release 1.4: the low-power revision
-----------------------------------

The Status column says what is in the project now and what runs at the
release.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 22 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - P-1
     - serious
     - The power plan's unit table pointed at the wrong levers: the
       pass-through is already gated and the stream output loads on 92% of
       link cycles, while the large holders are plain flops without an
       enable (``bank_word``, ``bank_wdata``, ``bank_addr``, the writers'
       ``wr_data``, ``count_*``). Gating what has an enable and the tree fall
       short of the 4.74 mW needed, so the goal needs RTL patches on the read
       path, the block's binding path.
     - The table is built from each group's gating, gate rate and data
       toggling; the budget names the patches it needs, with the timing of
       each new enable on the read path and its effect on the SRAM clock
       advance planned first. Gates added by synthesis get their test enable
       on ``scan_en``.
     - The power-plan script's per-unit table, the revision's power by
       class and unit against 1.1-base in ``runs/20``, and scan shift
       through every chain on the placed and final netlists.
     - Landed: ``doc/power_plan.rst`` (pass-through gates at 57.7 MHz,
       stream output 91.9%) and ``eco/low_power/rtl.patch``, whose 30 gates
       are written in with their test enable on ``scan_en``, since
       synthesis inferred gates for 216 bits only. ``bank_word``'s gate
       opens on registers, so the read keeps its whole cycle (setup +1.6 ns
       on the revision). Power by class and unit and scan shift: ``runs/20``.
   * - P-2
     - serious
     - Judging levers by power at placement passes by construction: with no
       tree, no SRAM taps and no hold buffers 1.1-base itself reads several
       mW under the goal, and sign-off's activity names 1.1's netlist.
     - Each lever is judged at placement only as a difference from
       1.1-base's placed database, with the same script and a workload
       simulation of each placed netlist; the tree's class only after the
       tree is built.
     - 1.1-base's placement figure and each lever's difference in the
       revision's record.
     - Landed and run: ``make stage-power`` (the router's simulation of each
       stage's own netlist on the workload's port VCD). 1.1-base reads
       58.14 mW placed against 79.04 mW at sign-off; the patch saves
       2.02 mW placed; after the tree the revision's tree draws 3.15 mW
       less, 1.68 mW of it from buf_4 leaves (``runs/20``).
   * - P-3
     - serious
     - The power goal could be met by doing less work, such as an idle beat
       per packet, which still passes the floor of 1,000 patches per 1,000
       lines.
     - The revision's locked limits hold it to at least 1,135 patches per
       1,000 lines; the record gives the energy per delivered patch.
     - Sign-off's throughput goal of ``dpc_lp`` and the energy per patch in
       the record.
     - Landed and run: sign-off ``goals`` pass at 1,135 patches per 1,000
       lines and no late drop; energy per patch in ``runs/20``.
   * - P-4
     - serious
     - The planned proof that the forecast is in use passes whether or not
       it is: per-layer values end estimates by rules unless marked fitted,
       wire values replace rules, and ``flow/rc.tcl`` sets both, so rules
       read before it are silently unused.
     - The rules are read after the per-layer values, or those are marked
       fitted and the wire values dropped, and the corner factors' path to
       the forecast is stated.
     - On 1.1-base's final database, per-net capacitances with the forecast
       differ from those with the rules off, and the slow total is 1.12
       times the typical.
     - Landed and run: ``flow/lp/rc.tcl`` reads the rules last, the corner
       factor in a scaled copy; ``make forecast-proof``: 31,977 of 34,094
       nets differ by over 1% with the rules off, slow total 1.12000 times
       nominal, the same figures on the global-route database and with the
       extraction loaded (``doc/rc_forecast.rst``); its case with the rules
       unused is caught.
   * - P-5
     - serious
     - CI never ran the revision's patched RTL, so a wrong enable in a
       read-path patch would land green; a bench step adds about 7 minutes
       to a serial CI already over its aim.
     - CI runs the revision's lock, design and bench checks and the
       equivalence of its placed netlist with its sources, with independent
       steps side by side, within 20 minutes.
     - CI on a clean clone showing those steps and its time.
     - Landed and run: ten lanes after a serial prelude; 23 of 23 steps
       passed in 12 min 59 s on a fresh copy with an empty HOME, the
       revision's bench 17 of 17 and its placed netlist proved equal
       (``runs/20``).

The review also noted that the read path holds 645 registers in the power
report, which the plan's per-unit table shows.

Release 1.5: the 64-line derivative
-----------------------------------

The Status column says what is in the project now and what runs at the
release.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 22 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - L-1
     - serious
     - The record-delay goals measure what the bench offers, not the margin
       the block keeps: an RTL and model that drop from bottom+39 would
       still print 1,135 patches per 1,000 lines and a delay of 36.
     - Every record of the workload and burst runs is offered 36 lines late;
       a directed run holds records at the head across the limit and prints
       the lag from which one is dropped, locked at exactly 47; the model and
       bench patches were written from ``doc/lines64.rst`` apart from the RTL
       patch.
     - Sign-off ``goals`` on the four record-delay and late-limit figures;
       ``make lines64-bench-32``.
     - Landed and run: the queue_full run prints ``late_limit_lines`` 47 on
       the derivative, 46 on the 32-line RTL and 48 on a scratch RTL with the
       limit moved to 48; the bench fails 11 of its 12 runs on the 32-line RTL
       (``runs/21``).
   * - L-2
     - serious
     - CI ran only lock, design and bench on the derivative, so a mutant
       holding bit 5 of the completion index at 0 would survive every
       landing.
     - CI runs the derivative's coverage and mutants beside the base
       configuration's, the cores shared out between the two lanes.
     - CI on a clean clone with those steps and its time.
     - Landed: the ``lines64_function`` lane. The damaged-row run holds
       damaged rows with bit 5 set and clear, and fails on a scratch RTL that
       drops bit 5 of the flag index (``runs/21``).
   * - L-3
     - serious
     - A core reset alone exposes up to 35 lines of stale records: a record
       of old row 5 offered 20 lines after line 0 would be dispatched under
       the old tag.
     - The interface notes require the detector to drop every record of a
       row numbered before ``rec_line0``; the core-reset run resets the core
       about 20 lines after line 0 with records pending.
     - The derivative's core-reset run.
     - Landed and run: ``doc/lines64.rst`` "Core reset and the detector";
       the core-reset run resets at 20 lines twice with records held, and
       checks that every patch after a reset comes from a record made after
       its ``rec_line0``; a detector that keeps its records fails it.
   * - L-4
     - minor
     - Adding the 1024x64 bank to ``flow/lists/macros.txt`` would enter all
       five released stamps.
     - The derivative has its own macro list (``flow/lines64/macros.txt``)
       and kit folder (``build/kit_lines64``), with today's as defaults.
     - ``make release-compare`` after the change.
     - Landed and run: the five released layouts rebuilt after the change
       give final DEFs and netlists equal to releases 1.1 to 1.4 (10 of 10
       files); the release build's comparison is in ``runs/21``.

Errata
------

The errata mend three faults seen at the ports (``doc/eco.rst``). Their
first RTL patch gave a sol the next number 56 cycles after the last one and
let no plane join again a line it had opened. The review worked cases
through that patch in simulation of the line buffer and the FIFO, and on
paper for the late limit.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 22 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E-1
     - serious
     - Lines 112 cycles apart, the reference plane's line 2 sol 56 cycles
       late: it took number 3, and every later line was numbered one high
       with no framing error. Lines 120 apart with one extra beat 64 cycles
       after line 2's number: the extra beat took 3 and line 3 took 4 after
       56 cycles.
     - An extra beat takes no number alone (E-5). A line 56 or more cycles
       late still takes the next number, since no rule that sees only the
       past can tell it from the next line of a plane that missed one; the
       specification gives what it costs.
     - ``+test=framing,framing_once,line_recovery`` (line_recovery's fault
       cases: the line period changing to 96 cycles with the leading plane
       missing a line, the late line at 112 and the extra beat at 120,
       each asserting what the specification says they cost).
     - Landed; the run passes on every chain, and ``make
       errata-bench-before`` fails every errata test on the unmended RTL
       (``runs/22``).
   * - E-2
     - minor
     - Lines 64 apart: an extra beat that coincides with the other planes'
       next sol opens that line, and the plane's own sol 4 cycles later
       failed as a second attempt, so the row was lost. The same after an
       early eol whose trailing beat falls in the next line's window, and
       for a stray sol at beat 28 that took the next number after 56
       cycles.
     - A plane that opened the newest line on a beat without sol joins it
       again on a sol inside the window, and a sol that cuts a line short
       takes no number alone (E-5).
     - The same run (the extra beat on the next number, the trailing beat
       after an early eol, the stray sol at beat 28), each with its rows
       and framing counts.
     - Landed (``runs/22``).
   * - E-3
     - minor
     - The late-limit text kept rows of one parity 128 cycles apart, which
       numbers 56 cycles apart no longer give.
     - At least 112 cycles, against the 6N cycles an engine needs per row.
     - ``doc/spec.rst``, Late limit.
     - Landed.
   * - E-4
     - minor
     - The late-limit margin counted 40-cycle parity holds, but a plane may
       write its 32nd beat up to 8 cycles after the next line's number, so
       row 0 can be held until then; at 64-cycle numbers the margin is 34
       cycles, not 42.
     - The proof holds row 0 until 8 cycles after line r0+31's number:
       at least 26 cycles with a 56-cycle number, 34 at 64.
     - ``doc/spec.rst`` and ``doc/lines64.rst``, Late limit; the line-buffer
       assertion that no read of a row is granted once its slot's next line
       has a number, in every bench run.
     - Landed.
   * - E-5
     - serious
     - Lines 200 cycles apart, beats every third cycle: the difference
       plane's eol on beat 22 with the rest of the line sent, a sol on its
       beat 23, or one extra beat after its eol took the next number 69 or
       95 cycles after line 3's, and every later line was numbered one high.
       The spacing of numbers held a faulty beat off only in lines no longer
       than 64 cycles.
     - A number is issued only at a line start, 56 or more cycles after the
       last: on a sol that cuts no line short, or on the attempts of two
       planes within 8 cycles. One plane's other attempt fails at any line
       period. A leading plane with a lost sol, or whose sol cuts its last
       line short, loses that line's row; a sol on a beat after the plane's
       line has ended counts as a line start, like a late line's. The
       specification gives both costs.
     - The same run: the three faults at 200 cycles, a line without sol in
       every plane and a line cut short in every plane, each with its rows,
       framing counts and line count; the RTL assertion that no number goes
       to one plane's attempt without a fresh sol, in every bench run.
     - Landed (``runs/23``).
   * - E-6
     - serious
     - Lines 80 cycles apart: a plane's first beat without sol one cycle
       after another plane's failed attempt failed too when the first plane
       was ref or diff and the second test, so test lost its row and
       counted a framing error; a beat without sol nine cycles after a
       failed attempt took the number, against the assertion of E-5.
       ``dpc_line_numbers`` wrote each plane's failed-attempt flag and read
       all three in one combinational loop, so a plane read the flag of a
       plane after it in the loop from the block's previous evaluation.
       Synthesis read the flag as written, so the netlists kept the rule
       and the RTL did not.
     - The flags are written in a block of their own
       (``eco/errata/tried_rtl.patch``). Synthesis of every configuration
       fails when its log reports a variable that a combinational block
       reads before writing it. The mended RTL synthesizes to the same
       netlist in all five configurations that carry the errata, and
       equivalence proves each signed-off final netlist equal to it, so
       the layouts stay.
     - ``+test=framing,framing_once,line_recovery``: line_recovery's fault
       cases 11 to 14 in lines 80 cycles apart (ref then test one cycle
       later, diff then test, ref then test nine cycles later, test then
       ref), each with its rows, framing counts and line count. ``make
       errata-tried-before`` and ``make errata-tried-before-lines64`` fail
       on the RTL without the mend; ``make synth-log-cases``.
     - Landed (``runs/24``).
