Line numbers: failed attempts read in order
==========================================

A fault of the errata's line numbering was seen at the ports at 115 MHz
core, 100 MHz link and 20 MHz ring clocks, on release 1.1's sources with the
errata and on the 64-line derivative's, in the simulator with a plain
testbench at the top ports. This record gives its cause, the mend, the tests
that fail without it, the equivalence that keeps the layouts, and the
sign-off of the mended sources.

The fault
---------

Lines 80 cycles apart from power-on, all three planes at skew 0, 32
consecutive beats with sol on the first and eol on the last. In line 3 two
planes sent their first beat without sol and the third plane's came with a
sol:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Line 3's first beats
     - Simulation of the RTL
     - Interface (Line numbers)
   * - (a) ref in t, test in t+1, diff in t+2 with sol
     - test's attempt fails, counts a framing error and drops its line;
       diff's sol takes number 3
     - test's attempt takes number 3 beside ref's failed one
   * - (b) diff in t, test in t+1, ref in t+2 with sol
     - the same
     - the same
   * - (c) ref in t, test in t+9, diff in t+10 with sol
     - test's attempt takes number 3; the RTL assertion "line number
       issued to one plane's attempt without a fresh sol" fires
     - ref's failed attempt is 9 cycles back, so test's fails and diff's
       sol takes number 3
   * - (d) test in t, ref in t+1, diff in t+2 with sol
     - ref takes number 3
     - the same

Cause: ``dpc_line_numbers`` assigned each plane's ``tried`` flag (a failed
attempt in one of the last 8 cycles) and, in the same pass of one
``always_comb`` loop, each plane's ``issue_ok`` from all three flags. For
plane p, the flag of a plane later in the loop (test 0, ref 1, diff 2) was
read before the block wrote it, so simulation took the value of the block's
previous evaluation, a cycle old: plane p saw a later plane's failed attempt
in cycles t-9 to t-2 instead of t-8 to t-1. Synthesis warned that the
block read a variable before writing it, and took the value the block
writes, so the netlists kept the interface's rule and the RTL did not.

The mend
--------

``eco/errata/tried_rtl.patch`` writes ``tried`` in an ``always_comb`` block
of its own, ahead of the block that computes ``issue_ok``. It applies after
``rtl.patch`` and after ``lines64_rtl.patch``, so all five configurations
that carry the errata take it; the rule is unchanged.

A search for the same fault elsewhere: the synthesis logs of all six
configurations at ``fcaea16`` held that warning only at this line, in the five
configurations with the errata; the frozen RTL of 1.1-base and the other
patches gave none, and the testbench and model have no combinational
blocks. With the mend no synthesis log holds it. The synthesis step now
fails when its log does (``tools/README.rst``); ``make synth-log-cases``
shows it failing on the warnings of ``fcaea16`` and passing on the mended
sources' log, and ``make eco-check CHECK=synth`` on a copy without the mend
stopped at that line.

Tests
-----

``line_recovery`` grows from eleven fault cases to fifteen, each from its
own power-on, with one record on each of rows 0 to 13 and the lost rows,
framing counts and last line number given by hand. The record on row 4
carries row 3 as the 15th row of its patch, so the patch data shows which
planes wrote line 3.

.. list-table::
   :header-rows: 1
   :widths: 46 12 16 26

   * - Input (lines 80 cycles apart, line 3)
     - Rows lost
     - Framing (test, ref, diff)
     - Why
   * - 11: ref in t, test in t+1, diff in t+2 with sol
     - 3
     - 0 1 0
     - ref fails alone; test takes 3 beside it; diff joins
   * - 12: diff in t, test in t+1, ref in t+2 with sol
     - 3
     - 0 0 1
     - diff fails alone; test takes 3; ref joins
   * - 13: ref in t, test in t+9, diff in t+10 with sol
     - 3
     - 1 1 0
     - ref and test each fail alone; diff's sol takes 3
   * - 14: test in t, ref in t+1, diff in t+2 with sol
     - 3
     - 1 0 0
     - test fails alone; ref takes 3; diff joins

On copies with every errata patch but ``tried_rtl.patch`` (``make
errata-tried-before`` and ``make errata-tried-before-lines64``) the run
fails on both chains with 40 failed checks: cases 11 and 12 count a framing
error in test and send row 3 of the test plane with old pixels in the
patches of rows 4 to 13, case 13 fires the RTL assertion, counts no error in
test and sends test's line 3, and case 14 then reads the old pixels that
case 13 left in test's slot 3 where the model holds older ones. Both
targets end ``1 of 1 runs fail``. ``make errata-bench-before`` (the frozen
RTL) still fails 3 of 3 on both chains.

With the mend, the twelve bench runs pass on release 1.1's sources, on the
grade's at 7.692 ns, on the revision's and on the 64-line derivative's, and
random runs with seeds 2 to 7 pass on release 1.1's and the 64-line
derivative's sources.

Layouts stay
------------

The mended sources synthesize to netlists equal byte for byte to those of
``fcaea16`` in all five configurations (and 1.1-base's is unchanged), so
every layout stage reads the same input. ``make eco-check``, ``grade-check``,
``compact-check``, ``lp-check`` and ``lines64-check`` with ``CHECK=equiv
STAGE=final``, on the final databases of the recorded run of ``fcaea16``
against the mended sources, each ended::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

in 14 to 17 s each. The layouts of ``fcaea16`` therefore stay; the
metal-only ECO's scripts stay in the tree and run at ``a3c4c99``, as before.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``ab9a682``
beside the lock folder, with an empty home folder, started at 02:58 UTC.
The layouts were built from synthesis (about 20 minutes), then the
sign-offs ran three at a time. CI ran beside them from 05:55 to 07:15
(the released 1.1's and the grade's last checks, the compact derivative's,
and the revision's and the 64-line derivative's first 70 minutes), with its
processes marked to be the first the kernel stops if memory ran out; none
was stopped. The synthesized netlists, final DEFs and final
netlists of all six configurations equal those of the recorded run of
``fcaea16`` byte for byte.

::

   SIGNOFF PASS dpc: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS dpc_130: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS dpc_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS dpc_compact: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS dpc_lp: 31 passed; not applicable: rebuilt, levels, record

The 64-line derivative's sign-off, started at 06:07, was still running
when this record was written (at its fault checks at 08:42); its verdict
is not in it, nor are the project and view checks that follow the
revision's sign-off and its own. On ``ab9a682`` CI's lane ran sign-off's
bench, coverage and mutant checks on the 64-line derivative, and passed.

The check summaries are in ``runs/signoff_ab9a682*.txt``, written by
``scripts/signoff_summary.py`` from each run's ``report.json`` and the
verdict line of the make run's log; each of the five runs holds the same
checks and item counts as on ``fcaea16``. ``runs/signoff.csv`` came out
unchanged: every figure of their five rows is that of ``fcaea16``
(``runs/23``).

The project and view checks that follow each sign-off gave, on the four
layouts, the results of ``runs/23``, figure for figure:

- Scan shift on the placed and final netlists, the four-state reset, the
  SRAM clock offsets and the grid's current density pass.
- The RC check's capacitance part fails on each, as listed: 47.4%
  (1.1-base), 49.2% (released 1.1), 49.8% (grade), 48.5% (compact),
  against 90%; the delay part passes.
- Guard bands: 1.1-base loses 2.121 ns from placement (24 endpoints over
  its 1.80 ns band) and the released 1.1 0.931 ns from the tree stage (18
  over 0.85 ns); every other band of the four holds. Both are listed in
  ``signoff/pending``; no band was widened.
- View checks: the released 1.1's and the compact derivative's views pass
  every check. The grade's Liberty views time ``ring_capture``'s setup
  12.3, 12.9 and 13.2 ps looser than the flat block at the slow, typical
  and fast corners against 10 ps, 2 items at each corner, listed as
  ``views_130_timing_model``.
