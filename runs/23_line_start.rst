Line numbers at any line period
===============================

A fault of the errata's line numbering was seen at the ports at 115 MHz
core, 100 MHz link and 20 MHz ring clocks, on release 1.1's sources with the
errata and on the 64-line derivative's. This record gives the mend, the
tests that fail without it, the new layouts and their sign-off.

The fault
---------

Lines 200 cycles apart from power-on, all three planes at skew 0, beat k of
every line in cycle t+3k with sol on beat 0 and eol on beat 31. In line 3
the difference plane had one fault, in three runs: its eol on beat 22 (the
rest of the line still sent), a sol on its beat 23, or one extra beat 2
cycles after its eol. The plane's next attempt came 69 to 95 cycles after
number 3, took number 4, line 4 took 5, and every later patch was cropped
from the line before its row until a core reset. The numbering issued a
number to any attempt 64 or more cycles after the last one, which holds a
faulty beat off only in lines no longer than 64 cycles.

The mend
--------

``eco/errata/rtl.patch`` and ``lines64_rtl.patch`` change only
``dpc_line_numbers``. A number is issued only at a line start, 56 or more
cycles after the last one: on a sol that cuts no line short, or on any other
attempt (a beat without sol, or a sol in mid-line) when a second plane tries
in the same cycle, or tried and failed in one of the 8 cycles before. Each
plane keeps the age of its last failed attempt for 8 cycles, and every
number clears it. One plane's other attempt fails at any period. The flag of
the number that went to a sol and the 64-cycle spacing are gone, since every
number now marks a line start. An RTL assertion checks that no number goes
to one plane's attempt without a sol that cuts no line short.

Costs that remain, in the specification's Special cases: a plane that leads
the others into a line with no sol on its first beat, or with a sol that
cuts its last line short, fails and loses the new line's row; and a sol on a
beat after the plane's line has ended counts as a line start, as a late
line's sol does.

Tests
-----

``line_recovery`` grows from six fault cases to eleven, each from its own
power-on, with one record on each of rows 0 to 13 and the lost rows, framing
counts and last line number given by hand:

.. list-table::
   :header-rows: 1
   :widths: 46 12 16 26

   * - Input
     - Rows lost
     - Framing (test, ref, diff)
     - Why
   * - period 120, an extra ref beat 64 cycles after number 2 (changed)
     - none
     - 0 1 0
     - the beat tries alone and fails
   * - period 200, diff's eol on beat 22 of line 3, the rest sent
     - 3
     - 0 0 1
     - beat 23 tries alone and fails
   * - period 200, a sol on diff's beat 23 of line 3
     - 3
     - 0 0 1
     - the sol cuts the line short and fails alone
   * - period 200, an extra diff beat 2 cycles after its eol of line 3
     - none
     - 0 0 1
     - the beat tries alone and fails
   * - period 64, ref 2 and diff 4 behind, line 3 without sol in every plane
     - 3
     - 1 0 0
     - test fails alone, ref's beat takes 3 beside it, diff joins
   * - period 64, the same skews, line 2 of 20 beats without eol in every
       plane
     - 2, 3
     - 1 1 1
     - each sol cuts a line short; test fails, ref takes 3, diff joins

The model (``eco/errata/bench.patch``, ``lines64_bench.patch``) takes the
same rule. On the sources with the earlier errata RTL (scratch copies, not
committed), the line-recovery run fails on both chains: on release 1.1's
sources the extra beat at 120, the early eol and the mid-line sol at 200
fail their counts and the patches after them (the bench stops at 40 failed
checks), and a run of the last three cases alone fails the extra beat at 200
(row 4's record not sent, later patches from the wrong lines) and the line
without sol in every plane (row 3 kept, no framing error); on the 64-line
derivative's sources it fails with 40 checks. ``make
errata-bench-before`` (the frozen RTL, whose numbering has the same fault)
still fails 3 of 3 runs on both chains. With the mend all twelve bench runs
pass on both chains, and random runs with seeds 2 to 7 pass on release 1.1's
sources.

In sign-off's own bench on the build of ``fcaea16`` (``--only
lock,design,bench,coverage,mutants``): bench 17 of 17, coverage 3 of 3 and
mutants 2 of 2 pass on the released 1.1 and on the 64-line derivative. In
the recorded run the survivors are those of earlier runs under new numbers
(the crop engines' reset-hold and preference mutants, ``u_ring_config.settle``
never reset, and on the revision ``u_counters.count_lost[7]`` stuck at 0);
none is in the line numbering.

Layouts
-------

The five configurations that carry the errata were synthesized and laid out
again. On the 64-line derivative synthesis came out 597 cells larger than
on ``fc54b6d`` (28,847 against 28,250; 400 more buffers from timing-driven
restructuring), and global routing overflowed by one track at two gcell
edges of the ref channel:

.. list-table::
   :header-rows: 1

   * - 64-line layout
     - overflow
     - setup / hold at global route (ns)
   * - ``fc54b6d`` (before the mend)
     - 0
     - +0.721 / +0.090
   * - mend, as before
     - 2 tracks on 2 edges (ref channel's east end; die edge beside the
       ref odd bank)
     - +0.696 / +0.048
   * - mend, routability-driven placement
     - the same 2 (the placer's forecast peak 0.998 of its target)
     - not routed
   * - mend, line counter held in 840-1040 x 770-910 um (kept)
     - 0
     - +0.710 / +0.080

The counter and the test writer's framing registers had settled in the ref
channel (889 and 1,403 um2 of cells, against 381 and none before). The
channel stood at 62.7% and 14 of the ref writer's port registers went to the
strip below the west column, 400 um from their pins; their wires climbed the
10 um between the die edge and the ref odd bank. The floorplan now reads
``placement_regions``; its check that every pattern names a cell failed, as
it should, on a pattern naming no unit (``u_line_buffer.u_no_such_unit.*``).
The four other layouts routed with no overflow and 0 router markers.

The kit's extra DRC rules (862) found no marker on the released 1.1, the
grade, the compact derivative, the revision and the 64-line derivative
(2,125, 2,131, 1,440, 1,741 and 2,039 s) in ``make drc-extra-rules`` and
its derivatives' targets on a build of ``fcaea16``, whose final DEFs equal
the recorded run's byte for byte. A first attempt on the compact derivative
and the revision was stopped for memory during the recorded run.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``fcaea16``
beside the lock folder, with an empty home folder. The layouts were built
from synthesis, then the sign-offs ran three at a time. Other runs beside
it (sign-off's bench and mutant checks of two configurations and two
extra-rule DRC runs) took the machine's memory, and the kernel killed the
sign-offs of 1.1-base, the released 1.1, the grade and the compact
derivative. Stopping the DRC runs also ended the revision's DRC tool, so
the revision's sign-off was stopped as well. Only the 64-line derivative's
ran through in that make run:

::

   SIGNOFF PASS dpc_lines64: 30 passed; not applicable: frozen, rebuilt, levels, record

The other five were run again in the same checkout and build, nothing else
beside them, with ``make -k signoff-lp signoff-eco``, ``make -k
signoff-130 signoff-compact`` and ``make -k signoff-base``, each with
``SIGNOFF_ARGS=--record``, and then ``make release-compare-base``:

::

   SIGNOFF PASS dpc: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS dpc_lp: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS dpc_130: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS dpc_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS dpc_compact: 31 passed; not applicable: rebuilt, levels, record

The check summaries are in ``runs/signoff_fcaea16*.txt``: the check lines of
sign-off's output, and for the 64-line derivative, whose output was
interleaved with the others', each check's status and item count taken from
its ``report.json``, with its verdict line.

``make slot-check`` in the first make run passed on all six layouts, and
``make release-compare-base`` found 8 of 8 of 1.1-base's files equal to
release 1.1. ``runs/signoff.csv`` holds the rows of these runs; 1.1-base's
came out unchanged.

.. list-table::
   :header-rows: 1

   * - Layout
     - setup / hold func / hold shift (ns)
     - power (mW)
     - IR
     - cells
   * - released 1.1
     - +1.605 / +0.101 / +0.101
     - 79.00
     - 0.069%
     - 28,970
   * - 130 MHz grade
     - +0.761 / +0.039 / +0.039
     - 79.15
     - 0.097%
     - 29,286
   * - compact derivative
     - +1.575 / +0.090 / +0.090
     - 79.87
     - 0.092%
     - 29,017
   * - low-power revision
     - +1.594 / +0.046 / +0.046
     - 73.01
     - 0.090%
     - 28,147
   * - 64-line derivative
     - +0.704 / +0.072 / +0.072
     - 74.82
     - 0.148%
     - 28,837

The project and view checks of the same build:

- Scan shift on the placed and final netlists, the four-state reset, the
  SRAM clock offsets and the grid's current density pass on every layout.
- The RC check's capacitance part fails on every layout, as listed: 47.4%
  (1.1-base), 49.2% (released 1.1), 49.8% (grade), 48.5% (compact), 51.6%
  (revision), 48.2% (64-line), against 90%; the delay part passes.
- Guard bands, largest loss among the 1,000 worst endpoints (ns):

.. list-table::
   :header-rows: 1

   * - Layout
     - placement
     - tree
     - global route
   * - 1.1-base
     - 2.121 (fails)
     - 0.773
     - 0.621
   * - released 1.1
     - 1.799
     - 0.931 (fails, 18 endpoints)
     - 0.477
   * - 130 MHz grade
     - 1.443
     - 0.266
     - 0.255
   * - compact (bands 3.50 / 1.20 / 0.80)
     - 2.312
     - 0.513
     - 0.068
   * - low-power revision
     - 0.662
     - 0.436
     - 0.243
   * - 64-line derivative
     - 2.562 (fails, 58 endpoints)
     - 1.211 (fails, 177 endpoints)
     - 0.470

  The revision's placement miss of ``runs/22`` is gone. The released 1.1
  misses at crop-engine lane registers and the 64-line derivative at
  scan-enable pins of crop-engine registers; all are listed in
  ``signoff/pending``, no attempt was made on them, and no band was widened.
- View checks: the released 1.1, compact, revision and 64-line views pass
  every check (the revision's ring inputs now +0.1 ps). The grade's Liberty
  views time ``ring_capture``'s setup 12.3, 12.9 and 13.2 ps looser than
  the flat block at the slow, typical and fast corners against 10 ps, 2
  items at each corner, listed as ``views_130_timing_model``.
