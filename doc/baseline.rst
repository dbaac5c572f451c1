IHP SG13G2 baseline
===================

bellingham-dpc is our first block in IHP SG13G2, with about 26,600 logic
cells and ten kit SRAMs placed flat, closing 115 MHz at the slow corner. Its kit
set-up, cell lists, layer RC, margins, routing settings, spare cells and ECO
stage are the starting set for the next SG13G2 blocks. These notes say what
each file holds, which values belong to the kit and can be taken as they are,
and which were fitted on this block and must be fitted again. Figures are from
the closing run, which signed off the layout of release 1.0 (commit
``6b3975f``'s content, ``runs/13_closing.rst``), unless a row names another
run.

Kit set-up
----------

``flow/setup.tcl`` (``make setup``) builds ``build/kit/`` from the kit in
``$PDK_ROOT/ihp-sg13g2`` at every build, so nothing of the kit is copied into
the repository. It only removes choices or tightens them, and the kit's own
decks therefore still apply to our layout. Make reruns it when the script, the
lists or the standard-cell release notes change (rev0.1.4 here).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kit item
     - What the set-up does with it
   * - standard-cell Liberty, slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - copied into ``build/kit/lib`` with ``dont_use : true`` added to each
       cell of ``dont_use.txt`` that the kit does not already bar. The kit
       bars 11 cells itself, among them the fill, decap and diode cells and
       both clock gates. Nothing else in the copies differs from the kit.
   * - SRAM Liberty of the macros in ``macros.txt``
     - copied unchanged, after a check that they use ns and pF like the
       cells. The fast corner is the kit's fast_1p32V_m55C, the nearest to
       the cells' -40 C.
   * - technology and cell LEF, cell and SRAM GDS, Verilog models, OpenRCX
       rules
     - used in place. Sign-off also reads the kit's own technology LEF.
   * - scan flops
     - each plain flop (``sg13g2_dfrbp_1/2``, ``sg13g2_dfrbpq_1/2``) must
       have its scan twin (``sg13g2_sdfrbp*``) for the swap after the
       floorplan, or the set-up fails.
   * - lists
     - every entry must name a cell that is in each Liberty corner and in the
       cell LEF, with a reason. A cell may not be both barred and listed for
       a job, and ``clock_cells.txt`` must name exactly one clock gate.

The set-up writes ``build/kit/kit.tcl``, which every stage sources: paths,
corner names, the site (``CoreSite``), the lists, tie cells, fill cells
(``sg13g2_fill_1`` to ``_8``), the antenna diode (``sg13g2_antennanp``), the
lockup latch (``sg13g2_dllrq_1``) and the names of the RC and track files.
Synthesis bars ``dont_use.txt`` and ``synthesis_dont_use.txt`` together. The
layout stages bar ``dont_use.txt`` only.

All of the set-up is general to the kit. Only ``macros.txt`` names this
block's SRAMs.

Cell lists
----------

The lists are in ``flow/lists/``, one cell a line followed by its reason.
Apart from ``macros.txt`` and the counts of ``spare_cells.txt``, the reasons
are the kit's or the flow's, not this block's, so the lists carry over as
they stand.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - List
     - Cells
     - Reason and use
   * - ``dont_use.txt``
     - ``sg13g2_sdfbbp_1``, the three-state drivers and inverters,
       ``sg13g2_sighold``, the latches, ``sg13g2_lgcp_1``
     - barred in every step. The scan flop with set and reset is obsolete
       (kit release notes, rev0.1.3). The block has no three-state net and the
       equivalence reference refuses z. The RTL has no latch, so an inferred
       latch stops synthesis. ``sg13g2_dllrq_1`` is kept for the lockup
       latches, which scan stitching places itself. The gate without a test
       enable could not be held open in scan shift.
   * - ``synthesis_dont_use.txt``
     - ``sg13g2_sdfrbp_1/2``, ``sg13g2_sdfrbpq_1/2``,
       ``sg13g2_dlygate4sd1_1`` to ``sd3_1``
     - barred in synthesis only. Scan flops come from the swap after the
       floorplan, so synthesis never uses SCE and SCD as a data mux. Delay
       cells are left to hold repair.
   * - ``clock_cells.txt``
     - ``sg13g2_buf_16`` (root), ``sg13g2_buf_8``, ``sg13g2_buf_2``,
       ``sg13g2_slgcp_1`` (the only clock gate)
     - cells allowed on clock nets. The tree builder leaves out
       ``sg13g2_buf_2``, whose leaves reached 112 ps of slew and added about
       0.1 ns of latency (``runs/03_clock_tree_routing.rst``). The gate's SCE
       holds the clock running while ``scan_en`` is high. The kit bars the
       gate, so only the ``dpc_clock_gate`` wrapper places it.
   * - ``hold_buffers.txt``
     - ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd3_1``
     - about 0.10, 0.16, 0.20 and 0.33 ns each at the fast corner. The
       largest is for the SRAM inputs, which need up to 1.05 ns of hold.
   * - ``macros.txt``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
       ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - this block's SRAMs. A new block lists its own.
   * - ``spare_cells.txt``
     - one spare group, with a count for each cell: inverters, a buffer,
       NAND2, NOR2, AND2, AOI21, OAI21, MUX2, XOR2, XNOR2 and two scan flops
       (``FLOP``)
     - the cells of a metal-only change, placed after global placement
       (below)

``hold_buffers.txt`` documents the cells that hold repair uses, and no stage
restricts repair to it. The set-up checks the list and writes it into
``kit.tcl``, but repair chooses among all cells that are not barred. In the
closing run it added 584 ``sg13g2_buf_1``, 11 ``sg13g2_dlygate4sd1_1``, 68
``sd2_1``, 326 ``sd3_1`` and one ``sg13g2_buf_2``. Some port buffers are
delay cells as well, so the routed netlist holds 49 ``sd1_1``, 110 ``sd2_1``
and 338 ``sd3_1`` in all. A new block should check its own routed netlist
against the list.

Spare cells
~~~~~~~~~~~

From release 1.1 ``flow/gplace_spares.tcl`` places spare groups after global
placement and before the scan chains are stitched, so that a logic change
after hand-off can be made in metal alone (``doc/spare_cells.rst``). Every
group holds the cells of ``spare_cells.txt``, 18 gates and two flops, and
``flow/settings.tcl`` sets how many groups there are and where they go. The
stage checks that each listed cell is in the library. The set-up does not
read the list.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Setting
     - Value
     - Scope
     - Reason
   * - group contents
     - ``spare_cells.txt``, 3 MUX2 and 3 XOR2 among 18 gates
     - flow
     - a starting point. The mix suits a new status field or counter, and
       the high-water mark of release 1.1 set the MUX2 and XOR2 counts
   * - spare flop
     - ``sg13g2_sdfrbpq_1`` (``spare_flop``)
     - kit
     - the scan twin of ``sg13g2_dfrbpq_1``, which the scan swap also
       places
   * - ties
     - every input tied low, a flop's reset tied high, at most 8 inputs on
       one tie cell
     - kit
     - 8 is the Liberty's default fanout limit
   * - gates and ties
     - kept from repair (dont-touch), outputs open
     - flow
     - placement repair, the tree, timing repair and routing leave them as
       placed
   * - spare flops
     - on their domain's clock tree and in the scan chains from the base on
     - flow
     - an ECO then moves only a flop's data input and reset, and leaves
       the trees and chains that sign-off freezes as they are
   * - number of groups
     - 34 (``spare_groups``), 680 cells, 2.6% of the 26,561 logic cells
     - block
     - bounded by the floorplan check's utilization band of 52 +- 1%
       (``doc/spare_cells.rst``)
   * - weights
     - 4 for a register of ``u_fifo``, ``u_axis_out``, ``u_counters``,
       ``u_ring``, ``u_ring_config`` or a port, 1.5 for the column between
       the line buffers and the FIFO macros (``spare_register_weight``,
       ``spare_register_units``, ``spare_column_weight``)
     - block
     - the registers and the column that a change at this block's
       interfaces touches
   * - groups for the slower clocks
     - at least 2 with ``link_clk`` flops and 2 with ``ring_clk`` flops
       (``spare_domain_groups``)
     - block
     - this block's clocks. A new block names its own.
   * - tile
     - 150 um (``spare_tile``)
     - block
     - the groups are shared out over tiles of this size, 16 by 12 on this
       core

A new block keeps the contents as a first set and changes the counts to
the changes that it expects. It derives the number of groups from its own
utilization margin and sets the weights from its own interfaces. The spare
flops go on the tree and into the chains whatever the block.

Layer RC
--------

``flow/rc.tcl`` sets the per-layer and per-via RC with which synthesis,
placement, the clock tree and global routing estimate parasitics. It has three
parts:

- a table of nominal resistance and capacitance per um for Metal1 to Metal5,
  which ``scripts/rc_fit.py`` (``make rc-fit``) writes. Metal1, which global
  routes leave unused, keeps the value that ``scripts/rc_from_rules.tcl``
  takes from the kit's OpenRCX rules.
- via resistances from the technology LEF, and the layers that stand for
  wires before routing (signals Metal2 and Metal3, clocks Metal4 and Metal5),
  which take the mean of their layers' values.
- corner factors on capacitance, 1.12 at slow, 1.00 at typical and 0.88 at
  fast, with resistance unchanged. The kit's OpenRCX rules are nominal only,
  and sign-off scales the extracted capacitance by the same factors, so each
  stage prices its wires at a corner as sign-off's extraction does
  (``runs/11_corner_rc.rst``). A session with one corner takes the slow
  factor, and so does synthesis, which has no corners.

The fit takes a routed layout of the block and its nominal OpenRCX extraction
(``make rc-compare``). Probes price each net's global route one layer at a
time, clock nets included, and time the 100 worst setup paths again with each
capacitance and resistance of Metal2 to Metal5 raised by 10%, so that each
arrival can be taken as linear in the values. The fit starts from the least
squares values, in relative error, over every net of 100 um or more, and a
second pass leaves out the nets more than 30% off after the first. It then
moves one layer's capacitance at a time to where the most nets fall within
10%, over the range in which each of the 100 paths stays within 4.8% in delay.
The bound sits under the check's 5% to leave room for the error of the
slopes. Resistance stays at its least squares value, and the fitted via
resistance is reported but not adopted, because the technology LEF gives it
(``runs/10_rc_classes.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Layer
     - R (ohm/um)
     - C (fF/um, nominal)
     - Source
   * - Metal1
     - 0.688
     - 0.133
     - kit's OpenRCX rules
   * - Metal2
     - 0.631
     - 0.130
     - joint fit over 7,912 routed nets of layout B in
       ``runs/11_corner_rc.rst`` (``make rc-fit``)
   * - Metal3
     - 0.693
     - 0.147
     - joint fit, as above
   * - Metal4
     - 0.615
     - 0.164
     - joint fit, as above
   * - Metal5
     - 0.452
     - 0.134
     - joint fit, as above

The specification holds the estimate to OpenRCX on this block, with 90% of
the nets over 100 um within 10% in capacitance and the 100 worst setup paths
within 5% in delay (``make rc-check``, at the nominal corner).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``make rc-check``, closing run
     - result
     - target
   * - nets over 100 um within 10% in capacitance
     - 48.2% of 7,765 (median -3.0%)
     - 90%, open
   * - 100 worst setup paths within 5% in delay
     - 100, worst +2.04% (an SRAM read into ``u_line_buffer.u_read_path``)
     - 100, passes

The capacitance target was missed with every set of values we tried
(``runs/05_rc_fit.rst``, ``runs/10_rc_classes.rst``). The error of a net
follows the share of its capacitance that couples to neighbours in the
detailed route, from +14% on average for nets with free neighbours to -25%
for crowded ones. A value per layer priced on global routes cannot follow
that, because global routes do not tell which wires will get neighbours.

The method, the Metal1 and via values and the corner factors are general to
the kit. The Metal2 to Metal5 values depend on how densely this block's
wiring packs, so a new block fits its own on its first routed layout. Until
then it can start from ours, or from the kit's rules at minimum width with
free neighbours (``scripts/rc_from_rules.tcl``, 0.44 ohm/um and 0.15 to
0.17 fF/um). The kit's rule values kept the delay target on the layout of
``818218f`` but not on that of ``898b16d`` (3 paths outside 5% and 43.5% of
the nets within 10%, ``runs/10``).

Guard bands and hold margin
---------------------------

``flow/margins.tcl`` holds a setup guard band for each stage and the hold
margin. The clock tree and global routing repair setup to their bands
(global routing only when its worst slack is under the band or hold fails),
placement only reports its band, and every stage lists the endpoints below
its band. ``make guard-bands`` (``scripts/guard_bands.py``) times the
extracted final layout with the nominal extraction scaled by 1.12, as
sign-off does, and holds the bands to two rules:

- no endpoint that meets its global-route band fails after extraction
- among the 1,000 endpoints worst after extraction, no endpoint loses more
  slack than the stage's band, the loss being its slack at that stage less
  its slack after extraction

An endpoint of those 1,000 that a stage did not time fails that stage's
table, because its loss cannot be known. The same script proposes a band for
each stage from the same endpoints and prints the three largest losses on one
line.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Stage
     - Band (ns)
     - Derivation and result
   * - placement
     - 1.80
     - the largest loss after placement among the 1,000 worst endpoints, over
       the two layouts placed with the fitted wire values (1.799 ns, layout D
       in ``runs/11``). The largest losses are at reset pins and clock-gate
       enables, whose paths the tree reshapes. The closing run's check
       proposes 1.114 ns, set by the enable of a crop engine's record clock
       gate.
   * - clock tree
     - 0.85
     - the largest loss from the tree on the same two layouts (0.845 ns). The
       band is also the tree's repair margin. The closing run's check
       proposes 0.834 ns.
   * - global route
     - 0.80
     - the largest loss from global route (0.758 ns, layout E), at one SRAM
       data input (``u_fifo.u_ram1``, ``A_DIN[16]``) behind a weak gate whose
       routed net came out at 1.8 times its estimate. The next loss was
       0.33 ns. In the closing run none of the 28,187 endpoints that met
       0.80 ns failed after extraction (worst slack +1.534 ns), and the check
       proposes 0.758 ns.
   * - hold, every stage
     - 0.10
     - the SRAM inputs need up to 1.05 ns of hold (kit Liberty), and global
       routing took back up to 0.08 ns of the margin (from +0.100 ns after
       the tree to +0.068 ns in ``runs/03_clock_tree_routing.rst``). The
       closing run's worst hold after extraction is +0.102 ns at the fast
       corner.

Layouts D and E kept over 1.1 ns of worst setup slack, so the bands hold only
what endpoints with that much slack lost. The bands belong to this block and
must be derived again from a new block's own runs. The hold margin follows
from the kit's SRAMs and carries over to blocks that use them.

Tracks
------

``flow/tracks.tcl`` puts the tracks of Metal1 to Metal5 on the cell grid in
both directions, every 0.48 um across the sites and every 0.42 um along the
rows, from the origin. In the preferred direction these are the technology LEF's
pitches (0.42 um on the horizontal Metal1, Metal3 and Metal5, 0.48 um on the
vertical Metal2 and Metal4). The LEF's single pitch per layer would put the
cross tracks off the cell grid, which roughly tripled the router's time when
the flow was set up (no run record). TopMetal1 and TopMetal2 keep the LEF's
tracks. This is general to the kit.

Global routing
--------------

Signals and clocks route on Metal2 to Metal5, with Metal1 for pin access
only. TopMetal1 carries the supply straps and TopMetal2 is left to the chip.
``flow/groute.tcl`` reduces the capacity of each layer as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Layer
     - Reduction
     - Why
   * - Metal2
     - 0.30
     - the pins crowd it. The 0.65 that other IHP blocks of this size used
       left 17 tracks of overflow at the line buffer channel mouths and in a
       FIFO channel (``runs/03``). 0.40 routed at commit ``c4abf4a`` but left
       one track over at two SRAM pin rows at ``c055ed3`` (``runs/04``).
   * - Metal3
     - 0.25
     - it carries the SRAM buses along their channels. 0.5 overflowed with
       Metal2 in ``runs/03``, and 0.30 was cut with Metal2 in ``runs/04``
       (trial c). The pin-row overflow cleared only once the double-spaced
       clock rule was kept to the root nets (trial e).
   * - Metal4, Metal5
     - 0.15
     - unchanged since the flow was set up
   * - antennas
     - 30%
     - diodes go in against the LEF ratios less 30%, because detailed
       routing can add metal later

The Metal2 and Metal3 values were cut for this block's SRAM channels and pin
rows. A block with the same SRAMs should start from them, and a block without
macros can start from the lighter cuts. The stage fails on any overflow, and
the congestion picture shows where it lies.

Clock tree and routing
----------------------

In the table, "kit" marks a value that follows from the kit's cells or
macros, "flow" one of our methods that carries over, and "block" one that
this block's timing set.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Setting
     - Value
     - Scope
     - Record
   * - tree buffers
     - ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8``
     - kit
     - ``runs/03``
   * - sinks per leaf buffer
     - 8, the Liberty's default fanout limit
     - kit
     -
   * - buffer distance
     - 1,000 um, a loose bound (200 um gave 30 levels and 3.9 ns of latency)
     - flow
     - ``runs/03``
   * - double-spaced rule
     - root nets only, SRAM clock wires at the default rule
     - kit
     - ``runs/04``
   * - skew bound
     - 0.15 ns
     - block
     -
   * - SRAM clock pins
     - 0.3 to 0.6 ns ahead of the mean register leaf, aim 0.45 ns
     - block
     - ``runs/03``, ``runs/07``
   * - tree after it is built
     - every cell that drives a clock net kept as built
     - flow
     -
   * - detailed routing
     - Metal2 to Metal5 with the LEF's rules
     - kit
     -
   * - fill
     - ``sg13g2_fill_*`` only
     - kit
     -
   * - placement density
     - 0.55
     - block
     -
   * - scan
     - flops swapped after the floorplan, stitched by location after global
       placement, ``sg13g2_dllrq_1`` at each change of clock domain, every
       chain ending in the clock domain of the scan outputs
     - flow
     - ``runs/06``

The SRAM clock offset follows from this block's read path (6.6 ns of SRAM
access in the 8.695 ns period), but the way the pins are hung on an early
tap is general. Since release 1.2 the advance is a window of minimum, aim
and maximum for each group of SRAM clock pins (``sram_advance`` in
``flow/settings.tcl``, read by the tree stage and the offset check), so that
a block can trade an SRAM's read against its inputs per group. The kit's decap cells are left out because they break Metal1
spacing (M1.b) next to some cells.

ECO stage
---------

``flow/eco.tcl`` is the stage for a metal-only change after hand-off
(``make eco``, ``doc/eco.rst``). It runs on the routed base database
(``route.odb``) with a change list, and the final stage then takes over as it
does for the base. The stage:

- resolves every source of the list on the base before it changes anything,
  registers by their RTL names and inputs by their port buffers,
- finds the free spares by their tie nets and a spare flop's clock by
  tracing its tree back to a port,
- gives each new cell the nearest free spare of its kind to the mean place
  of the base cells that it joins,
- joins the spares between the start and the end of the router's
  incremental global route, removes the wires of every net that gains or
  loses a pin, and routes those nets again with the rest of the layout in
  place,
- stops on any DRC marker of the detailed router, and reports each entry's
  spare and the worst paths through the changed cells.

No cell is added, moved, resized or removed, and the fill stays as placed.
The stage is general to the kit and the flow. It needs the spare groups of
the base (above) and finds everything by query, so it carries over as it
stands. Two things belong to each block and each change:

- the capacity cuts of ``flow/groute.tcl`` are repeated in it, so a block
  that changes them must change both,
- the change list and the patches live in ``eco/NAME/``, and each change
  has its own sign-off configuration, with the base frozen and new crossing
  entries where its flops cross clocks.

For the high-water mark of release 1.1 the stage joined 57 spares, 47 gates
and 8 flops of the change list and 2 buffers for nets at their fanout limit,
each at most 319 um from its aim, and the router left no DRC marker (``build/dpc_eco/reports/eco_high_water.rpt``,
``runs/16_eco_high_water.rst``).

Speed grades and a fixed slot
-----------------------------

Release 1.2 lays the same function out again at a faster core clock into the
slot of the first layout. The pieces carry over to any block that needs a
second grade or a fixed outline:

- the core period in one constraint file per grade
  (``constraints/dpc_period.sdc``, ``constraints/dpc_130_period.sdc``), from
  which the mode and flow files derive every figure that follows it (setup
  uncertainty, crossing bounds, test-pin budget, reset bound);
- a grade's settings folder (``flow/grade_130/``), which ``flow/settings.tcl``
  and ``flow/margins.tcl`` read last, so that a grade restates each figure
  that follows the period with its reason, and whose files enter only the
  grade's build stamps;
- a slot reference written once from the released layout
  (``scripts/slot_reference.py``, ``flow/slot/dpc_slot.txt``), from which the
  floorplan takes every pin instead of the pin placer
  (``flow/slot/pins.tcl``), and a check of any layout against it
  (``scripts/check_slot.py``);
- delay cells beside reset synchronizer stages (``reset_sync_inputs``), which
  the flow's constraints otherwise leave to placement.

What binds the faster grade, and the reason for each of its figures, is in
``doc/grade_130.rst``.

Values of this block
--------------------

``flow/settings.tcl`` holds the floorplan and grid, which a new block derives
again from its own data flow. For reference:

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Setting
     - Value
     - Record
   * - line buffer channel
     - 70 um
     - 60 and 64 um overflowed Metal3 at the mouths (``runs/02_floorplan.rst``)
   * - FIFO channel, gap to the east core edge
     - 60 um, 40 um
     - flush with the core edge, Metal2 overflowed (``runs/02``)
   * - macro halo, soft blockage at channel mouths
     - 40 um, 40 um
     - specification
   * - pass-through corridor, stage regions
     - 80 um at x = 1,200 um, 80 x 200 um
     - ``runs/02``
   * - core
     - 2,390.4 x 1,708.6 um, fixed from commit ``818218f``
     - 52% at the first three-engine synthesis (``runs/04``)
   * - Metal5 straps, over the SRAMs
     - 2.2 um every 37.8 um (ten rows), every 22.68 um
     - IR drop 0.09% and Metal1 at 22% of its DC limit in the closing run
   * - TopMetal1 straps
     - 6 um, each net every 75.6 um
     - as above

The grid has a wide margin on both limits, so a block of similar power
density can start from it.
