Spare cells
===========

From release 1.1 the base layers carry spare gates and flops, so that a
logic change after hand-off can be made in metal alone. The spares are placed
by the layout flow, not by the RTL, which stays as released. This note gives
the set, its size, where it goes and how the flops are clocked and scanned.
The ECO stage that uses them is described in ``doc/eco.rst``.

The set
-------

The spares come in groups, and every group holds the same cells. The list is
``flow/lists/spare_cells.txt``, with a reason on each line.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Per group
     - Used for
   * - ``sg13g2_inv_2``
     - 2
     - polarity and the inverted select of a mux
   * - ``sg13g2_buf_4``
     - 1
     - a second driver where a change adds loads to a net near the fanout
       limit of 8, such as a branch of a reset tree
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - enables and decodes
   * - ``sg13g2_and2_1``
     - 2
     - enables without an inverter, the first borrow of a compare
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an enable merged into a condition
   * - ``sg13g2_mux2_1``
     - 3
     - the hold mux of a new register, a new source for an existing
       register, borrow chains
   * - ``sg13g2_xor2_1``
     - 3
     - counters, compares and subtracts
   * - ``sg13g2_xnor2_1``
     - 1
     - equality compares
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - new register bits

The mix follows what a change at this block's interfaces looks like. A new
status field or counter is a few registers, each with a hold mux because the
spare flops sit on the ungated tree, plus a compare or an increment, which is
XOR and mux heavy. The change of release 1.1, a 4-bit high-water mark with its
snapshot copy, needs 12 XOR, 17 MUX2, 10 AND2, 5 NOR2, 2 NAND2 and one AOI
with 8 flops, and two buffers where it meets nets at their fanout limit
(``runs/16``). It set the counts of 3 MUX2 and 3 XOR per group.

Size
----

There are 34 groups of 20 cells, 680 cells in all, about 2.6% of the 26,561
logic cells. The bound is the floorplan check's utilization band of 52 +- 1%,
which the block already used to 52.63% at release 1.0. Counting each spare
flop at its plain flop's area, as that check does, a group is 348 um2 with
its six tie cells, 11,800 um2 for the 34 groups, and the placed design reads
52.89% (``make checks`` on 1.1-base). That leaves room for the ordinary growth of a
later netlist, and the 34 groups still hold about six changes of the size of
the high-water mark.

Placement
---------

``flow/gplace_spares.tcl`` runs in the global placement stage, after the
placer and before the scan chains are stitched. It reads where the placer put
the logic and shares the groups out over 150 um tiles in proportion to a
weight:

- every placed cell counts 1,
- a register of the FIFO interface, the counters, the ring and its
  configuration, or one on a port, counts 4,
- a cell between the line buffers and the FIFO macros (the central logic
  column) counts 1.5 times.

Shares are given by largest remainder. A group is placed at the mean place
of its tile's cells and legalized with the rest. The groups' flops take the
clock with the most registers in their tile, and the two tiles with the most
link registers and the two with the most ring registers get a group of their
clock, so that each clock has spare flops beside its logic (4 for link_clk,
4 for ring_clk, 60 for core_clk). The stage writes
``build/dpc/reports/spare_cells.rpt`` with each group's place, weight and
clock.

Every input of a spare gate and the data input of a spare flop is tied low
through a tie cell, at most 8 inputs on one tie, and a flop's reset is tied
high. Outputs stay open. The gates and the tie cells are kept from repair
(dont-touch), so placement repair, the tree, timing repair and routing leave
them as placed. The flops are not marked, since the tree builder must be free
to clock them. They appear in the netlist view like any other cell.

Clock and scan of a spare flop
------------------------------

Each spare flop is a sink of its domain's clock tree from the base onward,
joined at the domain's port net before the tree is built, and a link of a
scan chain, stitched with the design's own flops. An ECO then only moves the
flop's data input and reset, so it changes neither a tree nor a chain. The
other ways were worse. A flop left off the tree would need a tree branch in
metal, which changes the tree that sign-off freezes, and one left off the
chains would break coverage of its own logic. The cost is a hold mux for each
new register on a gated clock, since the spares run on the ungated tree.

With the spares the eight chains hold 1,104 and 1,105 flops (0.09% apart),
against 1,096 and 1,097 at release 1.0, and the three lockup latches stay
where they were.

Sign-off of the base
--------------------

The spares need no entry in the sign-off configuration. The equivalence and
RTL checks compare registers by their outputs, and a spare flop drives only
the next flop's scan input, which the scan entry holds in functional mode.
