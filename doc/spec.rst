bellingham-dpc specification
============================

The defect patch capture buffer keeps the last 32 lines of the test,
reference and difference images of one sensor tap. For every blob that the
detector reports, it crops a 16 x 16 pixel patch of all three planes around
the blob and sends it to the link block on a 128-bit AXI4-Stream. The chip
holds four copies, one per tap. The block is built flat in IHP SG13G2 with
ten SRAM macros of the kit and about 30,000 standard cells (28,761 at the
first synthesis with three crop engines, ``runs/01_engine_count.rst``), and
closes core_clk at 115 MHz at the slow corner. The 130 MHz grade is a second
layout of the same function in the same slot, with core_clk at 7.692 ns
(``doc/grade_130.rst``). Figures that follow the core clock are given below
for both grades.

Port and register behaviour is specified in ``doc/interface.rst``, and the
notes for chip integration are in ``doc/integration.rst``.

Design
------

Pixels of the three planes enter on the west edge and are written into six
single-port line buffer banks. Records enter beside them and wait in a sorted
retirement queue until their bottom row is complete. A dispatcher hands the
oldest record to a free crop engine, which reads its window out of the banks,
aligns each row of each plane into one 128-bit beat and writes the beats into
a slot of the patch FIFO. The FIFO crosses into link_clk, where the stream
output sends each patch as one packet. A register ring on its own clock holds
the configuration and reads the event counters. A 136-bit bus of the
neighbouring tap passes through the block from south to north.

.. list-table::
   :header-rows: 1
   :widths: 22 24 10 44

   * - Unit
     - Module
     - Clock
     - Contents
   * - line writer (x3)
     - ``dpc_line_writer``
     - core
     - port registers, line framing, bank write address
   * - line numbers
     - ``dpc_line_numbers``
     - core
     - one line counter for all planes, join window, row completion
   * - line buffer banks (x6)
     - ``dpc_sram_sp512x64``
     - core
     - RM_IHPSG13_1P_512x64_c2_bm_bist, even and odd bank of each plane
   * - bank arbiter
     - ``dpc_bank_arbiter``
     - core
     - writers first, then one engine read per cycle in rotating priority
   * - read path
     - ``dpc_read_path``
     - core
     - bank input registers, a register at each bank output, even/odd
       select onto three 64-bit plane buses
   * - retirement queue
     - ``dpc_retire_queue``
     - core
     - 32 entries of 48 bits, sorted by bottom row, one-cycle insert
   * - dispatcher
     - ``dpc_dispatch``
     - core
     - record port, validity, late and incomplete drops, slot
       reservation, engine choice, ``rec_ready``
   * - crop engine (x ``NUM_ENGINES``)
     - ``dpc_crop_engine``
     - core
     - window, even and odd row cursors, three row slots of three beats
   * - alignment shifter
     - ``dpc_align_shifter``
     - core
     - one 64-bit word of a plane into the byte lanes of its beat
   * - packer
     - ``dpc_packer``
     - core
     - port A select, commits in dispatch order
   * - patch FIFO
     - ``dpc_patch_fifo``
     - core, link
     - four RM_IHPSG13_2P_512x32_c2_bm_bist, Gray counts, realignment,
       link-side read, high-water mark (release 1.1)
   * - stream output
     - ``dpc_axis_out``
     - link
     - read register, two-entry output buffer, TLAST
   * - counters
     - ``dpc_counters``
     - core
     - cumulative event counters, snapshot of the counters and the mark
   * - register ring
     - ``dpc_ring``, ``dpc_ring_config``
     - ring, core
     - 128-bit segment, configuration and its crossing, snapshot handshake
   * - pass-through
     - ``dpc_passthrough``
     - core
     - two register stages for 136 bits and valid
   * - wrappers
     - ``dpc_sram_*``, ``dpc_clock_gate``, ``dpc_sync``,
       ``dpc_reset_sync``
     -
     - kit macros, sg13g2_slgcp_1, two-flop synchronizer, reset
       synchronizer

``dpc_line_buffer`` groups the writers, line numbers, banks, arbiter and read
path. ``dpc_crop`` groups the engines and the packer. Both are plain wrappers
and keep no logic of their own.

Line buffers
~~~~~~~~~~~~

A line is 256 pixels of 8 bits in 32 beats of 64 bits. Row r of a plane is
stored in bank r[0] (even or odd) at address {r[4:1], beat}. Each bank holds
16 rows, so a plane keeps 32 lines and the slot of row r is rewritten by line
r+32.

The three planes share one line counter. The first plane to open a line
takes the next number and the others join it when they open within 8 cycles.
A number is issued only at a line start, 56 or more cycles after the
previous one: on a sol that cuts no line short, or on any other attempt when
a second plane tries within 8 cycles, as every plane does at a line start.
One plane's extra beat, early eol or sol in mid-line therefore fails at any
line period and cannot shift the later numbers. Lines are at least 64 cycles
apart and the sols of one line lie within 8 cycles, so every plane's next
sol comes 56 or more cycles after the newest number, and a plane that missed
a line or came late to it opens the next on time. After a core reset, line 0 opens only at
the first sol that follows 8 quiet cycles, and ``rec_line0`` marks it for the
detector, which numbers its rows from there. The framing rules are given
exactly in ``doc/interface.rst``.

A row is complete when its 32nd beat has been written in all three planes.
Completion of row n becomes final when the join window of line n+1 closes,
and the slot flag is cleared when line n+32 takes the slot.

The writers always win their banks. Engines read the three planes in
lockstep at one word address, so one read occupies the even or the odd bank
of every plane, and a read of parity q waits in any cycle in which any plane
writes parity q. There is exactly one read per cycle in total because FIFO
port A takes one beat per cycle and one read yields one beat on average.

Each bank output is registered next to the macro, and the even/odd select of
each plane follows that register. A word granted in cycle g is on the plane
bus in cycle g+3.

Records and the retirement queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is {bottom row, center column, tag} in 48 bits. It is registered at
the port and inserted in the next cycle. The queue holds up to 32 records
sorted by bottom row, compared by the sign of the 16-bit difference so that
the wrap at 2^16 is harmless, and equal rows keep their arrival order. The
head is entry 0. An insert and a pop can happen in the same cycle, so each
entry selects among hold, shift toward the head, shift toward the tail and
the new record. The new record and the shift enables fan out to all 32
entries, which is the widest broadcast in the block.

To keep the pop off that broadcast, a pop takes effect at once on the head
that the dispatcher sees, and the entries move toward the head one cycle
later from a register. The queue therefore supports a pop in every cycle.

A record is invalid, and counted but not inserted, when no line has opened
since the core reset or when its bottom row lies ahead of the newest line.
Before the line counter first wraps, a bottom row above the newest line is
invalid as well. This keeps a wrong row from holding an entry for thousands
of lines.

The head record is taken from the queue in one of three ways:

- dispatched, when its bottom row is complete, an engine is free, the FIFO
  has a free slot and the FIFO is not realigning
- dropped as late, when the newest line is 15 or more lines past its bottom
  row (any plane has started line bottom+15)
- dropped as invalid, when its bottom row is not complete and can no longer
  complete, because the join window of line bottom+1 has closed

The window covers rows r0 = bottom-15 to bottom and columns c0 to c0+15,
with c0 = clamp(column-8, 0, 240). Rows before line 0 exist only while the
line counter has not wrapped since reset (bottom row below 15). They are sent
as zero beats and never read.

Crop engines and the packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine reads words w0 = c0/8 to w0+2 of each row (w0 and w0+1 when c0 is a
multiple of 8), so a patch takes at most 16 x 3 = 48 read cycles. It keeps one
row cursor for the even and one for the odd rows of the window, and asks for
the topmost unread row. When its last request of a parity was refused, it
turns to the other parity, so a writer burst that holds one parity leaves the
read slot to the other. When both were refused, it alternates.

Read credits come from three row slots per engine, each holding the three
beats of one row. A row is requested only into a free slot, and a slot is
free again when its third beat has been written into the FIFO. Each plane has
an alignment shifter that places the bytes of a word into the lanes of its
beat from offset c0 mod 8, so every row of every plane becomes one beat,
written to its fixed place in the patch slot (beat 1 + 3 x row + plane). Rows
may therefore be read and written in any order.

The packer gives port A one beat per cycle. Row beats go first, because their
row slots hold back reads, and header and zero beats fill the free cycles.
Among engines the choice rotates. Port A is driven from the engine's beat
register through the packer's select, with no register in between, so the
FIFO channels hold only port B's registers and the crossing logic.

An engine is free again when all 49 beats of its patch are written. The
packer commits patches in dispatch order, one per cycle at most. A packet is
the header beat and 48 row beats, the header carrying the tag, bottom row,
column, window origin, number of zero rows, tap identifier and a 16-bit
sequence number that counts dispatched patches from 0 after core reset.

Patch FIFO and stream
~~~~~~~~~~~~~~~~~~~~~

The FIFO is 512 x 128 bits, macro k holding bits 32k+31:32k, with port A
written on core_clk and port B read on link_clk. It is divided into 10 slots
of 49 beats (slot s at beats 49s to 49s+48). Three 4-bit counts modulo 16
keep track of them:

- reserved, on the core side, advanced at dispatch
- committed, on the core side, advanced at each commit and sent to the link
  in Gray code
- read, on the link side, advanced when the link has taken the beat with
  TLAST (``packet_sent`` in ``dpc_axis_out``), and sent to the core in Gray
  code

A slot is free when reserved minus read is below 10. Each Gray count changes
by at most one per source cycle. The link starts a packet only when it has
been committed whole, so ``m_axis_tvalid`` stays high from header to TLAST
while ``m_axis_tready`` is high. The stream output keeps four read credits,
which cover the loop from the read decision to the output register, and a
two-entry output buffer.

Register ring and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 128-bit ring segment runs on ring_clk between ``ring_din`` and
``ring_dout``. It holds the configuration (capture enable and tap identifier)
and, after a capture, a snapshot of the counters and of the FIFO high-water
mark, and a snapshot-valid bit.
The counters (records accepted, patches sent, late drops, invalid drops,
patches lost to a link reset, framing errors per plane) live in the core
domain, count from core reset and wrap. A capture copies them and clears
nothing, so a snapshot that is discarded costs no event. Patches sent are
counted in the core domain, one for each step of the read count that arrives
from the link side.

The snapshot request leaves the ring domain from its own register, which is
set by the capture and cleared by the synchronized acknowledge, so no decode
of the ring's state machine crosses the boundary.

The configuration reaches the core as a qualified crossing. The ring side
flips a toggle with every load of its configuration register, and the core
loads the configuration when its synchronized copy of the toggle changes.
After a core reset the core asks for the configuration again, and
``rec_ready`` stays low until it has arrived.

Release 1.1 adds the FIFO high-water mark to the snapshot, in segment bits
12:9. The release-1.0 RTL in ``rtl/`` stays as it was signed off, and the
change is the patch ``eco/high_water/rtl.patch``, which the build applies to a
copy, with the testbench and model changes in ``eco/high_water/bench.patch``.
The FIFO's core side keeps the mark beside its own counts. It takes the
reservation count minus its view of the read count (``in_use``) and raises the
mark only in its run state (``CORE_RUN``), where that difference is a true
number of slots in use. The core's configuration load in ``dpc_ring_config``
(``cfg_load``) restarts the mark, ``dpc_counters`` copies it with the counters,
and ``dpc_ring`` loads the copy into the segment with them, so it crosses as
one more qualified snapshot word.

We restart the mark with the configuration and not with the snapshot. A mark
cleared by each copy would lose its peak whenever the ring discards that
snapshot, after a second capture, a shift before the arrival or a ring reset
during the handshake, and the core cannot tell which copies the ring kept.

Pass-through
~~~~~~~~~~~~

``pt_in_valid`` and ``pt_in_data[135:0]`` are registered twice on core_clk and
leave as ``pt_out_*`` exactly two cycles later. The data registers are clock
gated by their valid and hold otherwise. Core reset clears both valid
stages.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 46

   * - Clock
     - Port edge
     - Period (ns)
     - Setup uncertainty (ns)
     - Domain
   * - core_clk
     - west
     - 8.695 (115 MHz), 7.692 (130 MHz)
     - 0.261, 0.231
     - writers, banks, queue, engines, packer, FIFO port A, counters,
       pass-through, configuration copy
   * - link_clk
     - east
     - 10.0
     - 0.300
     - FIFO port B, stream output
   * - ring_clk
     - west
     - 50.0
     - 1.500
     - ring segment and configuration register

Setup uncertainty is 3% of each period. Hold uncertainty is 0.05 ns
everywhere, and 5% OCV applies to cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Mode
     - Constraints
     - Clocks
     - Pins
   * - ``func``
     - ``constraints/dpc_func.sdc``, ``constraints/dpc_130_func.sdc``
     - the three clocks above, asynchronous to each other
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``constraints/dpc_shift.sdc``
     - all three at 40 ns (25 MHz) from one tester clock, timed together
     - ``scan_en`` = 1, ``test_mode`` = 1, a quarter of the period on every
       port

The layout flow reads ``constraints/dpc_flow.sdc`` (``dpc_130_flow.sdc`` for
the 130 MHz grade), which leaves ``scan_en`` and ``test_mode`` free so that
repair sees the shift paths and the reset bypass together with the mission
paths. The core period stands only in ``constraints/dpc_period.sdc`` and
``constraints/dpc_130_period.sdc``. The mode and flow files of each grade read
its period file and then the shared rules (``dpc_func_rules.sdc`` or
``dpc_flow_rules.sdc``), which derive the core setup uncertainty, the crossing
bounds, the test pins' budget and the core reset bound from it.
``constraints/dpc_mission.sdc`` holds what ``func`` and the flow share, and
``constraints/dpc_common.sdc`` the derates, drivers and loads. Both grades
use ``constraints/dpc_shift.sdc``, because shift does not follow the core
period.

Clock crossings
~~~~~~~~~~~~~~~

Every signal that changes domain goes through ``dpc_sync`` or is qualified by
one that does. Crossing paths are bounded by ``set_max_delay`` without clock
latency, to one core_clk period, or one link_clk period on paths from
link_clk, and have no hold check in ``func``. The bound keeps the skew between
the bits of a Gray count under one step, and keeps qualified words ahead of
their qualifier. In ``shift`` the three clocks are one, and the layout flow
keeps hold at zero on these paths so that repair fixes it.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - Direction
     - Scheme
   * - committed count
     - core to link
     - 4-bit Gray count, two flops
   * - read count
     - link to core
     - 4-bit Gray count, two flops
   * - realign request and acknowledge
     - link to core, core to link
     - four-phase level handshake
   * - snapshot request and acknowledge
     - ring to core, core to ring
     - four-phase level handshake, each from its own register
   * - snapshot words
     - core to ring
     - held by the core until the request drops, loaded on the synchronized
       acknowledge
   * - configuration toggle
     - ring to core
     - toggle, two flops
   * - configuration words
     - ring to core
     - held in the ring from one toggle flip to the next, loaded when the
       synchronized toggle changes
   * - configuration request
     - core to ring
     - level, two flops

Clock structure
~~~~~~~~~~~~~~~

The SRAMs read in 6.6 ns at the slow corner, of a period of 8.695 ns at
115 MHz and 7.692 ns at 130 MHz, and need up to 1.05 ns of hold on their
inputs (kit Liberty). Their clock pins (A_CLK of all ten macros and B_CLK of
the four FIFO macros) are therefore clocked ahead of the mean register leaf
of their clock. The advance lends a macro's read path time and shortens the
hold fix on its inputs, and it takes the same time from the setup of those
inputs. It is therefore set for each group of clock pins, from the slack on
both sides of its macros, as a window with an aim (``sram_advance`` in
``flow/settings.tcl``, restated for the 130 MHz grade in
``flow/grade_130/settings.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 16 38

   * - Group
     - Pins
     - 115 MHz, min / aim / max (ns)
     - 130 MHz, min / aim / max (ns)
     - Setup of the macros' inputs
   * - line buffers, A_CLK
     - 6
     - 0.30 / 0.45 / 0.60
     - 0.45 / 0.60 / 0.75
     - over 5 ns to spare at both periods
   * - FIFO port A, A_CLK
     - 4
     - 0.30 / 0.45 / 0.60
     - 0.30 / 0.40 / 0.50
     - ``A_DIN`` +2.27 ns at 8.695 ns, about +1.3 ns at 7.692 ns less up to
       0.25 ns for the Metal5 wires over the macros
   * - FIFO port B, B_CLK
     - 4
     - 0.30 / 0.45 / 0.60
     - 0.30 / 0.45 / 0.60
     - over 5 ns to spare on link_clk

Only the line buffers' inputs and port B's have over 5 ns of setup to spare
(+6.73 and +5.61 ns in the sign-off of release 1.1, ``runs/17``). The line
buffers' read path binds the 130 MHz grade, so that grade raises their
window by 0.15 ns. Port A only writes, so its advance lends no read path
anything. Its ``A_DIN`` pins are driven from the engines with no register
between, which the 10-cycle record bound leaves no room for, and they have
the block's worst hold slack (+0.101 ns at the fast corner). Their window
therefore ends at 0.50 ns in the 130 MHz grade, and their hold is left to
hold repair. Port B's clock and its read into the stream output keep the
period of link_clk, so its window is the same in both grades. The figures
behind each window are in ``doc/grade_130.rst``.

The clock tree stage (``flow/cts.tcl``) takes the 14 SRAM clock pins off the
clock nets, builds the register trees without them, and then hangs each pin
on an early tap of its own clock's tree, above every clock gate. A buffer
beside the tap drives the wire to the macro. Each pin is tried on the six
taps whose arrival comes nearest the aim, with that buffer alone and with a
second buffer beside the clock pin, and keeps the try whose measured offset
comes nearest its group's aim among those with a clock slew of at most
0.15 ns at the slow corner. A pin that ends outside its window, because
later taps loaded its net, is placed again. Every cell that drives a clock
net is then frozen, so that timing repair cannot move the offsets.

The trees use sg13g2_buf_16 and sg13g2_buf_8 only, with at most 8 sinks per
leaf buffer and a skew bound of 0.15 ns (1.7% of the core period at
115 MHz, 2.0% at 130 MHz). Leaves of sg13g2_buf_2 reached 112 ps of slew and
added about 0.1 ns of latency (``runs/03``). Only the root nets take the
tree's double-spaced rule, and the SRAM clock wires route at the default
rule. With the rule on more levels, trunks and stubs overflowed the vertical
tracks at the SRAM pin rows by one or two (``runs/04_pin_row_overflow.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 12 22 26

   * - Run
     - Corner
     - Parasitics
     - SRAM pins ahead (ns)
   * - two engines, ``runs/03_clock_tree_routing.rst``
     - slow
     - extracted
     - 0.36 to 0.51
   * - three engines, ``runs/04`` trial e (clock tree report)
     - slow
     - placement estimate
     - 0.43 to 0.51
   * - two engines, a trial build not recorded in ``runs/``
     - fast
     - placement estimate
     - 0.10 to 0.22
   * - release 1.1, released layout, ``runs/17``
     - slow
     - extracted
     - 0.35 to 0.49

Each pin's window is judged at the slow corner, by the clock tree stage,
which fails outside it, and by the clock offset check
(``scripts/clock_offsets.tcl``, ``make clock-offsets``), which takes the
windows from the settings of the layout's grade. At the fast corner every
delay of the tree shrinks, and the offsets shrink with the latency, to about
half. We expect this and accept it. The read path binds only at the slow
corner, where the offset lends it time. At the fast corner the SRAM access
is far shorter, and setup had +3.32 ns of slack in the run of
``runs/04`` trial e (estimated from the global routes). Hold into the SRAM
inputs is repaired at the fast corner with the offsets as they are there, so
the smaller offset costs hold buffers and not a failure (fast hold +0.043 ns
in the same run). The fast-corner offsets have not been measured at three
engines, and no window is checked at that corner.

Clock gates are sg13g2_slgcp_1 behind ``dpc_clock_gate``, with SCE on
``scan_en``. They gate each queue entry, the engines' record, window, word
and row slot registers, the pass-through data stages and the ring segment.

Scan
~~~~

Every flop becomes a scan flop after the floorplan, keeping its name. After
the first global placement the flops are stitched by location into eight
chains of equal length (within 5%), from ``scan_in[i]`` to ``scan_out[i]``. A
chain that changes clock domain passes a lockup latch (sg13g2_dllrq_1), and
the first stage of a synchronizer is chained straight into its second, so
that no chain ends on it. ``test_mode`` bypasses the reset synchronizers so
that the reset ports control the registers directly.

Resets
~~~~~~

Each domain has an asynchronous active-low reset port, released through
``dpc_reset_sync`` (two flops, asynchronous assertion, synchronous release).
Logic behind a reset sees it released after the second rising edge of its
own clock following the port's release, so an input at the first two rising
edges is ignored and the first cycle after the internal release, which
begins at the second edge, is taken at the third. The core domain also has
``core_rst_hold_n``, a flop without reset that samples the synchronized core
reset in every cycle.

The registers that drive FIFO port A (the engines' beat, address and valid
registers, the packer's select and commit registers) and the FIFO's
reservation and commit counts are reset synchronously by ``core_rst_hold_n``
and never asynchronously. An asynchronous clear of these registers near an
A_CLK edge could write zeros over a committed patch or land a write at a
mixed address. The committed Gray count is not cleared by the core reset at
all, because a clear could be caught half way by the link. It returns to zero
only through a realignment.

All three resets are asserted together at power-on. What a reset of one
domain alone does is given under special cases below.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. Every input
is driven by sg13g2_buf_4 and every output sees 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 22 22

   * - Interface
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - pixels, ``pix_*``
     - west
     - core
     - 3.5
     -
   * - records, ``rec_valid``, ``rec_data`` / ``rec_ready``,
       ``rec_line0``
     - west
     - core
     - 3.9
     - 3.9
   * - pass-through, ``pt_in_*`` / ``pt_out_*``
     - south / north
     - core
     - 4.3
     - 4.3
   * - stream, ``m_axis_tready`` / ``m_axis_tdata``, ``tvalid``, ``tlast``
     - east
     - link
     - 5.0
     - 5.0
   * - ring, ``ring_din``, ``ring_shift``, ``ring_capture``,
       ``ring_update`` / ``ring_dout``
     - west
     - ring
     - 20
     - 20
   * - test, ``scan_en``, ``test_mode``, ``scan_in`` / ``scan_out``
     - west
     -
     - 25% of the period
     - 25% of the period

The budgets in ns are the same in both grades. Only the test pins' quarter
of the period follows the core clock: 2.174 ns at 115 MHz and 1.923 ns at
130 MHz in mode ``func`` and in the layout flow, and 10 ns in ``shift``.

Every output leaves from a register (``rec_ready``, ``rec_line0``,
``pt_out_*``, ``m_axis_*``, ``ring_dout``), so the record budget also gives
the detector a registered ready. Inputs reach their first register through at
most a gate or a clock-gate enable (valid qualifiers, the record load enable,
the ring segment gate, ``m_axis_tready`` into the output buffer).

Floorplan
---------

The block is arranged by function, as in the layout by functional block
described in "CMOS 8-bit Single-Chip Microcomputer Family", section 3.2: each
unit is a rectangle on the path of the data, from pixels in the west to the
stream in the east.

Outline
~~~~~~~

The die is 1.4:1 with the long side east-west, sized at a starting
utilization of 52% with the macros counted. ``flow/floorplan.tcl`` sums the
cell and macro areas of the synthesized netlist (before scan), divides by
0.52, rounds the height up to whole rows (3.78 um) and the width to whole
sites (0.48 um), and adds a margin of 10.08 um east-west and 11.34 um
north-south. The figures below are from the floorplan log of the run in
``runs/04_pin_row_overflow.rst`` (trial e), on the RTL of commit ``c055ed3``
with three engines.

.. list-table::
   :header-rows: 1
   :widths: 44 14 20 22

   * - Item
     - Count
     - Size (um)
     - Area (um2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6
     - 784.48 x 191.34
     - 900,614
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - 685.49 x 219.77
     - 602,601
   * - standard cells, synthesized
     -
     -
     - 620,429
   * - total
     -
     -
     - 2,123,644

At 52% the core is 2,123,644 / 0.52 = 4.08 mm2, and at 1.4:1 it is
sqrt(4.08 / 1.4) = 1.708 mm high and 2.390 mm wide. After rounding the core
is 2,390.4 x 1,708.6 um (x = 10.08 to 2,400.48 um, y = 11.34 to 1,719.90 um)
and the die 2,410.56 x 1,731.28 um, which the LEF view repeats. Before
synthesis we had estimated 620,000 um2 of cells and a core near
2,390 x 1,710 um. With two engines the floorplan check measured a
2,323.2 x 1,663.2 um core, which puts the bottom of the line buffer stack at
y = 220.7 um as recorded in ``runs/02_floorplan.rst``.

The outline is fixed in ``flow/settings.tcl`` (``core_size``) from commit
``818218f`` on, so later netlists move neither the outline nor the macros.
The pins stay on their edges and within their ranges, but the pin placer may
shift them along the edge from one netlist to the next, so the chip takes
their positions from the released LEF. The 130 MHz grade takes every pin
from the slot reference of release 1.1 (``flow/slot/dpc_slot.txt``) instead
of the pin placer, so that its pins are those of the released LEF. The
floorplan reports the utilization of each netlist against it (52.0% at the
RTL freeze, commit ``3aad8c4``).

Placement
~~~~~~~~~

::

   north edge: pt_out at x = 1,200
   +----------------------------+----+-------------------------------+
   | test even   (R0)           |    |                               |
   |==== test channel ====   E  | c  |  packer    +--------------+   |
   | test odd    (MX)        N  | o  |            | FIFO 0 (R0)  |   |
   | ref even    (R0)        G  | r  |            |=== ch A =====|   |
   |==== ref channel =====   I  | r  |            | FIFO 1 (MX)  |   |  east:
   | ref odd     (MX)        N  | i  |            +--------------+   |  m_axis_*
   | diff even   (R0)        E  | d  |              stream output    |  link
   |==== diff channel ====   S  | o  |            +--------------+   |
   | diff odd    (MX)           | r  |            | FIFO 2 (R0)  |   |
   +----------------------------+    |            |=== ch B =====|   |
   | records, queue, dispatch        |            | FIFO 3 (MX)  |   |
   +----------------------------+----+------------+--------------+---+
   west: pixels at each channel, records, ring, clocks and test to the south
   south edge: pt_in at x = 1,200

- The line buffer stack sits against the west edge, test at the top. Each
  plane's even bank (R0) and odd bank (MX) face a common 70 um channel that
  holds the read registers of both banks and the even/odd select bit by bit.
  The writer's input registers sit at the channel's west mouth, next to that
  plane's pins, and the plane bus leaves at its east mouth. The first
  floorplan had 60 um (and a trial had 64 um), but global routing overflowed
  Metal3 at the east mouths, where the data pins of both banks leave, and at
  70 um no Metal3 overflow remained (``runs/02``). A pair is
  2 x 191.34 + 70 = 452.7 um high, and three pairs with 40 um between them
  make about 1,438 um, placed down from the north core edge. The script
  rounds each channel and gap up to whole rows (71.82 and 41.58 um) and
  places each bank on a row, so the banks span y = 266.0 to 1,718.5 um in
  the run of ``runs/04`` trial e (three engines). With the smaller
  two-engine outline the stack started at y = 220.7 um (``runs/02``).
- Records, queue and dispatch were planned for the south strip below the
  stack, from the west core edge to the corridor (DR-11). With the
  three-engine outline the strip is about 1,150 x 215 um clear of the lowest
  bank's halo (y = 11.3 to 226.0 um), about 0.25 mm2 for a queue of about
  0.20 mm2 with growth (estimate). The stack keeps its height when the
  outline changes, so a smaller outline shrinks only this strip. In practice
  the placer leaves the strip almost empty, because it pulls the queue and
  dispatch toward the middle of the block, where they meet the engines
  (``runs/02``, and ``doc/images/placement.png`` from commit ``e1f57ef``).
  Timing passed without a region for them, so none is set. The room that
  DR-11 asked for is there, but the floorplan check does not measure the
  strip's density.
- Engines and shifters sit just east of the line buffers, between the bank
  halos and the corridor, where the three plane buses arrive.
- The FIFO macros stand 40 um in from the east core edge, in two pairs,
  each pair facing a common 60 um channel that holds port B's read registers
  and the crossing logic. Flush against the core edge, the wires from the
  channels to the stream output had only the 10 um between core and die, and
  Metal2 overflowed there (``runs/02``). The stack is
  4 x 219.77 + 2 x 60 + 200 = 1,199 um, centred vertically. The stream
  output stage sits in the 200 um between the pairs, next to the east pins.
  The packer sits west of the FIFO channels, where the engines' beats arrive
  on the Metal3 and Metal5 tracks that cross the corridor.
- Macros are placed by script on the manufacturing grid, in R0 or MX only,
  with 40 um halos outside their pin channels. Channel mouths carry 40 um
  soft blockages so that the read registers stay inside and the buses keep
  room to leave. The scripts find the macros by master name.

Pass-through corridor
~~~~~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4, and Metal5 is horizontal, so no vertical
route crosses a macro. The pass-through therefore runs in an 80 um
macro-free corridor centred on x = 1,200 um, on Metal2 and Metal4. Its
137 pins sit at the same x on the south and north edges, one site (0.48 um)
apart and alternating between Metal2 and Metal4, so that stacked taps abut.
Each register stage is held in its own 80 x 200 um region centred on
x = 1,200 um, stage 1 a quarter of the core height from the south edge and
stage 2 a quarter from the north edge (y = 438.5 and 1,292.8 um in the run of
``runs/04`` trial e). Without the regions the placer put both stages together
near the middle of the corridor (``runs/02``). This leaves about
0.43 mm of wire between each pin and its register, inside the 4.3 ns port
budget, and about 0.85 mm between the stages, inside one period.

The plane buses and the FIFO write data cross the corridor on Metal3 and
Metal5, and their vertical runs stay on their own side.

Pins
~~~~

- West edge, at each plane's channel: ``pix_<plane>_*`` (67 pins per plane).
- West edge, south of the stack: ``rec_*``, ``ring_*``, ``core_clk``,
  ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``test_mode``.
- East edge, between the FIFO pairs: ``m_axis_*``, ``link_clk``,
  ``link_rst_n``.
- South and north edges, in the corridor: ``pt_in_*`` and ``pt_out_*``.

Pins use Metal3 and Metal5 on the east and west edges and Metal2 and Metal4
on the north and south edges, two tracks apart.

Power grid
----------

Signals use Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5
straps over the rails (2.2 um every 37.8 um, which is ten rows, so VDD and
VSS straps take turns over their own rails), and vertical TopMetal1 straps
(6 um, each net every 75.6 um), which are the block's supply pins. The Metal5
straps join the rails only through TopMetal1, so no via rows block Metal2 to
Metal4 along them. Over the SRAMs, whose supplies run upright on Metal4,
Metal5 straps every 22.68 um connect to Metal4 and to TopMetal1. TopMetal2
belongs to the chip.

Static IR drop is at most 3% on VDD and on VSS, measured from the points
where the chip's TopMetal2 straps cross our TopMetal1 pins. The feed pitch
that we assume is stated in ``doc/integration.rst``. Every grid segment and
via stays within the kit's DC current density.

Normal operation
----------------

Record to first row
~~~~~~~~~~~~~~~~~~~

From an accepted record to the first row beat written into the FIFO takes
at most 10 cycles when nothing contends, which is the bound of the
requirements. No unit may add a stage to this path. The table shows a row of
three words, whose first row beat reaches port A at cycle 10. When c0 is a
multiple of 8 a row takes two words, its last word is on the plane bus at
cycle 7, and the first row beat reaches port A at cycle 9.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - ``rec_valid`` and ``rec_ready`` high, record register at the port
   * - 1
     - validity check and sorted insert
   * - 2
     - head checks, dispatch and slot reservation, engine loads the record
   * - 3
     - first read request, grant, bank address register
   * - 4
     - SRAM samples the address
   * - 5
     - SRAM access (6.6 ns at slow), register at DOUT
   * - 6 to 8
     - words 0 to 2 over the plane bus into the engine's word register (6
       and 7 for two words)
   * - 9
     - shifted bytes into the row slot, packer select
   * - 10
     - FIFO port A samples the first row beat

The header is written at cycle 4 when port A is free. An assertion in
``rtl/dpc.sv`` checks the exact cycle, 10 for three words and 9 for two,
whenever a record is accepted with the dispatcher idle, every engine free, a
slot free, the FIFO not realigning, capture enabled, the bottom row complete
and not late, and no zero rows. A write in the banks, another record taken,
an abort or a core reset inside the window cancels the check. A fault patch
(``tests/faults/extra_record_stage.patch``) adds one stage and must fail the
testbench.

Throughput
~~~~~~~~~~

The figures below assume what the throughput runs use: every line takes 64
cycles and arrives as 32 consecutive beats, the planes are up to 8 cycles
apart, and ``m_axis_tready`` is high.

- One engine crops a patch in 48 read cycles on free banks, plus about 10
  cycles from dispatch to the first beat. A burst-written line holds one
  parity for up to 32 + 8 = 40 cycles, and an engine whose remaining rows
  are all of that parity waits, so one engine alone can fall short of one
  patch per line. In the workload run one engine gave exactly the goal of
  1,000 patches per 1,000 lines (``runs/01``). With two engines one can read
  while the other waits, and the read slot stays busy in both halves of the
  line.
- On the core side the FIFO write port then sets the limit. It takes 64
  beats per 64-cycle line, and a patch is 49 beats, so it writes
  64 / 49 = 1.31 patches per line in either grade.
- The link drains a patch, 49 beats of 10 ns, in 490 ns. At 115 MHz a line
  is at least 64 x 8.695 = 556.5 ns, so the link sustains
  556.5 / 490 = 1.13 patches per line. At 130 MHz a line is at least
  64 x 7.692 = 492.3 ns, so the link sustains at most
  492.3 / 490 = 1.0047 patches per line, 0.47% above the goal of one. The
  link sets the limit in both grades.
- Three patches offered in two lines need 3 x 49 = 147 write cycles against
  2 x 64 = 128, so the third of a burst finishes 19 cycles into the third
  line. Over the 16 lines of a burst this delay grows to
  8 x 19 = 152 cycles, or 2.4 lines. These counts are in core cycles and
  hold in both grades.
- A record arrives at most 4 lines after its bottom row, and its late limit
  is bottom row + 15, so it can wait 11 lines. The 2.4 lines of a burst
  stay well inside that margin.

The workload run offers three records per two lines and prints
``FIGURE patches_per_kline``, the patches delivered per 1,000 lines in steady
state, with a goal of at least 1,000. At 115 MHz the link limits it near
1,130, and two and three engines gave 1,135 (``runs/01``). At 130 MHz the
link limits it to 1,004.7. The run counts whole packets over 400 lines, 401
or 402 at that rate, so it can print only 1,003 or 1,005 there. The 130 MHz
grade's locked goal therefore also has an upper bound of 1,010, which a
bench run at the 115 MHz period (1,135) fails. The burst run offers three
records per two lines for 16 lines and then none for 8, each record 4 lines
after its bottom row, and prints ``FIGURE burst_late_drops``, with a goal
of 0.

At 130 MHz the bench at ``+period_ns=7.692`` gives 1,005 patches per 1,000
lines (``+test=workload``) and no late drop (``+test=burst``), in sign-off's
bench check of ``signoff/dpc_130.toml`` on the recorded run (``runs/18``).

Late limit
~~~~~~~~~~

We show that a dispatched patch reads each row before its slot is rewritten.
The testbench and an assertion in ``rtl/dpc_line_buffer.sv`` check the same
thing: no read of row r is granted once line r+32 has a number.

A grant in cycle g puts the address at the macro at the end of cycle g+1,
while the first beat of a newly numbered line reaches the macro at the end of
the second cycle after its number was issued, and reads of its parity are
held from the cycle after the number is issued. A read granted before line
r+32 has a number is therefore always served from the old row.

Row i of the window (i = 0 at the top, row r0+i) is rewritten by line
r0+32+i. A record is dispatched only while the newest line is at most
bottom+14 = r0+29, so three more numbers must be issued before row 0 is
rewritten. Numbers are at least 56 cycles apart, and k numbers in a row
span at least 64k - 8 cycles, since every plane's lines are at least 64
cycles apart and the sols of one line lie within 8 cycles. The table gives
the worst case at 64 cycles, with the newest line r0+29 numbered 63 cycles
before dispatch (cycle 0 here):

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Cycles
     - Line
     - Effect on the banks
   * - from 1 to 40
     - r0+30
     - writers hold the parity of row 0 (32 beats and 8 cycles of skew)
   * - from 65 to 104
     - r0+31
     - writers hold the parity of row 1
   * - from 129
     - r0+32
     - slot of row 0 is rewritten, reads of row 0 must be granted before
   * - from 193
     - r0+33
     - slot of row 1 is rewritten

The top row is the one at risk. Later rows of the same parity have their
deadlines at least 112 cycles apart, while an engine needs at most 6N cycles per row
with N engines sharing port A and the read slot (18 for three), so once row 0
is read the rest follow well inside their deadlines.

Row 0 can be held from cycle 1 to 40 by lines of 32 consecutive beats, and
until 8 cycles after line r0+31 has its number (cycle 73) by a plane whose
32nd beat comes as late as row completion allows. The engine then reads rows
of the other parity, and keeps doing so while that parity is granted. It
turns back to row 0 no later than the first refusal of the other parity,
which comes at the latest when line r0+31 takes that parity at cycle 65, or
earlier when the other parity runs out of rows or another engine wins the
read slot, and reads it once the hold ends. From then on, with
``NUM_ENGINES`` = N:

- one of the engine's three row slots frees within 3N + 2 cycles, because
  port A serves engines with row beats in rotation and a slot is three beats
- the three reads of row 0 are granted within 3N cycles, because the read
  slot rotates among the engines whose parity is free
- two more cycles cover the refusal and the switch of parity

Row 0 is thus granted by cycle 73 + 6N + 4, which is 95 for three engines and
89 for two, against the rewrite at cycle 129. The margin is the time from the
number of line r0+31 to that of line r0+32, less 6N + 12 cycles: 34 cycles
for three engines at 64, and at least 26 when a sol takes line r0+32 after
56 cycles. When lines are further apart, the refusal at line r0+31 and the
rewrite at line r0+32 move apart by the same amount, so the margin does not
shrink.

FIFO sizing
~~~~~~~~~~~

The FIFO holds floor(512 / 49) = 10 slots of 49 beats, using 490 of the 512
beats. Ten slots fit the 4-bit counts, since reserved minus read never
exceeds 10 of 16.

In the burst run, 16 lines at 1.5 records per line offer 24 records. At
115 MHz the link drains 16 x 1.13 = 18 patches in the same lines, so about 6
patches wait at the end of the burst. With up to ``NUM_ENGINES`` patches
being written, at most about 6 + 3 = 9 of the 10 slots are in use with three
engines. The FIFO therefore never holds back a dispatch in the burst run,
which gave no late drops (``runs/01``). The 8 idle lines drain 9 patches,
which empties it before the next burst.

At 130 MHz the link drains 16 x 1.0047 = 16.1 patches in the 16 lines, so
24 - 16.1 = 7.9, about 8 patches, wait at the end of the burst, and the same
count gives about 8 + 3 = 11 slots, one more than the FIFO holds. In that
grade the FIFO can therefore be full near the end of a burst, and a dispatch
then waits until the link frees a slot, which it does every 490 ns. With one
patch over, a record that finds the FIFO full is dispatched about one line
later. Together with the 2.4 lines of the write port that stays well inside
the 11 lines of late margin, so no record goes late. The 8 idle lines drain
8 x 1.0047 = 8.04 patches, about as many as wait. Over a whole burst period
of 24 lines the link drains 24 x 1.0047 = 24.1 patches against 24 offered,
so what is left at the end of a burst does not grow from one burst to the
next.

In the workload run the offered rate, 1.5 patches per line, is above the
link rate of either grade, so the FIFO and then the queue fill, and records
beyond the link rate are dropped as late. That run measures the delivered
rate, not the drops.

Special cases
-------------

Framing errors
~~~~~~~~~~~~~~

The framing rules in ``doc/interface.rst`` are built so that a framing fault
in one plane costs at most its row and leaves the line numbers alone, at any
line period. A plane with too many beats, an early eol or a sol in mid-line
tries to open a line alone and fails, and drops its beats until its next sol
or eol. A plane with a lost sol opens its line on its first beat when another
plane has opened it or tries beside it. A plane out of step drops its beats
until its next sol or eol. A plane that missed a line opens the next one on
its sol, because a sol needs only 56 cycles after the newest number
whichever plane took it. A row that one plane did not finish is never
complete, so the records on it are dropped as invalid once its status is
final, and only those. These cost more:

- A plane that leads the others into a line tries alone when its first beat
  has no sol or its sol cuts its last line short, so the attempt fails and
  the line takes its number from the next plane. The plane loses the new
  line's row, and with the cut the row of the line cut short too.
- A sol that cuts no line short and comes 56 or more cycles after the
  newest number takes the next number, since at the pins it is a line's
  first sol. A plane's sol that comes 56 or more cycles after its line's
  number, and a sol on a beat after the plane's line has ended, do so. If
  the next line's sols come 56 or more cycles after that sol, they take the
  number after, and every later line is numbered one high from then on.
  Otherwise the next line's row is lost, and with the late sol the late
  line's row too.

A line numbered one high no longer matches the detector's rows, so its
records are read against the wrong lines until the next core reset.

Queue full and capture disabled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because ``rec_ready`` is registered, a record may sit in the port register
while another is being accepted. The ``rec_ready`` rule in
``doc/interface.rst`` counts both against the 32 entries, so an insert never
finds the queue full and no record is lost without a count. With capture
disabled, records are still taken so that the detector is never stalled, and
are discarded at the port.

Core reset alone
~~~~~~~~~~~~~~~~

- The core domain clears. ``rec_ready`` is low during the reset and stays
  low after it until the configuration has arrived again from the ring.
- Pixel beats are ignored until line 0 opens, at the first sol after 8 quiet
  cycles, and ``rec_line0`` marks that line for the detector.
- Queued records and the patches being cropped are abandoned, and their
  reservations return to the committed count. They are not counted, because
  the counters clear with the reset.
- Committed patches stay in the FIFO and are sent whole, or counted as lost
  if a later link reset aborts them. The core reset keeps the committed
  count and the flag that says it is known, which only a realignment or a
  dispatch sets.
- The FIFO dispatches nothing for the first 8 cycles after the reset, while
  its synchronizers settle. A realign request that has arrived by the end
  of those cycles may be the power-on one, so its abort counts no patch as
  lost.
- The pass-through valid stages clear.
- The counters and the FIFO high-water mark restart from zero, and the core
  answers no snapshot request for 16 cycles.

Link reset alone
~~~~~~~~~~~~~~~~

- The stream output clears (``m_axis_tvalid`` and ``m_axis_tlast`` low) and
  the packet in progress is abandoned, since the AXI4-Stream reset acts on
  both ends.
- The link side raises its realign request as soon as the reset is asserted
  and holds it through the reset.
- The core stops dispatching when the request arrives and waits four core
  cycles (``CORE_DRAIN`` in ``dpc_patch_fifo``) before it aborts. A packet
  whose TLAST the link took just before its reset moves the read count in
  the same few cycles as the request arrives, and the wait lets that step
  reach the core, so the patch counts as sent and not as lost.
- The core then aborts every patch not yet sent, committed or not, counts
  each as lost (reserved minus read), sets its reservation and commit counts
  to zero and acknowledges. With a reset longer than about 8 link cycles
  this happens while the link is still in reset.
- After the link reset ends, the link side sees the acknowledge, clears its
  read and start counts, drops the request, and starts again from slot 0
  once the acknowledge has dropped.
- Queued records stay queued and are dispatched after the realignment, or
  dropped as late if it lasts too long.

The read count is deliberately kept through the link reset, because the core
counts the lost patches from it. The FIFO high-water mark keeps its value
through the reset and the realignment.

Ring reset alone
~~~~~~~~~~~~~~~~

The segment clears and the configuration returns to its defaults (capture
enabled, tap identifier 0). The toggle flips once after the reset, so the
core takes the defaults through the crossing, and that load restarts the FIFO
high-water mark. Counters keep counting. Ring inputs at the first two rising
edges after ``ring_rst_n`` rises are ignored. A capture in the first 4 cycles
after the internal release, the first of them included, is held until the
ring's snapshot handshake has settled and then served.

High-water mark and the FIFO counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reservation count minus the read view is the number of slots in use only
in the run state. In three other states it is not:

- During a link realignment the abort clears the reservations while the read
  view keeps its count until the link clears its read count and the cleared
  count reaches the core. Three reads since the previous realignment give
  0 - 3 = 13.
- After a core reset the read view restarts from 0, while the reservations
  are loaded from the committed count, which the reset keeps. With 9 patches
  committed since the last realignment and 2 of them still unsent, the
  difference is 9 until the read view catches up, three cycles after the
  release.
- Before the first realignment after power-on the committed count, and the
  reservations loaded from it, are unknown.

None of these states is the run state. The core settles for 8 cycles after
its reset, longer than the read view needs. At power-on the link's reset
raises the realign request before the core has settled, so the core goes
into the realignment without running. The link clears its read count when it
takes the acknowledge and drops its request one link cycle later, so the read
view is 0 again before the core runs. In the run state the next dispatch is
allowed only when the reservations, with a dispatch in the same cycle, minus
the read view are below 10, and the read view only grows, so the difference
stays between 0 and 10. The mark
therefore takes only known values from 0 to 10, and an assertion in
``dpc_patch_fifo`` checks in every cycle that the difference is at most 10 in
the run state and that the mark is at most 10. What the mark shows in each
state and after each reset is given in ``doc/interface.rst``.

Snapshots across resets
~~~~~~~~~~~~~~~~~~~~~~~

A snapshot is loaded into the segment only if ``ring_shift`` has not been
asserted since the capture that requested it, and the snapshot-valid bit
says whether it was. A capture during a core reset is answered only after
that reset has ended and 16 more core cycles have passed. If the ring master
shifts first, the late answer is discarded and the segment is left as the
master shifted it.

Engine count and size
---------------------

Area follows the number of crop engines, ``NUM_ENGINES``, from 1 to 3 with 2
planned. It is set once, at the first synthesis, to the value whose cell
count comes nearest 30,000 among those that meet both throughput goals
(``bench_patches_per_kline`` of at least 1,000 and ``bench_burst_late_drops``
of 0), so that cell count alone cannot pick an engine count that misses the
rate.

We synthesized the full RTL at each value at the slow corner and ran the
workload and burst runs on each in the simulator
(``runs/01_engine_count.rst``, at commit ``c055ed3``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 22 18 16

   * - ``NUM_ENGINES``
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - ``patches_per_kline``
     - ``burst_late_drops``
   * - 1
     - 19,005
     - 5,599
     - 1,901,376
     - 1000
     - 0
   * - 2
     - 24,190
     - 7,185
     - 2,015,016
     - 1135
     - 0
   * - 3
     - 28,761
     - 8,769
     - 2,123,418
     - 1135
     - 0

All three values meet both goals. One engine sits exactly on the rate goal,
because it reads its 48 words and waits for its last beats before it takes
the next record. Two and three engines deliver the same 1,135, the link's
rate of 1.13 patches per line derived under Throughput. We therefore set
``NUM_ENGINES`` to 3, the value nearest 30,000 cells, and it is the default
in ``rtl/dpc.sv`` and the ``Makefile``. The third engine adds about 4,600
cells and no throughput in these two runs. The count was chosen at 115 MHz
and is kept in the 130 MHz grade, where the link's 1.0047 patches per line
sets the workload figure.

The registers are about 50% above the 5,700 that the plan expected. The
three row slots of each engine (3 x 3 x 128 bits) and the queue
(32 x 48 bits) make most of the difference.

Verification
------------

The testbench (``tb/dpc_tb.sv``) is written from this specification and
``doc/interface.rst``, and checks the block against the reference model in
``model/dpc_model_pkg.sv``. Its runs are selected by plusargs. The core
period comes from ``+period_ns``, which make takes from the design file:
8.695 ns from ``design.json`` and 7.692 ns from the 130 MHz grade's copy,
which ``scripts/grade_sources.py`` writes and checks against the grade's
locked limits.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Contents
   * - ``+test=workload``
     - three records per two lines, burst-written lines with 8 cycles of
       skew, prints ``FIGURE patches_per_kline`` and gives the activity for
       power
   * - ``+test=burst``
     - three records per two lines for 16 lines, then none for 8, from
       reset, prints ``FIGURE burst_late_drops``
   * - ``+test=random +seed=1 +parts=2``
     - random lines, records, ``m_axis_tready`` and captures, with seed 1
       and then seed 2, each part from a reset of all three domains. With
       the errata a tenth of the lines carry framing faults: the leading
       plane missing a line, a plane 9 to 14 cycles late, an early eol with
       a retry, a lost sol arriving late, two sols in mid-line
   * - ``+test=core_reset``
     - core reset alone in mid-traffic and mid-packet, a record in the first
       cycle after it, the detector restarting on ``rec_line0``
   * - ``+test=core_reset,lost_after_core_reset``
     - with the errata, the same, then from a new power-on: the link held,
       2 to 8 patches committed, the core reset alone for 2 to 29 cycles and
       a link reset after ``rec_ready`` rises, once with a dispatch between
       the resets and once with the link reset inside the core reset; the
       lost count between two snapshots
   * - ``+test=link_reset``
     - link reset alone in mid-packet, mid-crop and 0 to 3 link cycles
       after a TLAST, at several offsets, one long enough for records to go
       late
   * - ``+test=ring_reset``
     - ring reset alone, idle and in the middle of a shift, each followed
       by a capture in the first cycle after the internal release
   * - ``+test=framing``
     - lost sol, short and long lines, extra beat, early eol, core reset
       released inside the plane skew
   * - ``+test=framing,framing_once,line_recovery``
     - with the errata, the same, then from new power-ons: repeated faults
       under one line number in one plane (two sols outside the window, an
       early eol with a second attempt and a second early eol, two sols in
       mid-line), each counted once; lines 64 cycles apart with the test
       plane 2 and 4 cycles ahead of the others, missing its line 6, and
       then 10 cycles late to it, and fifteen framing faults (among them an
       early eol, a sol in mid-line and an extra beat in lines 200 cycles
       apart, a line without sol and a line cut short in every plane, and
       in lines 80 cycles apart two planes' first beats without sol one or
       nine cycles apart before the third plane's sol), each from its own
       power-on with one record on each row, and the records sent, framing
       counts and line count checked exactly
   * - ``+test=queue_full``
     - queue held full with ``rec_valid`` high every cycle
   * - ``+test=records``
     - records before any line, bottom rows 0 to 15 right after reset,
       invalid, late and edge rows in traffic, window edges with and without
       traffic, which also exercises the 10-cycle bound with rows of two and
       of three words, then idle lines up to the line number wrap and
       records across it (below)
   * - ``+test=ring``
     - captures during traffic, capture disabled, a capture during a core
       reset followed by a shift, the configuration kept across a core
       reset
   * - ``+test=damaged_row``
     - one missing beat, only the record on the damaged row is lost
   * - ``+test=high_water``
     - the link held until all ten slots are in use, a capture in
       mid-burst, a second capture that discards the first answer and a
       capture that a shift discards, updates with slots held, in mid-drain
       and during a long link reset, and a core, link and ring reset alone
       in mid-traffic with patches held, each followed by a capture in the
       first cycle after it

Every run checks whole, correct and unduplicated packets against the model,
the counter balance at rest (accepted = sent + late + invalid + lost, with
nothing queued), the pass-through latency, ``rec_line0`` and the high-water
mark of every snapshot. The bench keeps to twelve runs, the most that
sign-off takes, so the two random seeds share one run, and the errata's
tests run after two of the released runs, each from its own power-on. Each part draws
exactly what a run of its seed alone would.

The bench cannot see the FIFO's counts, so it judges the mark at the end of
each run, once every record's fate is known, against bounds from port
activity:

- Upper bound. A record holds a slot at most from its acceptance until 50 ns
  after its TLAST is taken. One that was never sent holds it until the first
  link realignment or core reset after the run knows it was dispatched, or
  else until the last one after its acceptance, since it may have waited in
  the queue through the others. Records dropped as late, invalid or
  discarded hold none.
- Lower bound. A packet holds its slot from its first beat to TLAST, and
  while ``m_axis_tready`` is held low the run knows how many dispatched
  patches wait. A snapshot may not read less than an earlier one with no
  restart between them.
- Restarts and copies are placed in windows from the rules of
  ``doc/interface.rst``. The lower bound counts from the latest time at which
  the last restart before the copy can fall, and the upper bound from the
  earliest.

Each snapshot is printed as a ``MARK`` line with its value and bounds. The
``+test=high_water`` run builds each of its cases so that the bounds meet, and
fails as a bench error when they do not. It checks exactly 0 after an update
on an idle FIFO, 10 with the link held, 10 again after the discarded captures
and the drain, 4 after an update with four held and 7 after three more, 5,
6 and 4 after the core, link and ring resets, and 0 after an update during a
long link reset. Before the core reset and each link reset it sets the read
count since the last realignment to 4 or 3, so that a mark that moved or
restarted outside the run state would read 9 or 13. The mid-burst capture is
only bounded (0 to 10), and so is the update in mid-drain, whose bounds lie
at most one apart. In the other runs the bounds are wider, mostly
1 to 10 under load and within 0 to 3 in the two ring runs. They still hold
the mark to its range, to the slots that port activity allows, and to its
earlier snapshots.

The line counter wraps only after 65,536 lines, at least 36.5 ms of core
time at 115 MHz and 32.3 ms at 130 MHz, so the wrap is reached by one run
alone. The records run carries on with lines every 64 cycles and no records
up to line 65488, with the link and ring clocks stopped and the
pass-through idle to save simulation time. Around the wrap it then sends:

- records on rows 65485 to 65535 and 0 to 20, and the windows of bottom rows
  0 to 14 reach back across the wrap
- rows 0 and 100 while line 65535 is the newest, which are invalid
- a record on row 65535, which one plane ends a beat short, dropped as
  invalid when the join window of line 0 closes
- rows 65522 to 65525, taken after the wrap while the stalled link keeps the
  FIFO full, so that they are dropped as late at lines 1 to 4
- rows 65532 to 65534 and 0 to 4 in mixed order while the FIFO is full, each
  8 cycles after the last, which must leave in sorted order with equal rows
  in arrival order
- at line 24, late rows (65534, 15 lines old, 32,767 lines old, and 40,000
  lines ahead as an unsigned number), a row at the late limit, and invalid
  rows (one line ahead, 32,768 lines old)

The phase takes about 40 s in Verilator, most of the bench's time, and a run
that has already failed skips it.

The block is one level, ``dpc``, placed flat. ``signoff/dpc.toml`` includes the
locked ``signoff/dpc.limits.toml``, and sign-off's timing is already flat, so
no separate flat-timing script is needed. The 130 MHz grade has its own
configuration, ``signoff/dpc_130.toml``, which includes the locked
``signoff/dpc_130.limits.toml``. Modes are ``func`` and ``shift``,
corners the kit's slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. What
sign-off does not measure is left to the project's own scripts in
``scripts/``: utilization and outline, pin sides, macro orientation and
keep-outs, scan chain lengths and a shift simulation, the four-state reset
check, clock skew and SRAM clock offsets, DC current density, the RC fit and
the stage guard bands.

Background reading
------------------

- "16-bit DMAC HD68450", section 3.6, on round-robin order among channels of
  equal priority, which the bank arbiter and the packer follow among
  engines.
- "CMOS 8-bit Single-Chip Microcomputer Family", section 3.2, on layout by
  functional block, and section 3.3, on pipeline control, which the
  record-to-row pipeline follows with one stage per cycle.
