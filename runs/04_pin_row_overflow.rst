Overflow at the SRAM pin rows
=============================

After the FIFO realignment fix (commit ``c055ed3``) the same floorplan that
had routed at commit ``c4abf4a`` stopped at global route with overflow. The
stage fails on any overflow, so the run ended there.

::

   groute: overflow of 3 tracks on 2 gcell edges
   capacity:4 usage:6  bbox = (590.4, 518.4) - (597.6, 525.6)
   capacity:5 usage:6  bbox = (2001.6, 532.8) - (2008.8, 540.0)

Both gcells lie directly under an SRAM pin row, the first below the
difference plane's even bank, the second below FIFO macro 2. The macro edge
and its pins take most of the vertical tracks there, and each overflowed edge
carried a clock net with the tree's double-spaced rule (an SRAM clock stub
and, after the second change below, the trunks ``clknet_0_core_clk`` and
``clknet_3_0__f_core_clk``).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
   * - a
     - pin buffer of the SRAM clock 20 um into the channel
     - 3 tracks, 2 edges (no change, reverted)
   * - b
     - 10 um placement keep-out along every SRAM pin row
     - 6 tracks, 6 edges (reverted)
   * - c
     - Metal2 cut 0.40 to 0.30, Metal3 0.30 to 0.25
     - 2 tracks, 2 edges
   * - d
     - c, and the SRAM clock stubs at the default rule
     - 2 tracks, 2 edges, moved to the trunks beside them
   * - e
     - d, and the double-spaced rule on the root nets only
     - 0

Trial e is in the flow. The keep-out of trial b pushed the tie cells of the
SRAMs' test pins away from the row, and their longer stubs crossed more
gcell edges. Detailed routing of trial e took about 10 s and left no router
marker. Setup at global route stayed at +1.61 ns and hold at +0.043 ns (fast
corner, estimated), against +1.60 and +0.068 before.
