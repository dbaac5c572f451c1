The 64-line derivative
======================

The 64-line derivative (``dpc_lines64``) is release 1.1's function with 64
lines per plane in 1024x64 banks, for records that arrive up to 36 lines
after their bottom row, built on the low-power revision's sources and
baseline in a 1.4:1 outline of its own at 52%. This record gives the
function's checks, the arrangements and layouts that led to the derivative,
the hold repair's fix, and its figures beside the revision's.

Function
--------

The specification (``doc/lines64.rst``) came first. The RTL patch
(``eco/lines64/rtl.patch``) and the model and bench patch
(``eco/lines64/bench.patch``) were then written from it apart, the bench
without reading the RTL patch until it had been run on the 32-line RTL.

On the derivative's RTL, every one of the twelve runs passes, with
``patches_per_kline`` 1,138, ``burst_late_drops`` 0, ``record_delay_lines``
36 in the five runs that print it and ``late_limit_lines`` 47.

``make lines64-bench-32`` runs the derivative's bench and model on the
revision's RTL, without the derivative's RTL patch (build of ``c275404``):

::

   FAIL +test=workload: FIGURE patches_per_kline 0 FIGURE record_delay_lines 36
   FAIL +test=burst: FIGURE burst_late_drops 156 FIGURE record_delay_lines 36
   FAIL +test=queue_full: FIGURE late_limit_lines 46
   FAIL +test=damaged_row: FIGURE record_delay_lines 36
   pass +test=high_water:
   derivative's bench on 4 patches: 11 of 12 runs fail

The 36-line records go late there (``late drops read 660, but only 645
records had passed their late limit``), and the held record is dropped at a
lag of 46, not 47. With all five patches the same target reports 0 of 12
runs failing and fails itself, which is its bad input. High_water passes on
both, because its records arrive one line late.

The bench was seen to fail on three scratch RTL changes, none of them kept:
the completion flag read without bit 5 (damaged_row: rows 40 and 110 sent
although incomplete), the limit moved to 48 and to 46 (queue_full prints 48
and 46), and a detector that keeps its records across a core reset
(core_reset: "made before the rec_line0 pulse").

Sign-off's mutants on the derivative first left six survivors, the five of
the revision and ``count_lost[7]`` stuck at 0. The bench patch then gained
three checks, which kill three of them on hand-mutated copies:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Mutant
     - Outcome
     - Check
   * - 12, ``count_lost[7]`` stuck at 0
     - killed
     - link_reset: link resets with the FIFO full until 128 patches are
       lost, each adding exactly 10
   * - 106, engine 2's ``prefer_next`` stuck at 0
     - killed
     - records: the late-limit batch on lines that hold each parity for 71
       cycles, the longest the join rules allow; the RTL's read check fires
   * - 109, ``u_ring_config.settle`` never reset
     - killed
     - every run with a core reset: ``rec_ready`` stays low for at least 34
       cycles after the reset ends
   * - 23, engine 0's cursor ignores reset and abort
     - equivalent
     - the cursor is loaded with the accept that sets busy, and an idle
       engine makes no request
   * - 93, engine 2's preference resets to 1
     - equivalent
     - the value lasts one cycle of an idle engine
   * - 29, engine 2's preference inverted
     - survives
     - reads all rows of one parity first; visible only as patch time,
       which the specification bounds only uncontended. The closest probe
       left 50 cycles of margin before a rewrite, against 52 unmutated.
       Listed as a weakness.

With 71-cycle parity holds, the probes measured a margin of 52 cycles
between the last read of a window's top row and its rewrite. The late-limit
proof of ``doc/spec.rst`` counts 40-cycle holds and a margin of at least 42
cycles; the measured margin is still positive, but the proof does not
cover the longest holds that the join rules allow. This holds for release
1.1's 32 lines as well, and is listed as a weakness.

Arrangements and layouts
------------------------

``doc/lines64_floorplan.rst`` sizes the outline and compares three
arrangements. The chosen one, the test and ref pairs in a west column and the
diff pair at the bottom of a second column, was judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Layout
     - Change
     - Result at global route
   * - A1
     - columns 40.16 um apart
     - 206 tracks over on 97 gcell edges, all in the gap between the ref odd
       and diff even banks (diff bus, read addresses, clock and reset trunks)
   * - A2
     - columns 80.48 um apart, corridor at x = 1,743.5 um
     - no overflow, tightest spot 102% in the corridor; the tree stage put one
       FIFO port A clock pin at 0.605 ns against the 0.60 ns window with six
       tap trials, and at 0.467 ns with twelve
   * - A2, planned clocks refitted
     - latencies 2.06, 1.03 and 1.51 ns from A2's tree, against the
       revision's 1.70, 0.84 and 1.24
     - no overflow; setup +0.366 ns before repair at global route, +0.717
       after; hold +0.070 ns

The first complete layout (A2 with the revision's planned latencies) signed
off with every check but ``record`` passing: setup +0.758 ns, hold
+0.091 ns, 74.36 mW and IR 0.137%.

Leaves
~~~~~~

Both trials on A2 with the refitted latencies:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Leaves
     - core_clk spread
     - ring_clk spread
     - link_clk spread
     - setup at global route
   * - sg13g2_buf_4
     - 0.135 ns
     - 0.085 ns
     - 0.036 ns
     - +0.717 ns
   * - sg13g2_buf_8
     - 0.231 ns
     - 0.112 ns
     - 0.052 ns
     - +0.693 ns

buf_8 leaves break the 150 ps skew bound on core_clk, so the derivative keeps
the revision's buf_4 leaves.

Hold on the fast corner's estimate
----------------------------------

The revision's stages timed slow and fast together on one copy of the
extraction rules, scaled by the slow factor 1.12, so hold repair saw the
fast corner's data paths slower than extraction does. In the derivative's
rule file the copy is chosen per corner (``use_estimate_rules``), and the
tree and global-route stages repair hold on the fast copy, then take the
slow copy back and repair setup again (``hold_on_fast_estimate`` in
``flow/margins.tcl``). Released layouts have no such rule file and repair as
before; their rebuilt DEFs and netlists are equal to the releases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Same placement and tree, worst hold (ns)
     - slow copy only (before)
     - fast copy for hold (after)
   * - tree stage, fast estimate before its repair
     - not measured
     - -0.471
   * - flow's final estimate, fast corner
     - +0.100
     - +0.079
   * - sign-off, fast corner, extracted
     - +0.061
     - +0.088

The "before" layout was built from the same settings with the revision's
rule file (build folder only); its global route was one track over on one
gcell edge, and it was routed anyway for this comparison. Its estimate showed
+0.100 ns where extraction found +0.061 ns. With the fix the fast copy
repairs to +0.100 ns, the slow copy then reads +0.079 ns, and extraction
finds +0.088 ns: the worst hold gains 27 ps over the same flow without the
fix, and 48 ps over the revision's +0.040 ns.

Figures
-------

The layout of record is A2 with the refitted latencies and buf_4 leaves
(build of ``c275404`` with the bench of ``cfffeb5``), recorded by
``signoff run signoff/dpc_lines64.toml --record``:
``SIGNOFF PASS dpc_lines64: 30 passed; not applicable: frozen, rebuilt,
levels, record`` (output in ``runs/signoff_cfffeb5_lines64.txt``). The
project checks followed on the same build
(``make lines64-checks``, ``make lines64-views-check``).

Setup by path class and clock, slow corner, mode ``func`` (``make
timing-summary``):

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Class
     - Clock
     - Slack (ns)
     - Endpoint
   * - SRAM to register (read into ``bank_word``)
     - core_clk
     - +0.741
     - ``bank_word[338]`` from ``u_diff_odd`` ``A_DOUT[18]``
   * - register to register
     - core_clk
     - +1.294
     - ``u_dispatch.sequence_q[15]``
   * - register to SRAM
     - core_clk
     - +1.479
     - FIFO ``u_ram1`` ``A_DIN[3]``
   * - port to register
     - core_clk
     - +1.569
     - ``u_dispatch.port_record[35]`` from ``rec_valid``
   * - register to clock gate
     - core_clk
     - +1.642
     - engine 1's record gate
   * - SRAM to register
     - link_clk
     - +1.947
     - ``u_axis_out.read_data[32]``
   * - register to register
     - link_clk, ring_clk
     - +7.326, +7.449
     - crossings and the ring

The read from the 1024x64 banks is the block's binding path, as planned:
+0.741 ns against the revision's +1.633 ns, 0.89 ns less for 0.86 ns more
clock-to-output. Hold is +0.088 ns in both modes (fast corner, the diff
bank's ``A_ADDR[6]`` from ``bank_addr``); removal is at least +0.398 ns
(``ring_rst_n``, typical) and +0.443 ns at the core reset synchronizer, with
its delay cells kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 64-line derivative
     - source
   * - SRAM clock offsets (window 0.30 to 0.60 ns)
     - line buffers 0.397 to 0.420, FIFO A 0.377 to 0.397, FIFO B 0.368 to
       0.377 ns
     - ``clock-offsets``
   * - power on the workload, typical corner
     - 74.44 mW: SRAMs 43.80, registers 16.72, clock 7.54, logic 6.38
     - sign-off ``power``
   * - energy per delivered patch
     - 39.3 nJ, at the workload's line time of the revision's figure
       (38.5 nJ at 72.82 mW and 1.135 patches a line: 600 ns a line)
     - from the figures above
   * - static IR drop
     - 0.150% (1.80 mV) at its own 360 VDD and 333 VSS points
     - sign-off ``ir``
   * - grid current
     - Metal1 25.6% of its limit, vias at most 3.4%
     - ``current-density``
   * - cells
     - 28,274 synthesized (26,200 logic), 680 spare cells by 1.1-base's rule
     - sign-off ``size``
   * - scan chains
     - eight of 1,112 to 1,113 flops (0.09%), shifted through on the placed
       and final netlists; four-state reset passes
     - ``scan-shift``, ``reset-check``
   * - guard bands at 1.1's values
     - place 2.054 ns against 1.80 (2 of 1,000 endpoints, **open**), tree
       0.784 against 0.85, global route 0.647 against 0.80
     - ``guard-bands``
   * - RC fit
     - capacitance 49.8% of 8,263 nets within 10% (**open**, as on every
       layout); delay 100 of 100 within 5%, worst +0.57%
     - ``rc-check``
   * - views
     - 13 checks pass, the LEF against its own feed points
     - ``make lines64-views-check``
   * - kit's extra DRC rules
     - 862 rules, no marker, 31 min
     - ``make lines64-drc-extra-rules``

The placement band's miss is two recovery checks behind the core reset
synchronizer: ``u_bank_arbiter.last_grant[0]`` had 3.874 ns of slack placed
and 1.819 ns extracted. The reset tree of about 9,000 pins is built by the
repairs after placement, across a die 32% larger than release 1.1's, and no
attempt to close it was made in this layout; the band is not widened and the
item is listed in ``signoff/pending``.

The power is 1.62 mW over the revision's 72.82 mW, by class from the two
configurations' sign-off ``power`` in the release build: SRAMs 43.80 against
42.66 mW (+1.14, the 1024x64 banks' accesses), logic 6.38 against 5.82 mW
(+0.56, longer wires on the larger die), clock 7.54 against 7.29 mW (+0.25)
and registers 16.72 against 17.05 mW (-0.33). The derivative has no power
target.

.. image:: ../doc/images/layout_lines64.png
   :width: 49%
.. image:: ../doc/images/layout.png
   :width: 49%

The derivative (left, build of ``c275404``) beside release 1.1 (right), each
at its own scale: the test and ref pairs in the west column, the diff pair
below the engines, the corridor at x = 1,743.5 um, and the FIFO column.

What was not done
-----------------

- The placement band's miss has had no attempt at a fix.
- Mutant 29 survives; its equivalence at the ports is argued, not proved.
- The late-limit proof does not cover the 71-cycle parity holds that the
  join rules allow (measured margin 52 cycles).
- Only seed 1 of the random runs was run outside sign-off.

Release build
-------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of the release
commit ``a3c4c99``, beside the lock folder and with an empty home folder,
from 21:25 to 23:10 (104 min 18 s), with every layout built from synthesis
at eight threads and the six sign-offs three at a time with five cores each.
Each configuration's sign-off in it is a ``signoff run --release``, so the
``make signoff`` run and the release run of each configuration are one run
here, not two. The outputs are ``runs/signoff_a3c4c99_release.txt`` and the
files with ``_eco``, ``_130``, ``_compact``, ``_lp`` and ``_lines64``, written
from each run's report because the six printed outputs interleave, and
``runs/release_compare_a3c4c99.txt``:

::

   SIGNOFF PASS dpc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpc_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_130: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_compact: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_lp: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpc_lines64: 31 passed; not applicable: frozen, rebuilt, levels
   release_compare: 48 of 48 files equal to their releases

Every ``record`` check passed (19 of 19 items on the derivative), the lock
was compared, and the derivative's final DEF is byte-equal to the recorded
build's. ``make slot-check``: the four layouts of release 1.1's slot equal
to its reference, the compact and 64-line derivatives equal to their own,
and both in release 1.1's pin order. All 13 view checks pass on each of the
five view sets (65). The project checks failed only where
``signoff/pending`` lists: the RC fit's capacitance part on all six layouts,
the placement band on 1.1-base (2.121 ns) and on the derivative (2.054 ns),
and the tree band on the grade (0.930 ns), so ``make signoff`` ended with an
error. ``runs/release_1_5.sha256`` lists the derivative's final DEF, netlist
and six effective constraint files from this build, and ``make
release-compare`` reads it beside the four earlier manifests.

CI, ``bash .ci/run`` on a clean clone of ``cfffeb5`` with an empty home
folder, passed 29 of 29 steps in 1,043 s while a sign-off run shared the
machine; the derivative's function lane, with its coverage and mutants,
took 1,040 s of it.
