Surviving mutants
=================

The mutant check of the passing sign-off run (commit ``898b16d``) caught
86.7% of the mutants over all modules and 80% of those in control logic,
above the bars, and left eight survivors. We answered each with a better test
where the specification promises something that the mutant breaks, and
argued the rest. Each mutant was applied to a scratch copy of the RTL and run
without assertions, as the check does.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - survivor
     - mutant
     - outcome
   * - 8
     - ``dpc_ring.sv:140``, the value after ``SNAP_DROP`` stuck at 1
       (``snap_pending``)
     - Caught by ``+test=ring``. The ring keeps asking for new snapshots, so
       later counts reach the segment. The bench now takes its upper count
       bound when the snapshot must have arrived and holds one capture for
       60 ring cycles before the shift.
   * - 10
     - ``dpc_bank_arbiter.sv:57``, bit 1 of the granted engine stuck at 0
     - Caught by ``+test=records``. The round robin then remembers engine 0
       instead of engine 2, and engine 0 waits while 1 and 2 take turns.
       A new phase sends 12 records on one old row on a quiet block and
       bounds the first patch's time to TLAST (3,251 ns, the RTL takes
       1,908 ns, the mutant 4,578 ns).
   * - 23, 92
     - ``dpc_crop_engine.sv:407``, the reset or abort of ``cursor`` and
       ``prefer``
     - No output changes. Both registers are loaded again at every record
       and are read only while the engine is busy.
   * - 28, 104
     - ``dpc_crop_engine.sv:406`` and ``:225``, engine 2's parity preference
       inverted or stuck
     - Only the order of engine 2's reads changes. A late-limit phase of
       ``+test=records`` (records dispatched when the newest line is
       bottom + 14, on burst-written lines) still reads every row before its
       rewrite, and throughput is set by engines 0 and 1.
   * - 90
     - ``dpc_line_numbers.sv:65``, the wrap detection of the line counter
     - Not reachable in a short run: the counter wraps after 65,536 lines,
       36.5 ms of simulated time, about six minutes of simulation.
   * - 107
     - ``dpc_ring_config.sv:35``, ``settle`` never reset
     - Caught in four-state simulation only, where every run with a core
       reset fails because ``rec_ready`` does not rise. In two-state
       simulation the core then loads the ring's current configuration
       without asking again, and ``rec_ready`` only rises sooner, which the
       specification does not bound.

After the new tests (commit ``2936978``) the check of
``signoff run --only lock,design,bench,coverage,mutants,gatesim,faults``
leaves six survivors (23, 28, 90, 92, 104, 107). Bench, coverage, the
record-stage fault and gate-level simulation on the netlists of ``898b16d``
pass again (``SIGNOFF PARTIAL``, 7 passed).
