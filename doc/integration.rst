bellingham-dpc integration notes
================================

The block ``dpc`` is one flat level in IHP SG13G2, with ten SRAM macros
inside, delivered as a hard macro for the tap slot of the front-end ASIC. The chip
holds four copies, one per sensor tap, stacked north-south so that the
neighbour bus passes from one to the next by abutment. Ports and registers
are specified in ``doc/interface.rst``, and the design in ``doc/spec.rst``.

Hand-off views
--------------

``make views`` builds every view from a clean checkout, running the flow
through ``final`` first. ``make signoff`` builds the same and then runs
sign-off on it. The views land in ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - View
     - File
     - Notes
   * - GDS
     - ``dpc.gds``
     - copy of ``build/dpc/final.gds``, with the kit's cell and SRAM layouts
       merged in
   * - LEF abstract
     - ``dpc.lef``
     - outline, pins, and obstructions of the routed block
   * - Liberty
     - ``dpc_slow_1p08V_125C.lib``, ``dpc_typ_1p20V_25C.lib``,
       ``dpc_fast_1p32V_m40C.lib``
     - one per corner, each written in a session with that corner alone,
       from the ``func`` constraints with the clock tree built and ideal
       input slews
   * - netlist
     - ``dpc.v``
     - routed netlist with the scan chains, without fill, decap and diode
       cells
   * - SPEF
     - ``dpc.spef``
     - parasitics extracted with the kit's rules, written with the typical
       views
   * - SDC
     - ``dpc_func.sdc``, ``dpc_mission.sdc``, ``dpc_common.sdc``
     - mission mode, ``dpc_func.sdc`` sources the other two

``dpc_common.sdc`` sources the SDC procedures of the sign-off command for
``at_mean_arrival``, which sets each port delay from the mean clock arrival at
our registers. A chip timing set-up without them must replace that procedure
by the latency it stands for. The scan shift constraints
(``constraints/dpc_shift.sdc``) are not among the views and are taken from
the repository.

The scan chain order is in ``build/dpc/scan_chains.txt`` (chain, flop, clock
domain), written when the chains are stitched after global placement.

The SRAMs in the views use the kit's Liberty for each corner. The fast
corner of the SRAM models is the kit's fast_1p32V_m55C, beside the cells'
fast_1p32V_m40C.

Outline and pins
----------------

The die is 1.4:1, long side east-west, sized from the synthesized netlist at
a utilization of 52% with the macros counted. With three crop engines (the
run of ``runs/04_pin_row_overflow.rst``, RTL of commit ``c055ed3``) the die
is 2,410.56 x 1,731.28 um around a core of 2,390.4 x 1,708.6 um, which starts
10.08 um in from the west and east edges and 11.34 um from the south and
north edges. The outline is fixed in ``flow/settings.tcl`` from commit
``818218f`` on (die area 4,173,354 um2), and the LEF view repeats it.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Pins
     - Layers
   * - west
     - ``pix_test_*``, ``pix_ref_*``, ``pix_diff_*`` at the line buffer
       channels, north to south. ``rec_*``, ``ring_*``, ``core_clk``,
       ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``,
       ``test_mode`` in the south part.
     - Metal3, Metal5
   * - east
     - ``m_axis_*``, ``link_clk``, ``link_rst_n``, mid-height between the
       FIFO pairs
     - Metal3, Metal5
   * - south
     - ``pt_in_valid``, ``pt_in_data[135:0]``
     - Metal2, Metal4
   * - north
     - ``pt_out_valid``, ``pt_out_data[135:0]``
     - Metal2, Metal4

Pass-through abutment
~~~~~~~~~~~~~~~~~~~~~

The pass-through pins are placed bit by bit at the same x on the south and
north edges, so that the north pins of one tap meet the south pins of the tap
above it. They sit in a row of 137 pins, one site (0.48 um) apart, centred on
x = 1,200 um from the west edge of the die: ``pt_in_valid`` first, at
x = 1,166.88 um, then ``pt_in_data[0]`` to ``pt_in_data[135]`` eastward up to
x = 1,232.16 um. Layers alternate between Metal2 (``pt_in_valid`` and the odd
data bits) and Metal4 (the even data bits), and ``pt_out_*`` mirror them
exactly.

The copies must therefore be placed with their west edges at one x, abutting
north to south, in R0. A mirrored copy would reverse the bit order. Each tap
adds exactly two core_clk cycles to the bus.

Between abutting taps the path runs from stage 2 of the lower tap to stage 1
of the upper one with no wire in between. The two port budgets of 4.3 ns add
up to 8.6 ns of the 8.695 ns period, and each block has also kept its own
0.261 ns of uncertainty, so the joined path meets the period as long as the
mean core_clk arrival at the upper tap is no more than about 0.16 ns earlier
than at the lower tap. Hold needs no more than the blocks' own checks, which
assume no external delay.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Port
     - Edge
     - Mission mode
     - Notes
   * - ``core_clk``
     - west
     - 115 MHz
     - asynchronous to the others
   * - ``link_clk``
     - east
     - 100 MHz
     - the link block's clock, asynchronous to the others
   * - ``ring_clk``
     - west
     - 20 MHz
     - the register ring's clock, asynchronous to the others

In scan shift the chip drives all three ports from one 25 MHz tester clock.
The block's shift constraints time the three as one clock arriving at the
three ports together, so the chip must deliver them with matched latency,
within its own hold budget at the ports. Setup uncertainty in mission mode is
3% of each period, and port delays count from the mean clock arrival at the
block's registers. The Liberty views carry the block's own clock insertion
delay.

Each clock should run while its reset is asserted, so that the registers of
the core domain that are reset synchronously clear during the reset and not
only at its release.

Resets
------

``core_rst_n``, ``link_rst_n`` and ``ring_rst_n`` are asynchronous and active
low, each released inside the block through a two-flop synchronizer of its
own domain. The chip must assert all three together at power-on, release
each with its clock running, and hold each low for at least two cycles of its
own clock. It may assert any one alone at any time, and what that does is
specified in ``doc/interface.rst``. Every control output is known from the
assertion of its reset. ``m_axis_tdata``, ``pt_out_data`` and ``scan_out``
have no reset and can be unknown while their valid is low (``scan_out``
outside scan shift), so a chip-level four-state simulation should judge them
only with their qualifier.

The core reset restarts the line count. The detector must restart its row
count from the line marked by ``rec_line0``, which follows every core reset,
and number the following lines as the block does. A detector that keeps its
old row count after a core reset of the tap would see its records dropped as
invalid, or cropped from the wrong lines.

After a link reset the block realigns its FIFO with the link side, and the
patches not yet sent are lost and counted. A packet whose last beat the link
block took before the reset counts as sent. The link block must therefore
treat a link reset as the end of the stream, as AXI4-Stream does.

Register ring
-------------

The four copies sit in the chip's register ring in series, ``ring_dout`` of
one to ``ring_din`` of the next, each adding a 128-bit segment. Each copy is
given its tap identifier through the ring (bits 7:4 of its segment, then
``ring_update``), because the block has no strap pins. The ring master must
keep the 8-cycle wait between ``ring_capture`` and ``ring_shift``.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_en``
     - 1 in scan shift. Every flop takes its scan input, and every clock gate
       is forced open.
   * - ``test_mode``
     - 1 in scan. The reset ports reach the registers directly, bypassing the
       synchronizers, so the tester controls them.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains of equal length (within 5%), one per bit. A chain that
       crosses clock domains passes a lockup latch. ``scan_out`` is tied to
       0 in the RTL and joined to the chain ends in the netlist view.

In mission mode the chip holds ``scan_en`` and ``test_mode`` at 0. The
budget at the test pins is a quarter of the period each way, in both modes.

Power
-----

The supply pins are the block's TopMetal1 straps, 6 um wide and running
north-south across the whole core. VSS straps lie at x = 30.08 + 75.6k um and
VDD straps 37.8 um east of each, at x = 67.88 + 75.6k um. With the
three-engine outline above there are 32 VSS straps (k = 0 to 31) and 31 VDD
straps (k = 0 to 30). One more VDD strap, in pieces from y = 256.4 to
1,467.3 um, lies at x = 2,389.48 um beside the FIFO macros and is also a pin
in the LEF view. The block uses Metal1 to Metal5 for its own grid and
signals, and TopMetal1 only for these straps. TopMetal2 is free over the
whole block and belongs to the chip.

We assumed that the chip's TopMetal2 straps run east-west over the block,
VDD and VSS taking turns every 100 um (VDD at y = 100, 300, ..., 1,700 um and
VSS at y = 200, 400, ..., 1,600 um), and that each is joined by vias to every
TopMetal1 strap of its own net that it crosses. The static IR check feeds the
block at every such crossing, 283 points on VDD and 256 on VSS, which
``scripts/power_sources.py`` (``make power-sources``) writes from the final
layout into ``signoff/dpc_power.toml``. A chip grid with TopMetal2 straps
further apart than 200 um for a net, or with fewer vias, voids that result,
and the check must then be run again with the chip's feed points.

IR budget
~~~~~~~~~

The block's own static drop is at most 3% of the supply on VDD and on VSS,
measured from the feed points above to every cell and macro pin at the
workload's power (36 mV at 1.2 V, the typical corner that the check uses).
The chip's drop from its pads through its own grid to those feed points adds
to ours. The chip's budget must therefore leave room for both, and the total
seen by our cells is the chip's drop at the feed points plus at most 3%.

Timing at the boundary
----------------------

The block meets its port budgets (``doc/spec.rst``), which leave the rest of
each period to the chip:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Block budget (ns)
     - Left to the chip
   * - ``pix_*``
     - 3.5 in
     - the period less 3.5 ns, from the detector's clock to our pins
   * - ``rec_valid``, ``rec_data`` / ``rec_ready``, ``rec_line0``
     - 3.9 in / 3.9 out
     - the rest of the period each way
   * - ``pt_in_*`` / ``pt_out_*``
     - 4.3 in / 4.3 out
     - nothing between abutting taps, the rest of the period at the ends of
       the stack
   * - ``m_axis_*``
     - 5.0 each way
     - the rest of the link_clk period
   * - ``ring_*``
     - 20 each way
     - the rest of the ring_clk period

Inputs are modelled as driven by sg13g2_buf_4 and outputs as loaded with
10 fF. The chip should time the block with its Liberty views, or flat with
the netlist and SPEF.
