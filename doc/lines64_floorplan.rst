bellingham-dpc 64-line derivative: floorplan
============================================

The derivative keeps release 1.1's data flow, pixels from the west edge to
the stream on the east edge, but its six 1024x64 banks are 336.46 um high
against 191.34 um, and the three pairs no longer fit one west column. This
note sizes the outline, compares arrangements of the banks and gives the
timing and pin plan. The settings are in ``flow/lines64/settings.tcl``; the
runs that judged them are in ``runs/21_lines64.rst``.

Outline
-------

The outline is sized as release 1.1's (``doc/spec.rst``, "Outline"): the
cell and macro areas of the synthesized netlist, divided by 0.52, the height
rounded up to whole rows of 3.78 um, the width to whole sites of 0.48 um,
and margins of 10.08 um east-west and 11.34 um north-south.

.. list-table::
   :header-rows: 1
   :widths: 44 14 20 22

   * - Item
     - Count
     - Size (um)
     - Area (um2)
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 6
     - 784.48 x 336.46
     - 1,583,677
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - 685.49 x 219.77
     - 602,601
   * - standard cells, synthesized (derivative's sources)
     -
     -
     - 617,347
   * - total
     -
     -
     - 2,803,625

At 52% the core is 5.392 mm2. At 1.4:1 it is 1,962.4 um high, which rounds
up to 520 rows (1,965.60 um), and 5,392,000 / 1,965.60 = 2,743.0 um wide,
which rounds up to 5,715 sites (2,743.20 um). The die is
2,763.36 x 1,988.28 um, 5.494 mm2 against the ceiling of 5,558,305 um2, and
the floorplan check measures 52.8% against 52 +- 1.

Arrangements
------------

A plane's pair is 2 x 336.46 + 71.82 = 744.74 um high with its channel, so
three pairs with two 41.58 um gaps take 2,317 um against a 1,965.6 um core.
Two pairs and one gap take 1,531 um and fit, which leaves 435 um below them
on the west edge. We compared three ways of placing the third pair. Distances
are Manhattan, between channel mouths and the middle of the engines.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - A: diff pair at the bottom of a second column
     - B: diff pair at the top of a second column
     - D: corridor between the columns
   * - diff pixel input, pin to writer
     - 865 um east on Metal3 and Metal5, under the west column's halo
     - 865 um east and 1,210 um north, through the gap between the columns
     - 945 um east, across the corridor
   * - test and ref buses to the engines
     - 450 to 900 um, no bus over a bank
     - 300 to 750 um
     - 500 to 1,000 um, each across the corridor on Metal3 and Metal5
   * - diff bus to the engines
     - about 900 um north from the channel's mouths
     - about 500 um south
     - about 900 um north
   * - demand across and along the corridor
     - the engines' words to the FIFO cross it, as in release 1.1
     - as A
     - the three plane buses and the engines' words cross it
   * - Metal5 over a bank
     - none needed
     - none needed
     - none needed
   * - free area for the logic
     - engines 870 x 1,177 um above the diff pair, strip of 785 x 387 um below
       the west column, 244 um between corridor and FIFO halo
     - as A, with the engines below the diff pair
     - 80 um less between the columns and the FIFO
   * - slot order on the west edge
     - test, ref, diff, records: kept
     - diff's pins must stay below ref's, far from its channel
     - kept

B puts 67 pixel wires of 2.1 mm at the block's input budget and a bend
through the column gap, because the slot order keeps the diff pins below the
ref pins. D carries every plane bus across the corridor's 137 vertical wires.
A keeps every pixel input straight and short of the banks, puts the engines
between the three channels' mouths, and leaves the corridor and the FIFO
column as in release 1.1. We chose A and judged it at global route.

In A, the second column's banks face a channel whose west mouth takes the
diff pixels and whose read registers feed the engines above. With the
columns 40.16 um apart (the halo alone), global routing overflowed by 206
tracks on 97 gcell edges, all in the gap between the ref odd bank and the
diff even bank, where the diff bus, the read addresses and the clock and
reset trunks climb to the engines (layout A1 in ``runs/21``). At 80.48 um
global routing had no overflow, and its tightest spot was 102% in the
corridor (layout A2). The second column therefore starts 864.96 um east of
the core's west edge.

Placement
---------

::

   north edge: pt_out at x = 1,743.5
   +-------------------+----------------------------+---+------------------+
   | test even   (R0)  |                            | c |                  |
   |== test channel == |        engines and         | o |  +------------+  |
   | test odd    (MX)  |        shifters            | r |  | FIFO 0, 1  |  |
   | ref even    (R0)  |                            | r |  +------------+  | east:
   |== ref channel === |                            | i |  stream output   | m_axis_*
   | ref odd     (MX)  +----------------------------+ d |  +------------+  | link
   |                   | diff even   (R0)           | o |  | FIFO 2, 3  |  |
   | records, queue    |== diff channel ===         | r |  +------------+  |
   |                   | diff odd    (MX)           |   |                  |
   +-------------------+----------------------------+---+------------------+
   west: test, ref and diff pixels at their channels, then records, ring, clocks and test
   south edge: pt_in at x = 1,743.5

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - x (um)
     - y (um)
   * - test pair, channel
     - 10.08 to 794.56
     - 1,228.46 to 1,973.20, channel 1,564.92 to 1,636.74
   * - ref pair, channel
     - 10.08 to 794.56
     - 438.44 to 1,183.18, channel 774.90 to 846.72
   * - diff pair, channel
     - 875.04 to 1,659.52
     - 11.34 to 759.82, channel 351.54 to 423.36
   * - corridor
     - 1,703.5 to 1,783.5
     - whole height, stages at y = 502.7 and 1,485.5
   * - FIFO column
     - 2,027.52 to 2,713.01
     - 388.81 to 1,591.91, stream gap 888.83 to 1,091.89

The standard-cell density outside the macros and halos, from the placed
layout A2 (``scripts/region_density.py``, regions named as in release 1.1's
layout), is 29.5% overall: 45% in the line-buffer channels, 31% over the rest
of the line-buffer columns (the engines above the diff pair and the strip
below the west column), 45% in the corridor, 37% east of it, 38% in the FIFO
channels and 29% in the stream gap. The placement's target density therefore
stays at release 1.1's 0.55, which none of these regions approaches.

The line counter (``u_line_numbers``) takes the attempts of all three
planes. Left to the placer, it and the test writer's framing registers
settle in the ref channel, which then holds 63% of cells after repair; the
ref writer's port registers spill into the strip below the west column, and
their wires climb the 10 um between the die edge and the ref odd bank,
where global routing ran one track over (``runs/23``). The counter's named
cells are therefore held in a region of 840 to 1,040 x 770 to 910 um, east
of the ref channel's mouth between the channels (``placement_regions`` in
``flow/lines64/settings.tcl``).

Read path and SRAM clocks
-------------------------

The 1024x64 bank's clock-to-output at the slow corner is 7.27 to 7.41 ns
against 6.42 to 6.56 ns for the 512x64 bank, with the same setup and hold at
its inputs (hold up to 0.85 ns at the slow corner). The read into
``bank_word`` had +1.633 ns on the revision, so with the 5% derate it comes
to about +1.633 - 0.86 x 1.05 = +0.73 ns before any wire is added. The read
registers stay in the channels beside the bank outputs, as in release 1.1,
so that wire is a few tens of um; the plane buses leave from those
registers and have a whole cycle to the engines, at 450 to 900 um.

The SRAM clock advance windows stay at release 1.1's 0.30 to 0.60 ns with an
aim of 0.45 ns. On the input side the line buffers' address, enable and data
registers have over 5 ns of setup to spare at the banks and an earlier macro
clock only eases their hold, so the window is set by the read path, which at
an advance of 0.45 ns keeps about +0.7 ns. On this die the taps nearest the
FIFO's upper port A pins came out at the window's edge (0.605 ns) with six
trials per pin, so each pin tries twelve taps.

Pins, grid and feed points
--------------------------

- Pins keep release 1.1's order along every edge (``flow/slot/dpc_slot.txt``)
  and are placed by script in the derivative's windows: each plane's 67
  pixel pins in its channel's range on the west edge, the diff pixels at
  y = 353.5 to 421.4 um under the west column, the 78 record, ring, clock and
  test pins below them down to y = 21.3 um, the 133 stream pins in the stream
  gap on the east edge, and the 137 pass-through pins at the same x on the
  south and north edges in the corridor.
- The grid keeps release 1.1's pitches: Metal5 straps every 37.8 um over the
  cells and every 22.68 um over the banks, TopMetal1 straps every 75.6 um
  from x = 20 um, which on this die gives 36 VDD and 37 VSS straps.
- The feed points (``signoff/dpc_lines64_power.toml``, 360 VDD and 333 VSS)
  and the slot reference (``signoff/dpc_lines64_slot.txt``) are the
  derivative's own, written from its layout by ``make lines64-power-sources``
  and ``make lines64-slot-reference``.
