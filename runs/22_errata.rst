Errata
======

Three faults of the frozen RTL were seen at the ports at 115 MHz core,
100 MHz link and 20 MHz ring clocks, on release 1.1's sources and on the
64-line derivative's. This record gives the mend, its review, the tests that
fail without it, and the new layouts and sign-offs of the five
configurations that carry it. 1.1-base keeps the frozen RTL, which the lock
holds, and its layout is unchanged.

The faults
----------

- Line numbers. With lines 64 cycles apart and the test plane 2 and 4
  cycles ahead of the others, a test plane that missed line 6 (or came 10
  cycles late to it) never opened a later line: its sol came 62 cycles after
  the number that the reference plane took, outside the join window and
  inside the 64-cycle spacing. All 15 later rows were lost in the first run.
- Framing count. A plane counted an error on every failed sol, so two sols
  outside the window in one line counted 2.
- Lost count. A core reset cleared ``lost_armed`` in ``dpc_patch_fifo``, so
  committed patches aborted by a later link reset were not counted as lost
  unless a patch had been dispatched in between.

The mend
--------

``eco/errata/rtl.patch`` (after the high-water mark's patch, with or without
the low-power patch) and ``eco/errata/lines64_rtl.patch`` (the derivative's
widths):

- A sol that cuts no line short takes the next number 56 cycles after the
  last one (64 less the 8-cycle skew) when the last number went to a sol.
  Everything else keeps 64 cycles.
- A plane that opened the newest line on a sol cannot join it again; one
  that opened it on a beat without sol joins it again on a sol.
- Each writer counts at most one framing error per line number, under the
  number newest at the start of the error's cycle.
- ``lost_armed`` has no reset. A dispatch or a realignment sets it, and it
  is cleared only when a realign request is already there as the core leaves
  its settle cycles, as at power-on.

The first patch gave every sol the 56-cycle spacing and let no plane join a
line twice. Its review, by simulation of the line buffer and the FIFO and on
paper for the late limit, gave E-1 to E-4 (``doc/design_review.rst``). Two
of them changed the patch: a 56-cycle-late line at a 112-cycle period, or an
extra beat at 120, renumbered every later line (E-1), and an extra beat or
a trailing beat that opened a line without sol lost the next row (E-2). A
further condition tried for E-1, that the numbers before be less than 80
cycles apart, lost row 7 on a legal input (line 6 96 cycles after line 5,
the leading plane missing it) and was dropped. A line 56 or more cycles late
still takes the next number, since nothing that sees only the past tells it
from the next line of a plane that missed one; the specification states
what it costs. E-3 and E-4 corrected the late-limit text: the margin is 34
cycles at 64-cycle numbers once row 0 may be held until 8 cycles after the
next number (the text had 42), and at least 26 after a 56-cycle number.

Tests
-----

The bench patch (``eco/errata/bench.patch``, ``lines64_bench.patch``) adds
``line_recovery``, ``framing_once`` and ``lost_after_core_reset``, run after
``framing`` and ``core_reset`` in the same bench runs so that the bench keeps
twelve. ``line_recovery`` has the two cases above and six directed cases:

.. list-table::
   :header-rows: 1
   :widths: 44 12 16 28

   * - Input
     - Rows lost
     - Framing (test, ref, diff)
     - Why
   * - line 6 96 cycles after line 5, test missing it
     - 6
     - 0 0 0
     - test's next sol takes 7 after 62 cycles
   * - period 112, ref's line 2 56 cycles late
     - 2, 3
     - 0 0 0
     - the late sol takes 3, later lines one high
   * - period 120, an extra ref beat 64 cycles after number 2
     - 3
     - 1 1 1
     - line 3's sols need 64 cycles after a number without sol
   * - period 64, ref's 33rd beat with the others' line-4 sol
     - none
     - 0 1 0
     - ref's sol joins line 4 again
   * - ref 8 behind, eol on beat 20, trailing beat in line 3's window
     - 2
     - 0 2 0
     - ref's sol joins line 3 again
   * - a beat every second cycle, a sol on ref's beat 28
     - 2
     - 0 1 0
     - the sol cuts the line short and needs 64

The model issues a number before the planes join, follows the sol and join
rules, counts each error under the number newest at the start of its cycle,
and keeps committed patches across a core reset for the lost count. The
random run puts framing faults on a tenth of its lines.

``make errata-bench-before`` runs the three tests on the sources without
the errata's RTL patch (build of ``868252c``):

::

   FAIL +test=line_recovery: BENCH FAIL 31 checks failed
   FAIL +test=framing_once: BENCH FAIL 6 checks failed
   FAIL +test=lost_after_core_reset: BENCH FAIL 1 checks failed
   errata tests on the unmended RTL in build/errata_before: 3 of 3 runs fail

and ``make errata-bench-before-lines64`` gives 3 of 3 on the derivative's
sources. With the RTL patch in place the target reports 0 of 3 and fails
itself, which is its bad input. Each part of the mend removed alone in a
scratch copy (not committed):

.. list-table::
   :header-rows: 1

   * - Part removed
     - line_recovery
     - framing_once
     - lost_after_core_reset
   * - line numbering
     - fails
     - fails
     - passes
   * - writer's count
     - passes
     - fails
     - passes
   * - lost count
     - passes
     - passes
     - fails

The twelve runs take 26 s on release 1.1's sources and 30 s on the
derivative's after compiling; the simulator's compile of the bench takes
about 11 and 15 minutes on a loaded machine. ``lines64-bench-32`` still fails
11 of 12 runs on the 32-line RTL.

Layouts
-------

1.1-base is built from the frozen RTL, and its final DEF and netlist stay
equal to release 1.1's (``make release-compare-base``). The other five are
synthesized and laid out again from their sources with the errata. The
released 1.1 is no longer made by the metal-only ECO on 1.1-base, whose
change list does not hold the errata. It is laid out anew in release 1.1's
slot with 1.1-base's settings, slot pins and the revision's kept reset delay
cells (``flow/release_1_1``). The ECO's scripts stay in the tree and run at
``a3c4c99``.

The 130 MHz grade's first layout with the errata lost more than 1.1's bands
at the crop engines' lane gate enables:

.. list-table::
   :header-rows: 1

   * - Grade layout
     - placement
     - tree
     - global route
   * - 1.1's values, ideal clocks at placement
     - 2.224 (fails)
     - 1.139 (fails)
     - 0.623
   * - planned clocks at placement
     - 1.542
     - 1.095 (fails)
     - 0.689
   * - planned clocks and the revision's forecast (kept)
     - 0.817
     - 0.459
     - 0.287

0.67 ns of the placement loss was the gate's clock arriving ahead of its
registers, which ideal clocks do not show. Losses in ns against bands of
1.80, 0.85 and 0.80 ns.

Guard bands at each layout's values, largest loss among the 1,000 worst
endpoints (ns):

.. list-table::
   :header-rows: 1

   * - Layout
     - placement
     - tree
     - global route
   * - released 1.1
     - 1.524
     - 0.467
     - 0.246
   * - 130 MHz grade
     - 0.817
     - 0.459
     - 0.287
   * - compact (bands 3.50 / 1.20 / 0.80)
     - 1.893
     - 0.596
     - 0.349
   * - low-power revision
     - 2.199 (fails, 1 endpoint)
     - 0.596
     - 0.326
   * - 64-line derivative
     - 2.294 (fails, 5 endpoints)
     - 0.682
     - 0.514

The two misses are the test-control trees, which repairs build after
placement and hold repair pads. On the revision scan_en reaches a clock
gate's SCE pin through 0.9 ns of tree placed and 3.0 ns extracted (2.351 ns
of slack left). On the derivative test_mode reaches the recovery checks
behind the core reset tree through 2.1 ns placed and 4.1 ns extracted
(1.675 ns left). Both are listed in ``signoff/pending``; no attempt was made
on them, and no band was widened.

The kit's extra DRC rules (862) found no marker on the released 1.1
(1,246 s), the grade (1,254 s), the compact derivative (1,008 s), the
revision (1,250 s) and the 64-line derivative (1,502 s), in ``make
drc-extra-rules`` and its derivatives' targets on a build of the same
sources, whose six final DEFs equal the recorded run's byte for byte.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``ed87679``
beside the lock folder, with an empty home folder: the layouts were built
in 9 minutes, then the six sign-offs ran three at a time.

::

   SIGNOFF PASS dpc: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS dpc_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF FAIL dpc_130 (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, record
   SIGNOFF PASS dpc_compact: 31 passed; not applicable: rebuilt, levels, record

The grade failed removal in ``shift`` at the fast corner:

::

   removal/shift/fast_1p32V_m40C: -0.024008 ns (at least 0), core_rst_n to
   u_core_rst_sync.stage[0]$_DFF_PN0_/RESET_B; 1 of 566 endpoints miss

Later repairs had taken the delay cell off ``core_rst_n``, since the
grade's settings, unlike the other layouts', did not keep it
(``reset_sync_keep``). ``e61def9`` keeps it, and the grade's sign-off was
run again on that commit in the same build.

::

   SIGNOFF PASS dpc_lp: 31 passed; not applicable: rebuilt, levels, record

   SIGNOFF PASS dpc_lines64: 30 passed; not applicable: frozen, rebuilt, levels, record

The grade's second sign-off was still running when this was written; the
README's table says which rows are recorded.

The project, slot and view checks of the same run:

- Scan shift on the placed and final netlists, the four-state reset, the
  SRAM clock offsets and the grid's current density pass on every layout.
- The RC check's capacitance part fails on every layout, as listed: 47.4%
  (1.1-base), 49.3% (released 1.1), 51.3% (grade, first layout), 48.9%
  (compact), 51.0% (revision), 48.7% (64-line), against 90%.
- The guard bands fail where listed: 1.1-base, the revision and the 64-line
  derivative at placement.
- ``make slot-check`` passes on all six layouts, and ``make
  release-compare-base`` finds 8 of 8 of 1.1-base's files equal to release
  1.1.
- 64 of 65 view checks pass; the revision's slow Liberty view misses the
  flat block's ``ring_shift`` setup by 10.2 ps against a limit of 10 ps
  (listed as ``views_lp_timing_model``).

The make run took 192 min 42 s.

Run again on e61def9: SIGNOFF PASS dpc_130: 31 passed; its capacitance fit 51.2% of 7,991.

1.1-base's rows in ``runs/signoff.csv`` came out unchanged.

CI
--

``bash .ci/run`` on a clean clone of ``be82f44`` with an empty home folder:
33 passed, 0 failed, in 1,871 s, beside two extra-rule DRC runs and other
bench runs. The derivative's function lane (coverage and mutants on the
longer bench) took 1,870 s of it, over the 20-minute aim.
