Engine count at the first synthesis
===================================

``NUM_ENGINES`` is the only sizing parameter. We synthesized the full RTL at
1, 2 and 3 engines at the slow corner (``make synth NUM_ENGINES=n`` at commit
``c055ed3``) and ran the workload and burst runs of the testbench on each
value in Verilator.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - cells
     - logic cells (no buffers, ties, SRAMs)
     - registers
     - area with SRAMs (um2)
     - ``patches_per_kline``
     - ``burst_late_drops``
   * - 1
     - 19,005
     - 17,630
     - 5,599
     - 1,901,376
     - 1000
     - 0
   * - 2
     - 24,190
     - 22,130
     - 7,185
     - 2,015,016
     - 1135
     - 0
   * - 3
     - 28,761
     - 26,436
     - 8,769
     - 2,123,418
     - 1135
     - 0

All three values meet both throughput goals. One engine sits exactly on the
goal of 1000 patches per 1000 lines, because a lone engine spends 48 read
cycles and waits for its last beats before it takes the next record. Two and
three engines reach the FIFO write port's limit and give the same figure.

We set ``NUM_ENGINES`` to 3, the value nearest the specification's estimate
of 30,000 cells among those that meet both goals (DR-10). The third engine
adds about 4,600 cells and no throughput in these two runs.

The register count is about 50% above the plan's 5,700. The three row slots
of each engine (3 x 3 x 128 bits) and the sorted queue (32 x 48 bits) make
most of it.
