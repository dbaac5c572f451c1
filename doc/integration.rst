bellingham-dpc integration notes
================================

The block ``dpc`` is one flat level in IHP SG13G2 with ten SRAM macros inside,
delivered as a hard macro for the tap slot of the front-end ASIC. The chip
holds four copies, one per sensor tap, stacked north to south so that the
neighbour bus passes from each copy to the next by abutment. Ports and
registers are specified in ``doc/interface.rst`` and the design in
``doc/spec.rst``.

These notes are for release 1.1, for the 130 MHz grade that release 1.2
adds in the same slot (Speed grades), for the compact derivative of
release 1.3 in a slot of its own (Compact derivative), and for the low-power
revision of release 1.4 in release 1.1's slot (Low-power revision, at the
end). The layout of release 1.1
is built in two steps. The layout flow places spare cells in the base layers
(1.1-base, ``build/dpc``), and a metal-only ECO on that base adds the patch
FIFO high-water mark to the counter snapshot (``build/dpc_eco``). The ECO'd
layout is the released one. Against release 1.0 the chip sees:

- a new field in bits 12:9 of each copy's ring segment (Register ring, below),
- 68 spare scan flops, which make every scan chain 8 or 9 flops longer and
  load the clock trees, so the insertion delays have changed,
- new timing views, taken from the released layout,
- the same outline, pins, LEF abstract and supply feed points, so the chip's
  floorplan does not change.

Figures of release 1.0 come from the closing run that signed it off (commit
``6b3975f``'s content, ``runs/13_closing.rst``) and are marked as 1.0
figures. Figures of 1.1-base come from its sign-off
(``runs/15_base_spares.rst``), which the recorded sign-off of release 1.1
(``runs/17_release_1_1.rst``) repeated on the same layout with the same
figures. Figures of the released layout come from the ECO run
(``runs/16_eco_high_water.rst``), and its sign-off figures are those of the
recorded sign-off of release 1.1. The two layouts of 1.1 share every cell and
place, so a 1.1-base figure that does not depend on the changed wires holds
for the release as well. Figures marked as estimates rest on an abstract or a
timing model of the block rather than on its extracted layout.

The hand-off views (GDS, LEF abstract, Liberty, netlist, SPEF and SDC) are
described in ``doc/views.rst``. ``make views`` builds them from the released
layout into ``build/views/``.

Outline and abutment
--------------------

The die is 2,410.56 x 1,731.28 um (1.4:1, long side east-west) around a core
of 2,390.4 x 1,708.6 um, which starts 10.08 um in from the west and east edges
and 11.34 um in from the south and north edges. The outline and the SRAM
placement are fixed in ``flow/settings.tcl`` from commit ``818218f`` on, and
the pass-through pins have fixed positions (below). The floorplan places every
other pin within a fixed range of its edge, so these pins can move when the
netlist changes. Between the layout of ``898b16d`` and that of release 1.0,
for example, ``core_clk`` moved from y = 107.10 to 187.74 um. Release 1.1
keeps every pin of release 1.0, in 1.1-base and in the released layout. The
chip must take the pin positions from the LEF of the released layout.

The four copies are placed in R0 with their west edges at one x, each copy's
south edge on the north edge of the copy below. The stack is
2,410.56 x 6,925.12 um. A mirrored or rotated copy would reverse the bit
order of the neighbour bus or move it off the corridor, so every copy must
be in R0.

Within 10.6 um of the south and north edges the block has only the
pass-through pins and their wires, between x = 1,143 and 1,251 um, so nothing
else meets at the seam. The supply straps end 10.7 um from both edges. We
have not run DRC on an abutted pair, only on one copy.

Pass-through alignment
~~~~~~~~~~~~~~~~~~~~~~

The pass-through pins form a row of 137 pins, one site (0.48 um) apart and
centred on x = 1,200 um from the west edge of the die. ``pt_in_valid`` is at
x = 1,166.88 um, and ``pt_in_data[0]`` to ``pt_in_data[135]`` follow eastward
up to x = 1,232.16 um. ``pt_in_valid`` and the odd data bits are on Metal2, the even
data bits on Metal4. ``pt_out_*`` repeat the same x and layer bit for bit on
the north edge, so the north pins of one copy touch the south pins of the
copy above. Each copy adds exactly two core_clk cycles, so a transfer takes
eight cycles from the south pins of the lowest copy to the north pins of the
highest.

Between abutting copies the path runs from stage 2 of the lower copy to stage
1 of the upper one with no wire in between. Taken from the port budgets
alone, the two 4.3 ns budgets add up to 8.6 ns of the 8.695 ns period and
each copy keeps its own 0.261 ns of setup uncertainty, so the joined path
meets the period while the upper copy's mean core_clk arrival is no more than
about 0.16 ns earlier than the lower copy's.

The Liberty views of release 1.0 show far more room (estimate, 1.0
figures). We timed two instances of the model in OpenSTA, joined pin to pin,
with one core_clk edge reaching both clock ports at a slew of 0.1 ns. At the
slow corner ``pt_out_*`` switch at most 3.08 ns after the core_clk edge at
the port, and ``pt_in_*`` need their data at most 0.14 ns before the next
edge, so the worst bit of the joined path keeps 5.49 ns of setup. At the fast
corner ``pt_out_*`` switch no earlier than 0.94 ns after the edge and
``pt_in_*`` hold for up to 0.49 ns, and with the 0.05 ns hold uncertainty the
worst bit keeps 0.43 ns of hold. The models carry the block's derates, so
none was added. The chip must therefore deliver core_clk to the upper copy
of each pair no more than about 0.43 ns later than to the lower one. We have
not repeated this with the views of release 1.1.

Pins
----

Pixels, records, the ring, ``core_clk``, ``ring_clk``, their resets and the
test pins are on the west edge, the stream, ``link_clk`` and ``link_rst_n`` on
the east edge between the FIFO pairs, and the pass-through on the south and
north edges in the corridor. West and east pins are on Metal3 and Metal5,
south and north pins on Metal2 and Metal4, two tracks apart on each layer.
Each pin is 0.2 um wide and reaches 0.72 um into the die from its edge.

The table is the output of ``python3 scripts/pin_table.py build/dpc/final.def``
on the layout of release 1.0, pasted unchanged. The script gives the same
table on 1.1-base, and ``--format csv``, which lists every pin with its layer
and coordinates, gives the same list on 1.1-base and on the released layout
(``build/dpc_eco/final.def``). Positions are pin centres in um from the lower
left corner of the die. The pins are placed at the floorplan and keep their
positions through the later stages of a run and through an ECO.

.. Generated by scripts/pin_table.py from build/dpc/final.def; do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 22 24 14

   * - Port
     - Dir
     - Edge
     - Layers
     - Centre (um from the die origin)
     - Bit order
   * - ``pix_test_data[63:0]``
     - input
     - west
     - Metal3 (32), Metal5 (32)
     - y = 1,470.42 to 1,515.78
     - mixed
   * - ``pix_test_valid``
     - input
     - west
     - Metal3
     - y = 1,488.06
     -
   * - ``pix_test_sol``
     - input
     - west
     - Metal3
     - y = 1,476.30
     -
   * - ``pix_test_eol``
     - input
     - west
     - Metal3
     - y = 1,473.78
     -
   * - ``pix_ref_data[63:0]``
     - input
     - west
     - Metal3 (38), Metal5 (26)
     - y = 969.78 to 1,018.50
     - mixed
   * - ``pix_ref_valid``
     - input
     - west
     - Metal3
     - y = 990.78
     -
   * - ``pix_ref_eol``
     - input
     - west
     - Metal5
     - y = 966.42
     -
   * - ``pix_ref_sol``
     - input
     - west
     - Metal3
     - y = 965.58
     -
   * - ``pix_diff_data[63:0]``
     - input
     - west
     - Metal3 (33), Metal5 (31)
     - y = 462.42 to 511.98
     - mixed
   * - ``pix_diff_valid``
     - input
     - west
     - Metal5
     - y = 503.58
     -
   * - ``pix_diff_eol``
     - input
     - west
     - Metal3
     - y = 499.38
     -
   * - ``pix_diff_sol``
     - input
     - west
     - Metal5
     - y = 498.54
     -
   * - ``rec_data[47:0]``
     - input
     - west
     - Metal3 (29), Metal5 (19)
     - y = 166.74 to 225.54
     - mixed
   * - ``rec_line0``
     - output
     - west
     - Metal3
     - y = 223.86
     -
   * - ``ring_din``
     - input
     - west
     - Metal5
     - y = 223.02
     -
   * - ``ring_dout``
     - output
     - west
     - Metal3
     - y = 223.02
     -
   * - ``ring_shift``
     - input
     - west
     - Metal5
     - y = 222.18
     -
   * - ``ring_update``
     - input
     - west
     - Metal3
     - y = 222.18
     -
   * - ``ring_clk``
     - input
     - west
     - Metal5
     - y = 221.34
     -
   * - ``test_mode``
     - input
     - west
     - Metal3
     - y = 221.34
     -
   * - ``ring_capture``
     - input
     - west
     - Metal3
     - y = 220.50
     -
   * - ``rec_ready``
     - output
     - west
     - Metal3
     - y = 216.30
     -
   * - ``rec_valid``
     - input
     - west
     - Metal3
     - y = 212.94
     -
   * - ``scan_out[7:0]``
     - output
     - west
     - Metal3 (4), Metal5 (4)
     - y = 204.54 to 207.06
     - mixed
   * - ``ring_rst_n``
     - input
     - west
     - Metal3
     - y = 202.02
     -
   * - ``core_rst_n``
     - input
     - west
     - Metal5
     - y = 191.94
     -
   * - ``core_clk``
     - input
     - west
     - Metal3
     - y = 187.74
     -
   * - ``scan_en``
     - input
     - west
     - Metal3
     - y = 53.34
     -
   * - ``scan_in[7:0]``
     - input
     - west
     - Metal3 (4), Metal5 (4)
     - y = 21.42 to 23.94
     - mixed
   * - ``m_axis_tdata[127:0]``
     - output
     - east
     - Metal3 (93), Metal5 (35)
     - y = 773.22 to 958.02
     - mixed
   * - ``link_clk``
     - input
     - east
     - Metal3
     - y = 887.46
     -
   * - ``m_axis_tvalid``
     - output
     - east
     - Metal5
     - y = 854.70
     -
   * - ``m_axis_tready``
     - input
     - east
     - Metal3
     - y = 853.86
     -
   * - ``m_axis_tlast``
     - output
     - east
     - Metal3
     - y = 800.94
     -
   * - ``link_rst_n``
     - input
     - east
     - Metal3
     - y = 765.66
     -
   * - ``pt_in_data[135:0]``
     - input
     - south
     - Metal2 (68), Metal4 (68)
     - x = 1,167.36 to 1,232.16
     - bit 0 west, every 0.48
   * - ``pt_in_valid``
     - input
     - south
     - Metal2
     - x = 1,166.88
     -
   * - ``pt_out_data[135:0]``
     - output
     - north
     - Metal2 (68), Metal4 (68)
     - x = 1,167.36 to 1,232.16
     - bit 0 west, every 0.48
   * - ``pt_out_valid``
     - output
     - north
     - Metal2
     - x = 1,166.88
     -
   * - ``VDD``
     - inout
     - top
     - TopMetal1
     - 31 straps at x = 67.88 to 2,335.88, every 75.60, from y = 11.12 to 1,720.12 and one at x = 2,389.48 in 60 pieces from y = 256.41 to 1,467.27
     -
   * - ``VSS``
     - inout
     - top
     - TopMetal1
     - 32 straps at x = 30.08 to 2,373.68, every 75.60, from y = 10.71 to 1,720.53
     -

686 signal pins and 2 supply pins on a die of 2,410.56 x 1,731.28 um.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 30 30

   * - Port
     - Pin
     - Mission mode
     - Mean insertion delay, slow / typ / fast (ns)
     - Port register skew, slow (ns)
   * - ``core_clk``
     - west, y = 187.74
     - 115 MHz
     - 1.657 / 1.064 / 0.724
     - 0.074 over 540 registers
   * - ``link_clk``
     - east, y = 887.46
     - 100 MHz
     - 0.853 / 0.547 / 0.371
     - 0.023 over 428 registers
   * - ``ring_clk``
     - west, y = 221.34
     - 20 MHz
     - 1.140 / 0.733 / 0.500
     - 0.006 over 140 registers

The three clocks are asynchronous to each other in mission mode. The
insertion delay is the mean clock arrival at the block's registers from the
port, and the skew is the largest distance of a port register's arrival from
that mean (sign-off ``clocks``, mode ``func``). The figures are those of the
sign-off of 1.1-base (``runs/15``), whose trees also drive the 68 spare
flops. The ECO keeps every tree as built. At release 1.0 the mean insertion
delays were 1.567 / 1.007 / 0.686 ns on ``core_clk``, 0.823 / 0.520 /
0.350 ns on ``link_clk`` and 1.195 / 0.766 / 0.519 ns on ``ring_clk``, so a
chip timed with the 1.0 views must be timed again. The worst clock slew is
44.5 ps at the typical corner on 1.1-base. The SRAM clock pins are clocked
ahead of the mean by design (``doc/spec.rst``), by 0.315 to 0.420 ns at the
slow corner in the 1.0 figures (``make clock-offsets`` on the extracted final
layout).

In scan shift the chip drives all three ports from one 25 MHz tester clock.
The shift constraints time the three as edges that arrive at the three ports
together. In shift every flop takes its scan input, and a chain changes clock
domain only through a lockup latch, so skew between the three ports reaches
the shift paths only at those three latches. Their crossings keep about 17 ns
of setup and 20 ns of hold at the slow and fast corners
(``runs/09_shift_crossings.rst``), which is the room there for skew between
the ports. The shift mode was not timed with such skew.

Each clock should run while its reset is asserted, so that the registers
that are reset synchronously clear during the reset and not only at its
release.

Resets
------

``core_rst_n``, ``link_rst_n`` and ``ring_rst_n`` are asynchronous and active
low. Each is released inside the block through a two-flop synchronizer of its
own domain, so the chip needs no timing between a reset's release and the
clock edges. The block bounds each reset's path from its port to one period of
its own clock.

At power-on the chip must assert all three together, release each with its
clock running and hold each low for at least two cycles of its own clock. The
order of release is free:

- ``rec_ready`` rises only when both the core and the ring resets have been
  released and the configuration has crossed from the ring, within a few ring
  cycles.
- Patches leave on the stream only after the link reset has been released
  and the FIFO has realigned with the core side.
- The detector must restart its row count from the line marked by
  ``rec_line0``, which follows every core reset.

After a ring reset every copy captures with tap identifier 0. The ring master
then shifts each copy's tap identifier (bits 7:4) and capture enable (bit 0)
into its segment and raises ``ring_update``. Note that an update straight
after a ring reset, with nothing shifted in, loads zeros and so disables
capture.

The chip may assert any reset alone at any time, and ``doc/interface.rst``
states what that does. Every control output is known from the assertion of
its reset. ``m_axis_tdata``, ``pt_out_data`` and ``scan_out`` have no reset
and can be unknown while their qualifier is low (``scan_out`` outside scan
shift), so a chip-level four-state simulation should judge them only with
their qualifier. After a link reset the patches not yet sent are lost and
counted, and the link block must treat a link reset as the end of the
stream, as AXI4-Stream does.

With ``test_mode`` at 1 the reset ports reach the registers directly,
bypassing the synchronizers, and the tester drives them in step with the shift
clock.

Timing at the boundary
----------------------

Port delays count from the mean clock arrival at the block's registers, the
insertion delay in the clock table above. The project's constraints set them
through the ``at_mean_arrival`` procedure of the sign-off command, which
``constraints/dpc_common.sdc`` sources. The hand-off SDC names the register
that stands for the mean instead and calls no procedure, and because that
register differs by corner there is one file for each mode and corner
(``doc/views.rst``). A chip timing set-up that uses neither must add the
insertion delay itself. Inputs are modelled as driven by sg13g2_buf_4 and
outputs as loaded with 10 fF.

The Liberty models include the block's 5% early and late derates, so the
chip must not derate the ``dpc`` cell again.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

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
     - nothing between abutting copies, the rest of the period at the ends of
       the stack
   * - ``m_axis_*``
     - 5.0 each way
     - the rest of the link_clk period
   * - ``ring_*``
     - 20 each way
     - the rest of the ring_clk period
   * - ``scan_in``, ``scan_out``
     - 25% of the period each way
     - the rest of the period, in both modes

Every budget passed sign-off in both modes at the three corners, at release
1.0 and on 1.1-base. In the 1.0 figures the worst setup path from a port has
+1.923 ns at the slow corner, from ``rec_data[46]`` into the record input
register, against +1.555 ns for the block's worst path, an SRAM read into the
line buffer's word register. The worst output has +2.699 ns of setup
(``pt_out_data[67]``, slow) and +0.139 ns of hold (``m_axis_tdata[65]``,
fast), and the worst input has +0.138 ns of hold (``pix_ref_data[26]``,
fast). On 1.1-base (``runs/15``) the block's worst path is again an SRAM read
into that register, with +1.599 ns, and the worst output has +2.726 ns of
setup (``pt_out_data[68]``, slow) and +0.141 ns of hold (``m_axis_tdata[5]``,
fast).
``scan_en`` and ``test_mode`` are held at constants in each mode and have no
budget.

Register ring
-------------

The four copies sit in the chip's register ring in series, ``ring_dout`` of
one to ``ring_din`` of the next, each adding a 128-bit segment, so the four
add 512 bits to the ring. The order of the copies in the ring is the chip's
choice, because each copy takes its tap identifier from its own segment and
the block has no strap pins. We suggest chaining them in stack order. The
ring pins sit at y = 220.5 to 223.0 um on the west edge of each copy
(``ring_rst_n`` at 202.0 um), so each link is then a wire of about 1.73 mm up
the west side of the stack. The ring master must keep ``ring_shift`` low in
the 8 ``ring_clk`` cycles after the cycle with ``ring_capture``.

From the Liberty views of release 1.0 (estimate, 1.0 figures, timed as above)
``ring_dout`` switches 1.06 to 3.23 ns after the ``ring_clk`` edge at the
port, from the fast corner to the slow one. ``ring_din`` takes data up to
0.46 ns after the edge at the slow corner and holds for up to 0.10 ns at the
fast corner. A link between two copies therefore has about 44.8 ns of setup,
and about 0.9 ns of hold less the ``ring_clk`` skew between the two copies,
before the delay of the wire.

FIFO high-water mark
~~~~~~~~~~~~~~~~~~~~

From release 1.1 a snapshot also loads bits 12:9 of each copy's segment with
the patch FIFO high-water mark, the most of the FIFO's ten patch slots that
have been in use since the core last loaded its configuration. Bit 8 marks it
valid together with the counters. In release 1.0 these bits were unused and
no snapshot wrote them, so a ring master that kept anything of its own there
must stop doing so. 1.1-base, which is not handed off, has no mark and
behaves as release 1.0.

The mark tells the chip how its link block keeps up. A slot stays in use
until shortly after the link has taken the last beat of its packet, so the
mark rises when the link block holds ``m_axis_tready`` low or drains more
slowly than patches are dispatched. A mark of 10 means that the FIFO was full
and dispatch waited for the link, and queued records may then have been
dropped as late, which the late-drop counter shows. The stream itself is
unchanged: no port, beat, packet or timing of the AXI4-Stream differs from
release 1.0, so the link block needs no change.

In the 130 MHz grade the link drains only 0.47% more than one patch per
line, so a burst of records can fill the FIFO while ``m_axis_tready`` stays
high (``doc/spec.rst``, FIFO sizing). A mark of 10 in that grade therefore
does not by itself mean that the link block held the stream.

The mark restarts at every configuration load, so a ring master that wants
the peak over a period must capture before it raises ``ring_update``.
``doc/interface.rst`` (FIFO high-water mark) gives the exact behaviour, with
the slots that count as in use, the loads that restart the mark and its value
after each reset alone.

Scan chains
-----------

Every flop of the block is a scan flop, stitched after the first global
placement into eight chains by location, and from release 1.1 the spare flops
are stitched with them. The order of each chain, from ``scan_in[i]`` to
``scan_out[i]``, is in ``build/dpc/scan_chains.txt`` (one line per flop:
chain, instance, clock domain), written when the chains are stitched. The ECO
leaves every chain as it is, so the file of the 1.1-base build holds for the
released layout too. A new layout run of the base can change the order, so
the tester must take the file of the delivered build. The ECO changes the
logic between the flops, so test patterns must be generated again from the
released netlist.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Chain
     - Flops
     - Domains, first to last
     - Lockup latches
   * - 0, 2, 3
     - 1,105 each
     - core_clk
     - none
   * - 1, 4, 6
     - 1,104 each
     - core_clk
     - none
   * - 5
     - 1,105
     - ring_clk, core_clk
     - 1
   * - 7
     - 1,105
     - ring_clk, link_clk, core_clk
     - 2

The table is that of 1.1-base. The chains hold 8,837 flops, the design's
8,769 and the 68 spares. The lengths differ by 0.09%, and a full load takes
1,105 shift cycles, or 44.2 us at 25 MHz. At release 1.0 the chains held
1,096 or 1,097 flops each, in the same domains and with the same lockup
latches. Every chain ends in the core_clk domain, because ``scan_out`` is
timed on core_clk, and a synchronizer's first stage is always chained
straight into its second stage. The lockup latches are sg13g2_dllrq_1.

Shift runs in mode ``shift`` (``constraints/dpc_shift.sdc``), with all three
clocks at 40 ns from one tester clock, ``scan_en`` and ``test_mode`` at 1 and
a budget of 10 ns each way on every port, resets included. Sign-off timed it
on the extracted layout at the three corners:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Check
     - 1.0 (ns)
     - 1.1-base (ns)
     - Worst path on 1.1-base
   * - setup, slow
     - +17.048
     - +17.017
     - ``scan_lockup_7_0`` to the scan input of
       ``u_axis_out.read_data[35]``
   * - hold, fast
     - +0.102
     - +0.101
     - a crop engine's lane register into an SRAM data input of the FIFO
       (``u_fifo.u_ram2``)
   * - removal, fast
     - +0.046
     - +0.018
     - ``core_rst_n`` to the first stage of the core reset synchronizer

The 1.1-base figures are from its sign-off (``runs/15``). At release 1.0 the
worst removal was ``link_rst_n`` into its own synchronizer. A simulation
without cell delays (``make scan-shift``, netlist of global placement)
shifted 128 or 129 bits through each chain of release 1.0 with none wrong and
none unknown, and ``make eco-checks`` runs it again on the netlist of the
released layout. In the RTL ``scan_out`` is tied to 0, and in the netlist it
carries the last flop of each chain. In mission mode the chip holds
``scan_en`` and ``test_mode`` at 0.

Spare cells
-----------

The base layers of release 1.1 carry 34 spare groups of 20 cells, 680 cells
in all (2.6% of the logic cells), so that a later change of logic can be made
in metal alone. A group holds 18 small gates (inverters, a buffer, NAND, NOR,
AND, AOI, OAI, MUX2, XOR and XNOR) and two scan flops. ``doc/spare_cells.rst``
lists them and derives the count.

The groups are placed after global placement where the logic lies, weighted
toward the central column between the line buffers and the FIFO macros and
toward the registers of the FIFO interface, the counters, the ring and the
ports. Their 68 flops are clocked as follows:

- 60 on ``core_clk``, in the other 30 groups,
- 4 on ``ring_clk``, in the two groups of the 150 um tiles with the most
  ring registers,
- 4 on ``link_clk``, in the two groups of the tiles with the most link
  registers, beside the stream outputs near the east edge.

``build/dpc/reports/spare_cells.rpt`` gives each group's place and clock.
Every spare flop is a sink of its domain's clock tree and a link of a scan
chain from the base on, so the trees and chains above include all 68. Every
input of an unused spare is tied low through a tie cell, a spare flop's reset
is tied high, and a spare gate's output is left open. A spare flop drives
only the scan input of the next flop in its chain.

The ECO of release 1.1 uses 57 spares, 49 gates and 8 ``core_clk`` flops
from nine groups (``build/dpc_eco/reports/eco_high_water.rpt``,
``runs/16``), which leaves 623 for later changes.

Power
-----

The supply pins are the block's TopMetal1 straps, 6 um wide and running
north-south across the core. There are 32 VSS straps at x = 30.08 + 75.6k um
(k = 0 to 31), and 31 VDD straps 37.8 um east of them at
x = 67.88 + 75.6k um (k = 0 to 30). One more VDD strap, in pieces
from y = 256.4 to 1,467.3 um, lies at x = 2,389.48 um beside the FIFO macros
and is also a pin. The block uses Metal1 to Metal5 for its own grid and
signals and TopMetal1 only for these straps. It has no TopVia2, and TopMetal2
is free over the whole block and belongs to the chip.

We assumed that the chip's TopMetal2 straps run east-west over the block,
VDD and VSS taking turns every 100 um (VDD at y = 100, 300, ..., 1,700 um and
VSS at y = 200, 400, ..., 1,600 um), and that each is joined by vias to every
TopMetal1 strap of its own net that it crosses. The static IR check feeds the
block at every such crossing, 283 points on VDD and 256 on VSS, which
``scripts/power_sources.py`` (``make power-sources``) writes from the final
layout into ``signoff/dpc_power.toml``. A chip grid with TopMetal2 straps
further apart than 200 um for a net, or with fewer vias, voids the result
below, and the check must then be run again with the chip's feed points.

On 1.1-base the workload draws 79.04 mW at the typical corner, 42.6 mW of it
in the SRAMs (sign-off ``power`` in ``runs/15``, activity of the workload run
without cell delays, so glitches are left out), against 78.9 mW at release
1.0. That is about 66 mA at 1.2 V, or 0.23 mA per VDD feed point on average.
The ECO keeps the grid and the feed points.

IR share
~~~~~~~~

The static drop is limited to 3% of the supply per rail, from the chip's
pads to every cell and macro pin. The block's share of it is 0.5% (6 mV at
1.2 V) on VDD and on VSS, measured from the feed points above. The chip's
drop from its pads to those feed points adds to ours and has the other 2.5%
(30 mV) per rail.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Rail
     - Static drop
     - Worst point
   * - VDD
     - 0.057% (0.69 mV)
     - (1,212.0, 15.0) um, a cell in the lowest rows of the corridor
   * - VSS
     - 0.103% (1.23 mV)
     - (1,190.9, 18.7) um, near it

The drops are those of the sign-off of 1.1-base (``runs/15``), against 0.063%
on VDD and 0.091% on VSS at release 1.0. The analysis sees the SRAMs only
through their abstracts, so the drop inside the macros is not in these
figures, which are estimates for the macros. The grid is also within the
kit's DC current limits, with the worst Metal1 rail at 22% of its limit and
every via under 2% in the 1.0 figures (``make current-density``, which
``make eco-checks`` repeats on the released layout). A chip that keeps our
feed points may count the measured drop instead of the 0.5% share.

Metal5 over the SRAMs
---------------------

Signal wires cross the line-buffer and FIFO macros on Metal5, and the
extraction sees only substrate beneath them, because OpenRCX does not use the
macros' obstructions. We bound the missing capacitance by a full Metal4 plane
under every such wire (estimate): 0.056 fF/um from the kit's Metal5 to Metal4
area and fringe values (0.063 fF/um at the slow corner), against 0.019 fF/um
from the kit's extraction rules. In the 1.0 figures this adds 1.53 pF at
the slow corner to 66 nets with 24.3 mm of Metal5 over the macros, at most
59 fF on one net. The worst setup slack through these nets goes from
+2.008 ns to +1.998 ns in mission mode, and no path through them loses more
than 0.36 ns. ``make m5-over-macros`` repeats the estimate on a new layout,
and ``runs/12_metal5_over_srams.rst`` gives the derivation. We have not
repeated it on the layouts of release 1.1.

What the GDS leaves to the chip
-------------------------------

The block's GDS holds the kit's cell and SRAM layouts and our wiring and
grid. It has no metal or active fill, no seal ring, no pads and nothing on
TopMetal2. Sign-off ran the kit's main DRC rules without the density rules,
at release 1.0 and on 1.1-base (``runs/15``), and the sign-off configuration
of the released layout does the same. The extra rules last passed on the
layout of commit ``e861a01`` (``runs/06_first_signoff.rst``), and
``make drc-extra-rules`` runs them on the released layout.

Fill and density
~~~~~~~~~~~~~~~~

Every metal layer of the block and its Activ lie below the kit's global
density minimum, so the chip's fill must cover the block's area as well as
its own. The densities below are the merged drawn shapes over the die area of
``build/dpc/final.gds`` of release 1.0 (1.0 figures), read once with KLayout
and not by a project script. They were not measured again on release 1.1,
whose spare cells and ECO wires add a little Activ, GatPoly and metal. The
800 x 800 um window rules were not measured.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Layer
     - Block
     - Kit, whole chip
     - Kit, any 800 x 800 um window
   * - Activ
     - 31.3%
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - 21.8%
     - at least 15%
     -
   * - Metal1
     - 27.0%
     - 35% to 60%
     - 25% to 75%, with fill
   * - Metal2
     - 18.0%
     - 35% to 60%
     - 25% to 75%, with fill
   * - Metal3
     - 21.2%
     - 35% to 60%
     - 25% to 75%, with fill
   * - Metal4
     - 21.5%
     - 35% to 60%
     - 25% to 75%, with fill
   * - Metal5
     - 17.7%
     - 35% to 60%
     - 25% to 75%, with fill
   * - TopMetal1
     - 15.6%
     - 25% to 70%
     -
   * - TopMetal2
     - 0%
     - 25% to 70%
     -

The sign-off extraction had no fill, so the capacitance that fill adds to our
wires is not in the block's timing. In the 1.0 figures the worst setup slack
at the slow corner is +1.791 ns on link_clk and +1.555 ns on core_clk. On
1.1-base the worst setup slack is +1.599 ns, on core_clk (``runs/15``).

Fill over the SRAMs
~~~~~~~~~~~~~~~~~~~

The kit's SRAM documentation (the datasheets in
``libs.ref/sg13g2_sram/doc``) says only that the macros use metal up to
Metal4. It gives no rule on fill or density over or inside the macros. The
macro layouts carry no no-fill marker (neither the ``nofill`` datatypes nor
``NoMetFiller``), so the kit's fill script does not keep out of them. We have
not filled the block or timed it with fill. Fill over the SRAMs on Metal5
and the top metals lands among our Metal5 straps and the signal wires that the
router ran over the macros on Metal5. Whether fill may go inside the macros'
outlines on Metal1 to Metal4 is left to the chip.

Metal-only changes
------------------

A later change of logic will be made as a metal-only ECO on the routed
1.1-base layout, as the high-water mark was (``doc/eco.rst``). It joins spare
cells to the logic and gives existing register pins new sources, and
sign-off of the ECO holds the base layout frozen. Such an ECO keeps:

- every cell, its place and its size, and the fill,
- the pins and the outline,
- the clock trees, with the spare flops on them, and the scan chains,
- the supply grid on Metal1 to TopMetal1.

It changes only signal wires on Metal1 to Metal5 and the vias between them.
For the chip this means:

- the LEF abstract, the pins and the supply feed points stay the same, so
  the chip sees no change to its floorplan, its TopMetal2 straps or the
  abutment of the copies,
- the GDS, the netlist, the SPEF, the Liberty models and the hand-off SDC
  change, and the chip's timing views must be taken again from the new
  layout, since the new logic and its wires can move the timing at the
  ports,
- the scan chain file stays that of the base build, and the test patterns
  must be generated again from the new netlist.

Speed grades
------------

The block comes in two grades that fill the same slot of the chip. The
115 MHz grade is release 1.1, the ECO'd layout that the notes above
describe. The 130 MHz grade has the same function, release 1.1's RTL with
the high-water mark, and is synthesized and laid out anew for a core_clk of
7.692 ns (``doc/grade_130.rst``). Both grades run link_clk at 10 ns,
ring_clk at 50 ns and scan shift at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 115 MHz grade
     - 130 MHz grade
   * - core_clk period, setup uncertainty
     - 8.695 ns, 0.261 ns
     - 7.692 ns, 0.231 ns
   * - test pins' budget in mission mode, a quarter of the period
     - 2.174 ns
     - 1.923 ns
   * - netlist and layout
     - ``build/dpc_eco``, the ECO on 1.1-base
     - ``build/dpc_130``, synthesized and laid out on their own
   * - views
     - ``build/views/``, ``dpc*``
     - ``build/views_130/``, ``dpc*`` (the top is ``dpc`` in both)
   * - mission constraints
     - ``constraints/dpc_func.sdc``
     - ``constraints/dpc_130_func.sdc``
   * - workload power, typical corner
     - 79.04 mW (``runs/15``)
     - 79.43 mW (``runs/18``)

Each grade has its own netlist and layout, so its Liberty models, SPEF,
hand-off SDC, clock insertion delays and timing at the ports are its own,
and a chip timed with the views of one grade must be timed again for the
other. The scan chain order (``scan_chains.txt`` of the grade's build) and
the test patterns also belong to each grade. The grade's workload power,
from sign-off's power check of ``signoff/dpc_130.toml`` on the recorded run
(``runs/18``), is 79.43 mW at the typical corner, 40.5 mW of it in the SRAMs
and 11.4 mW in the clock trees: 0.5% over 1.1-base, far less than the ratio
of the core periods (13%). The link limits the grade's workload run to 1,005
patches per 1,000 lines against 1,135, so its SRAMs draw less (40.5 against
42.6 mW) while its clock trees and registers draw more, and link_clk and
ring_clk keep their clocks. That is
about 66 mA at 1.2 V, and the static IR drop of the grade is 0.087% (VDD)
at the same feed points, inside the block's 0.5% share.

The chip sees the same slot in both grades:

- the outline and die area, 2,410.56 x 1,731.28 um,
- every pin's name, direction, layer, shape and place, and the order of the
  pins along each edge, so the pin table above holds for both grades,
- the TopMetal1 straps, which are the supply pins, and so the feed points
  where the chip's TopMetal2 crosses them,
- every port budget in ns (Timing at the boundary), so that only the rest of
  the period that is left to the chip shrinks at 130 MHz.

The grade takes its pins and straps from a reference written from the
released layout of 1.1 (``flow/slot/dpc_slot.txt``), and
``make slot-check`` compares each layout with it.

Between abutting copies of the 130 MHz grade the pass-through budgets leave
more room than at 115 MHz. The lower copy's output is valid at the latest
7.692 - 0.231 - 4.3 = 3.16 ns after its core_clk edge, and the upper copy
takes it up to 4.3 ns after its own, so the upper copy's mean core_clk
arrival may be up to about 1.14 ns earlier than the lower copy's, against
0.16 ns at 115 MHz.

Clock ratio
~~~~~~~~~~~

The link drains one patch per line only while a patch's 49 link cycles fit
in the shortest line of 64 core cycles, 49 x T_link <= 64 x T_core, that is
while f_link / f_core >= 49 / 64 = 0.765625.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 115 MHz grade
     - 130 MHz grade
   * - f_link / f_core at nominal
     - 8.695 / 10 = 0.8695
     - 7.692 / 10 = 0.7692
   * - link drain, patches per line
     - 1.1357 (bench: 1,135 per 1,000 lines)
     - 1.0047
   * - link_clk slow relative to core_clk, at most
     - 11.9%
     - 0.46%
   * - core_clk fast relative to link_clk, at most
     - 13.6%
     - 0.47%

At 115 MHz the margin is large, and any usual clock source meets it. The
130 MHz grade needs the two clocks held to within 0.46% of their nominal
ratio. A 0.5% down-spread of link_clk alone takes it 0.5% below nominal at
the bottom of each sweep, where the link drains 0.9996 patches per line,
less than one. Over a triangular sweep link_clk runs 0.25% slow on average
and still drains 1.0022 patches per line, but that leaves only 0.21% for
every other difference between the clocks. Both clocks should therefore come
from one reference, or any spread should be applied to both alike, which
keeps the ratio.

Compact derivative
------------------

The compact derivative (``doc/compact.rst``) is release 1.1's function in a
smaller outline, for a chip floorplan with less room per tap. It shares with
the 115 MHz grade:

- the function, release 1.1's RTL with the high-water mark, and so the
  registers and ring segment of ``doc/interface.rst``,
- every port, its direction and layer, and the order of the pins along each
  edge, which keeps the chip's buses to the tap in their order,
- the clocks (core_clk 8.695 ns, link_clk 10 ns, ring_clk 50 ns, scan shift
  25 MHz), the constraints (``constraints/dpc_func.sdc`` and
  ``dpc_shift.sdc``) and every port budget in ns (Timing at the boundary),
- the x positions of the pass-through pins, so that stacked taps of either
  kind take the neighbour bus on the same tracks.

It does not share the outline, the pins' places along the west and east
edges, the grid's straps and feed points, its netlist, Liberty models, SPEF,
hand-off SDC, clock insertion delays and timing at the ports, or the scan
chain order; a chip that takes the derivative is floorplanned and timed with
its own views (``make compact-views``, into ``build/views_compact``).

Its die is 2,162.40 x 1,542.24 um (3,334,941 um2) around a core of
2,142.24 x 1,519.56 um, which starts 10.08 um in from the west and east
edges and 11.34 um in from the south and north edges. The pins are placed
by ``flow/floorplan_pins.tcl`` from release 1.1's slot reference: each group
keeps its edge, layers, shapes and order, and moves only along its edge, to
the channel of its plane (pixels), between the FIFO pairs (stream) or below
the lowest line-buffer bank (records, ring, clocks and test), where the 78
pins are spread from y = 21.42 to 74.76 um. The pass-through pins keep
release 1.1's x positions. The derivative's own slot reference,
``signoff/dpc_compact_slot.txt``, lists every pin and strap of its final
layout, and ``make slot-check`` compares the layout with it and the pin
order along each edge with release 1.1's.

.. Generated by scripts/pin_table.py from build/dpc_compact/final.def; do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 22 24 14

   * - Port
     - Dir
     - Edge
     - Layers
     - Centre (um from the die origin)
     - Bit order
   * - ``pix_test_data[63:0]``
     - input
     - west
     - Metal3 (32), Metal5 (32)
     - y = 1,279.32 to 1,324.68
     - mixed
   * - ``pix_test_valid``
     - input
     - west
     - Metal3
     - y = 1,296.96
     -
   * - ``pix_test_sol``
     - input
     - west
     - Metal3
     - y = 1,285.20
     -
   * - ``pix_test_eol``
     - input
     - west
     - Metal3
     - y = 1,282.68
     -
   * - ``pix_ref_data[63:0]``
     - input
     - west
     - Metal3 (38), Metal5 (26)
     - y = 780.78 to 829.50
     - mixed
   * - ``pix_ref_valid``
     - input
     - west
     - Metal3
     - y = 801.78
     -
   * - ``pix_ref_eol``
     - input
     - west
     - Metal5
     - y = 777.42
     -
   * - ``pix_ref_sol``
     - input
     - west
     - Metal3
     - y = 776.58
     -
   * - ``pix_diff_data[63:0]``
     - input
     - west
     - Metal3 (33), Metal5 (31)
     - y = 279.30 to 328.86
     - mixed
   * - ``pix_diff_valid``
     - input
     - west
     - Metal5
     - y = 320.46
     -
   * - ``pix_diff_eol``
     - input
     - west
     - Metal3
     - y = 316.26
     -
   * - ``pix_diff_sol``
     - input
     - west
     - Metal5
     - y = 315.42
     -
   * - ``rec_data[47:0]``
     - input
     - west
     - Metal3 (29), Metal5 (19)
     - y = 26.88 to 74.76
     - mixed
   * - ``rec_line0``
     - output
     - west
     - Metal3
     - y = 72.24
     -
   * - ``ring_din``
     - input
     - west
     - Metal5
     - y = 70.98
     -
   * - ``ring_dout``
     - output
     - west
     - Metal3
     - y = 70.98
     -
   * - ``ring_shift``
     - input
     - west
     - Metal5
     - y = 69.72
     -
   * - ``ring_update``
     - input
     - west
     - Metal3
     - y = 69.72
     -
   * - ``ring_clk``
     - input
     - west
     - Metal5
     - y = 68.88
     -
   * - ``test_mode``
     - input
     - west
     - Metal3
     - y = 68.88
     -
   * - ``ring_capture``
     - input
     - west
     - Metal3
     - y = 67.62
     -
   * - ``rec_ready``
     - output
     - west
     - Metal3
     - y = 65.10
     -
   * - ``rec_valid``
     - input
     - west
     - Metal3
     - y = 64.26
     -
   * - ``scan_out[7:0]``
     - output
     - west
     - Metal3 (4), Metal5 (4)
     - y = 57.12 to 60.48
     - mixed
   * - ``ring_rst_n``
     - input
     - west
     - Metal3
     - y = 55.02
     -
   * - ``core_rst_n``
     - input
     - west
     - Metal5
     - y = 47.88
     -
   * - ``core_clk``
     - input
     - west
     - Metal3
     - y = 44.52
     -
   * - ``scan_en``
     - input
     - west
     - Metal3
     - y = 26.04
     -
   * - ``scan_in[7:0]``
     - input
     - west
     - Metal3 (4), Metal5 (4)
     - y = 21.42 to 24.78
     - mixed
   * - ``m_axis_tdata[127:0]``
     - output
     - east
     - Metal3 (93), Metal5 (35)
     - y = 678.72 to 863.52
     - mixed
   * - ``link_clk``
     - input
     - east
     - Metal3
     - y = 792.96
     -
   * - ``m_axis_tvalid``
     - output
     - east
     - Metal5
     - y = 760.20
     -
   * - ``m_axis_tready``
     - input
     - east
     - Metal3
     - y = 759.36
     -
   * - ``m_axis_tlast``
     - output
     - east
     - Metal3
     - y = 706.44
     -
   * - ``link_rst_n``
     - input
     - east
     - Metal3
     - y = 671.16
     -
   * - ``pt_in_data[135:0]``
     - input
     - south
     - Metal2 (68), Metal4 (68)
     - x = 1,167.36 to 1,232.16
     - bit 0 west, every 0.48
   * - ``pt_in_valid``
     - input
     - south
     - Metal2
     - x = 1,166.88
     -
   * - ``pt_out_data[135:0]``
     - output
     - north
     - Metal2 (68), Metal4 (68)
     - x = 1,167.36 to 1,232.16
     - bit 0 west, every 0.48
   * - ``pt_out_valid``
     - output
     - north
     - Metal2
     - x = 1,166.88
     -
   * - ``VDD``
     - inout
     - top
     - TopMetal1
     - 28 straps at x = 67.88 to 2,109.08, every 75.60, from y = 11.12 to 1,531.12
     -
   * - ``VSS``
     - inout
     - top
     - TopMetal1
     - 29 straps at x = 30.08 to 2,146.88, every 75.60, from y = 10.71 to 1,531.53
     -

686 signal pins and 2 supply pins on a die of 2,162.40 x 1,542.24 um.

The grid keeps release 1.1's pitches: 29 VSS TopMetal1 straps at
x = 30.08 + 75.6k um (k = 0 to 28) and 28 VDD straps at x = 67.88 + 75.6k um
(k = 0 to 27), each from y = 11.12 to 1,531.12 um. With the chip's TopMetal2 taken as above, VDD and VSS in
turn every 100 um, the block is fed at 224 VDD and 203 VSS points, which
``make compact-power-sources`` writes from the final layout into
``signoff/dpc_compact_power.toml``.

The derivative's workload power, from sign-off's power check of
``signoff/dpc_compact.toml`` on its recorded run (``runs/19``), is 79.82 mW
at the typical corner, 1.0% over 1.1-base's 79.04 mW: the SRAMs and
registers draw the same, and the clock trees and logic 0.37 and 0.38 mW
more. Its static IR drop at those feed points is 0.074% (0.89 mV, VDD) and
0.057% (VSS), and its grid's worst current is 19.5% of the kit's limit on
Metal1. A chip grid with TopMetal2 straps further apart than 200 um for a
net voids these figures as it does 1.1's.

Low-power revision
------------------

The low-power revision (``runs/20``, ``doc/power_plan.rst``) is a drop-in
for release 1.1's slot. It shares with release 1.1:

- the function, release 1.1's RTL with the high-water mark, and so the
  registers and ring segment of ``doc/interface.rst``; its clock-gate patch
  (``eco/low_power/rtl.patch``) changes only when internal registers load,
  and the revision's placed netlist is proved equal to the patched RTL,
- every port, its direction, layer and place, and the order of the pins
  along each edge (all 688 pins from ``flow/slot/dpc_slot.txt``; sign-off
  ``frozen`` and ``make slot-check`` pass),
- the outline (die 2,410.56 x 1,731.28 um) and the TopMetal1 straps, so the
  chip's TopMetal2 feeds it at release 1.1's 283 VDD and 256 VSS points
  (``signoff/dpc_power.toml``, unchanged),
- the clocks (core_clk 8.695 ns, link_clk 10 ns, ring_clk 50 ns, scan shift
  25 MHz), the constraints (``constraints/dpc_func.sdc`` and
  ``dpc_shift.sdc``) and every port budget (Timing at the boundary),
- the bench's workload: 1,135 patches per 1,000 lines and no late drop.

It differs in its netlist and placement, so a chip that takes it is timed
with its own views (``make lp-views``, into ``build/views_lp``):

- power: 72.82 mW on the workload at the typical corner against 79.04 mW
  for 1.1-base, 7.9% less; 38.5 nJ per delivered patch against 41.8 nJ,
- 218 clock gates against 188 (30 in front of registers that loaded every
  cycle), and a clock tree with buf_4 leaves, whose insertion delays differ
  (core_clk's mean register leaf 1.711 ns at the slow corner),
- Liberty models, SPEF and the hand-off SDC, and the timing at the ports:
  the ports' setup slack is at least +2.079 ns and their hold slack at least
  +0.091 ns in the block, within the same budgets,
- the scan chains' order (eight chains of 1,106 to 1,107 flops), and the
  same registers under the same names (8,852 with the spare flops).

Its static IR drop at release 1.1's feed points is 0.09% (1.04 mV, VDD) and
0.08% (0.91 mV, VSS), and its grid's worst current is 24.5% of the kit's
limit on Metal1.

64-line derivative
------------------

The 64-line derivative (``doc/lines64.rst``, ``doc/lines64_floorplan.rst``,
``runs/21``) is release 1.1's function with 64 lines per plane, for a
detector that reports a record up to 36 lines after its bottom row. It
shares with release 1.1:

- every port, its direction and layer, and the order of the pins along each
  edge, which keeps the chip's buses to the tap in their order,
- the clocks (core_clk 8.695 ns, link_clk 10 ns, ring_clk 50 ns, scan shift
  25 MHz), the constraints (``constraints/dpc_func.sdc`` and
  ``dpc_shift.sdc``) and every port budget in ns (Timing at the boundary),
- the registers and ring segment of ``doc/interface.rst``, with the
  high-water mark, and the counters' fields,
- the FIFO, the crop engines, the patch and the stream.

It does not share:

- the record-delay contract: a record may arrive up to 36 lines after its
  bottom row, the head record is dropped as late from a lag of 47 lines (15
  in release 1.1), and after a core reset the detector must drop every
  record of a row numbered before ``rec_line0`` (``doc/lines64.rst``),
- the outline, the pins' places along each edge, the grid's straps and feed
  points, and the macros (six ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` banks),
- its netlist, Liberty models, SPEF, hand-off SDC, clock insertion delays
  and timing at the ports, and the scan chain order; a chip that takes the
  derivative is floorplanned and timed with its own views
  (``make lines64-views``, into ``build/views_lines64``).

Its die is 2,763.36 x 1,988.28 um (5,494,412 um2) around a core of
2,743.20 x 1,965.60 um, which starts 10.08 um in from the west and east
edges and 11.34 um in from the south and north edges. The pins are placed
by ``flow/floorplan_pins.tcl`` in release 1.1's order: each plane's pixels
at its channel (the diff plane's at y = 353.5 to 421.4 um), the records,
ring, clocks and test below them, the stream between the FIFO pairs, and the
pass-through pins at x = 1,703.5 to 1,783.5 um on the south and north edges,
at the same x on both. The derivative's slot reference,
``signoff/dpc_lines64_slot.txt``, lists every pin and strap of its final
layout, and ``make slot-check`` compares the layout with it and the pin
order along each edge with release 1.1's.

.. Generated by scripts/pin_table.py from build/dpc_lines64/final.def; do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 22 24 14

   * - Port
     - Dir
     - Edge
     - Layers
     - Centre (um from the die origin)
     - Bit order
   * - ``pix_test_data[63:0]``
     - input
     - west
     - Metal3 (32), Metal5 (32)
     - y = 1,577.94 to 1,623.30
     - mixed
   * - ``pix_test_valid``
     - input
     - west
     - Metal3
     - y = 1,595.58
     -
   * - ``pix_test_sol``
     - input
     - west
     - Metal3
     - y = 1,583.82
     -
   * - ``pix_test_eol``
     - input
     - west
     - Metal3
     - y = 1,581.30
     -
   * - ``pix_ref_data[63:0]``
     - input
     - west
     - Metal3 (38), Metal5 (26)
     - y = 788.34 to 837.06
     - mixed
   * - ``pix_ref_valid``
     - input
     - west
     - Metal3
     - y = 809.34
     -
   * - ``pix_ref_eol``
     - input
     - west
     - Metal5
     - y = 784.98
     -
   * - ``pix_ref_sol``
     - input
     - west
     - Metal3
     - y = 784.14
     -
   * - ``pix_diff_data[63:0]``
     - input
     - west
     - Metal3 (33), Metal5 (31)
     - y = 362.46 to 412.02
     - mixed
   * - ``pix_diff_valid``
     - input
     - west
     - Metal5
     - y = 403.62
     -
   * - ``pix_diff_eol``
     - input
     - west
     - Metal3
     - y = 399.42
     -
   * - ``pix_diff_sol``
     - input
     - west
     - Metal5
     - y = 398.58
     -
   * - ``rec_data[47:0]``
     - input
     - west
     - Metal3 (29), Metal5 (19)
     - y = 166.74 to 225.54
     - mixed
   * - ``rec_line0``
     - output
     - west
     - Metal3
     - y = 223.86
     -
   * - ``ring_din``
     - input
     - west
     - Metal5
     - y = 223.02
     -
   * - ``ring_dout``
     - output
     - west
     - Metal3
     - y = 223.02
     -
   * - ``ring_shift``
     - input
     - west
     - Metal5
     - y = 222.18
     -
   * - ``ring_update``
     - input
     - west
     - Metal3
     - y = 222.18
     -
   * - ``ring_clk``
     - input
     - west
     - Metal5
     - y = 221.34
     -
   * - ``test_mode``
     - input
     - west
     - Metal3
     - y = 221.34
     -
   * - ``ring_capture``
     - input
     - west
     - Metal3
     - y = 220.50
     -
   * - ``rec_ready``
     - output
     - west
     - Metal3
     - y = 216.30
     -
   * - ``rec_valid``
     - input
     - west
     - Metal3
     - y = 212.94
     -
   * - ``scan_out[7:0]``
     - output
     - west
     - Metal3 (4), Metal5 (4)
     - y = 204.54 to 207.06
     - mixed
   * - ``ring_rst_n``
     - input
     - west
     - Metal3
     - y = 202.02
     -
   * - ``core_rst_n``
     - input
     - west
     - Metal5
     - y = 191.94
     -
   * - ``core_clk``
     - input
     - west
     - Metal3
     - y = 187.74
     -
   * - ``scan_en``
     - input
     - west
     - Metal3
     - y = 53.34
     -
   * - ``scan_in[7:0]``
     - input
     - west
     - Metal3 (4), Metal5 (4)
     - y = 21.42 to 23.94
     - mixed
   * - ``m_axis_tdata[127:0]``
     - output
     - east
     - Metal3 (93), Metal5 (35)
     - y = 901.74 to 1,086.54
     - mixed
   * - ``link_clk``
     - input
     - east
     - Metal3
     - y = 1,015.98
     -
   * - ``m_axis_tvalid``
     - output
     - east
     - Metal5
     - y = 983.22
     -
   * - ``m_axis_tready``
     - input
     - east
     - Metal3
     - y = 982.38
     -
   * - ``m_axis_tlast``
     - output
     - east
     - Metal3
     - y = 929.46
     -
   * - ``link_rst_n``
     - input
     - east
     - Metal3
     - y = 894.18
     -
   * - ``pt_in_data[135:0]``
     - input
     - south
     - Metal2 (68), Metal4 (68)
     - x = 1,711.20 to 1,776.00
     - bit 0 west, every 0.48
   * - ``pt_in_valid``
     - input
     - south
     - Metal2
     - x = 1,710.72
     -
   * - ``pt_out_data[135:0]``
     - output
     - north
     - Metal2 (68), Metal4 (68)
     - x = 1,711.20 to 1,776.00
     - bit 0 west, every 0.48
   * - ``pt_out_valid``
     - output
     - north
     - Metal2
     - x = 1,710.72
     -
   * - ``VDD``
     - inout
     - top
     - TopMetal1
     - 36 straps at x = 67.88 to 2,713.88, every 75.60, from y = 11.12 to 1,977.16
     -
   * - ``VSS``
     - inout
     - top
     - TopMetal1
     - 37 straps at x = 30.08 to 2,751.68, every 75.60, from y = 10.71 to 1,977.57
     -

686 signal pins and 2 supply pins on a die of 2,763.36 x 1,988.28 um.

The grid keeps release 1.1's pitches: 37 VSS TopMetal1 straps at
x = 30.08 + 75.6k um (k = 0 to 36) and 36 VDD straps at x = 67.88 + 75.6k um
(k = 0 to 35). With the chip's TopMetal2 taken as above, VDD and VSS in turn
every 100 um, the block is fed at 360 VDD and 333 VSS points, which
``make lines64-power-sources`` writes from the final layout into
``signoff/dpc_lines64_power.toml``.

The derivative's workload power, from sign-off's power check of
``signoff/dpc_lines64.toml`` on its recorded run (``runs/21``), is 74.44 mW
at the typical corner, 1.62 mW over the low-power revision's 72.82 mW: its
SRAMs draw 43.80 mW against 42.66 mW, its logic and clock tree 0.81 mW more
on the larger die, and its registers 0.33 mW less. Its static IR drop at its
own feed points is 0.150% (1.80 mV), and its grid's worst current is 25.6%
of the kit's limit on Metal1. A chip grid with TopMetal2 straps further
apart than 200 um for a net voids these figures as it does 1.1's.
