bellingham-dpc interface
========================

This is what the block shows at its ports and in its ring registers. The
design behind it and the derivation of its margins are in ``doc/spec.rst``.

Cycles below are counted on the clock of the port concerned, and "at the
pins in cycle n" means the value sampled by the rising edge that ends
cycle n.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 115 MHz (8.695 ns)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, asynchronous, active low
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 100 MHz, asynchronous to the others
   * - ``link_rst_n``
     - in
     - 1
     -
     - link reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 MHz, asynchronous to the others
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, asynchronous, active low
   * - ``pix_test_valid``
     - in
     - 1
     - core
     - test plane beat valid
   * - ``pix_test_sol``
     - in
     - 1
     - core
     - first beat of a line, read only with valid
   * - ``pix_test_eol``
     - in
     - 1
     - core
     - last beat of a line, read only with valid
   * - ``pix_test_data``
     - in
     - 64
     - core
     - eight pixels, pixel k in bits 8k+7:8k
   * - ``pix_ref_valid``, ``pix_ref_sol``, ``pix_ref_eol``
     - in
     - 1 each
     - core
     - reference plane, as for the test plane
   * - ``pix_ref_data``
     - in
     - 64
     - core
     - reference plane pixels
   * - ``pix_diff_valid``, ``pix_diff_sol``, ``pix_diff_eol``
     - in
     - 1 each
     - core
     - difference plane, as for the test plane
   * - ``pix_diff_data``
     - in
     - 64
     - core
     - difference plane pixels
   * - ``rec_valid``
     - in
     - 1
     - core
     - record valid
   * - ``rec_data``
     - in
     - 48
     - core
     - blob record, see `Records`_
   * - ``rec_ready``
     - out
     - 1
     - core
     - registered, the block takes a record in a cycle with
       ``rec_valid`` and ``rec_ready`` high
   * - ``rec_line0``
     - out
     - 1
     - core
     - registered one-cycle pulse marking line 0 after a core reset
   * - ``pt_in_valid``
     - in
     - 1
     - core
     - neighbour tap bus valid, south edge
   * - ``pt_in_data``
     - in
     - 136
     - core
     - neighbour tap bus data, south edge
   * - ``pt_out_valid``
     - out
     - 1
     - core
     - ``pt_in_valid`` two cycles later, north edge
   * - ``pt_out_data``
     - out
     - 136
     - core
     - ``pt_in_data`` two cycles later, north edge
   * - ``m_axis_tdata``
     - out
     - 128
     - link
     - patch beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - link
     - beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - link
     - last beat of a packet (beat 48), cleared by the link reset
   * - ``m_axis_tready``
     - in
     - 1
     - link
     - link block ready
   * - ``ring_din``
     - in
     - 1
     - ring
     - serial data into segment bit 0
   * - ``ring_shift``
     - in
     - 1
     - ring
     - shift the segment by one bit
   * - ``ring_capture``
     - in
     - 1
     - ring
     - request a counter snapshot
   * - ``ring_update``
     - in
     - 1
     - ring
     - load the configuration from the segment
   * - ``ring_dout``
     - out
     - 1
     - ring
     - segment bit 127, a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in mission mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the three reset synchronizers, 0 in mission mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, joined in the layout
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied to 0 in the RTL and joined to the chain
       ends in the layout

The block has the parameter ``NUM_ENGINES`` (1 to 3, default and built
value 3). It changes no port.

Values after reset
~~~~~~~~~~~~~~~~~~

Every control output is reset: ``rec_ready``, ``rec_line0`` and
``pt_out_valid`` by the core reset, ``m_axis_tvalid`` and ``m_axis_tlast`` by
the link reset, and ``ring_dout`` by the ring reset. Each is 0 from the
assertion of its reset and, with known inputs, never unknown after it.
Three data outputs have no reset and may be unknown after power-on:

- ``m_axis_tdata`` while ``m_axis_tvalid`` is low
- ``pt_out_data`` while ``pt_out_valid`` is low, until the first valid
  transfer has passed through
- ``scan_out`` outside scan shift (``scan_en`` low). The RTL ties it to 0,
  and in the netlist it shows the last flop of each chain.

The four-state reset check (``scripts/reset_x.py``) holds the block to this
list and fails on any other output that is unknown after the release.

Pixel streams
-------------

Each plane has its own stream of beats, one beat per cycle at most with no
backpressure. A beat is a cycle with ``pix_<plane>_valid`` high, and sol and
eol are ignored without it. A line is 32 beats of 8 pixels, pixel k of a beat
in bits 8k+7:8k and beat b holding columns 8b to 8b+7. Lines start at least
64 cycles apart, and the sol of the three planes of one line must lie within
8 cycles of each other.

Line numbers
~~~~~~~~~~~~

The three planes share one line counter. A plane tries to open a line:

- on a beat with sol
- on its first beat after a beat with eol
- on its first beat after its 32nd beat of the current line

A plane that tries to open a line in cycle t succeeds in one of three ways.
It joins the newest line when that line's number was issued in one of cycles
t-8 to t, unless the plane has opened that line already. It takes the next
number when the last number was issued in cycle t-56 or earlier and the
attempt is a line start: a sol that cuts no line short, or any other attempt
when a second plane tries in cycle t, or tried in one of cycles t-8 to t-1
and failed, 56 or more cycles after the last number too. It takes number 0
when no line has opened since the core reset and the rules for line 0 below
are met. Planes that try in the cycle in which a number is issued all open
that line. Otherwise the attempt fails, and the plane drops its beats until
its next sol, or until its next eol after which the following beat tries
again.

An attempt other than a sol that cuts no line short is a beat without sol or
a sol in the middle of the plane's line. At a line start every plane tries
within 8 cycles, so such attempts from two planes open the line, while one
plane's alone is an extra beat, the beat after an early eol or a sol in
mid-line, and fails at any line period.

With lines at least 64 cycles apart in every plane and the sols of one line
within 8 cycles, every plane's next sol comes at least 56 cycles after the
newest number, whichever plane took it. A plane that missed a line, or came
late to it, therefore opens the next line on time.

A plane that opened the newest line on a sol and tries again inside its join
window, after an early eol or on a sol in its first 8 cycles, fails. A plane
that opened it on a beat without sol (an extra beat, or its first beat after
a lost sol or an early eol) joins it again on a sol inside the window and
writes it from beat 0.

Numbers count from 0 and wrap at 2^16. Row r of a plane is the line numbered
r, and its slot (r mod 32) is rewritten when line r+32 opens.

Line 0 and ``rec_line0``
~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset every plane ignores its beats until line 0 opens. Line 0
opens at the first sol, in any plane, that follows at least 8 consecutive
cycles with no sol in any plane. The 8 cycles count from the first cycle
after the internal reset is released. That cycle begins at the second rising
edge of ``core_clk`` after ``core_rst_n`` rises and ends at the third (with
``test_mode`` at 1 it ends at the first). Other planes join line 0 by the
join rule above.

``rec_line0`` is high for exactly one cycle, two cycles after the cycle in
which the sol that opens line 0 is at the pins. It pulses once per core
reset.

The detector must restart its row count on ``rec_line0``, numbering as row 0
the line whose sol was at the pins two cycles before the pulse, and must
number the following lines as the block does. Records with rows from before
the reset would otherwise be read against the wrong lines. A record taken
two or more cycles before the cycle in which ``rec_line0`` is high is counted
as invalid, because no line has opened when it is checked, and one taken in
the cycle before is checked against line 0.

Framing errors
~~~~~~~~~~~~~~

Each of these counts a framing error for its plane:

- an attempt to open a line that fails, once a line has opened since reset
- a sol on a beat while the plane is in the middle of a line
- an eol on a beat other than the 32nd of the line

An error counts under the line number that is newest at the start of its
cycle, and a plane counts at most one framing error per line number. A plane
that has fallen behind the newest line counts its failed attempts, and an
error in its own line, under the newest number. Beats past the
32nd of a line are dropped, because the attempt to open a new line with them
fails. A line cut short by a sol or an early eol leaves its row incomplete in
that plane, unless the plane joins that line again (Line numbers).

Row completion
~~~~~~~~~~~~~~

Row n is complete when its 32nd beat has been written in all three planes.
A plane's 32nd beat of row n counts only if it arrives before the join window
of line n+1 closes, that is within 8 cycles after line n+1 has its number.
After that the row's status is final, and a row that is not complete then
never becomes complete. Upstream must therefore deliver the 32nd beat of each
line in every plane no later than 8 cycles after the opening beat of the next
line in the first plane.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Bits of ``rec_data``
     - Field
     - Meaning
   * - 47:32
     - bottom row
     - line number of the blob's lowest row, as numbered from ``rec_line0``
   * - 31:24
     - center column
     - pixel column of the blob's centre, 0 to 255
   * - 23:0
     - tag
     - copied into the patch header

The block takes a record at each rising edge of ``core_clk`` at which
``rec_valid`` and ``rec_ready`` are both high. It places no rule on
``rec_valid`` or ``rec_data`` while ``rec_ready`` is low. Records should
arrive within 4 lines of their bottom row (the newest line at most
bottom row + 4).

``rec_ready`` is a register. It is low during a core reset, and after the
reset until the configuration has arrived from the ring. Otherwise it is high
in cycle n+1 exactly when, in cycle n, the entries in the queue, plus the
record in the port register, plus the record being taken, minus the record
leaving the queue, come to at most 31. With the queue full it stays low, and
no record is ever lost without being counted.

Validity and order
~~~~~~~~~~~~~~~~~~

In the cycle after it is taken, a record is checked against the newest line
number. A line whose opening sol is at the pins in cycle t is the newest
line for a record taken in cycle t+1 or later. A record is invalid, counted
as such and dropped, when:

- no line has opened since the core reset, or
- its bottom row is ahead of the newest line (newest - bottom, as a 16-bit
  signed number, is negative), or
- the line counter has not wrapped since reset and the bottom row is above
  the newest line as an unsigned number

Valid records wait in the queue, oldest bottom row first, compared by the
sign of the 16-bit difference. Records with equal bottom rows keep their
arrival order. Patches are therefore sent in order of bottom row at the time
of dispatch, not in arrival order.

The record at the head leaves the queue in one of three ways, checked in
this order:

- late, counted as a late drop, when newest - bottom (modulo 2^16) is 15 or
  more
- dispatched, when its bottom row is complete, a crop engine and a FIFO slot
  are free and the FIFO is not realigning after a link reset
- invalid, counted as an invalid drop, when its bottom row is not complete
  and its status is final (newest - bottom is 2 or more, or 1 with the join
  window of the newest line closed)

A head whose row is not yet final waits, and the records behind it wait
with it.

When capture is disabled in the ring's configuration, ``rec_ready`` behaves
as above, and every record taken is discarded without being counted. A
record taken while capture is disabled counts in neither term of the
``rec_ready`` sum.

Window
~~~~~~

The patch covers rows r0 = bottom - 15 to bottom (modulo 2^16) and columns
c0 to c0 + 15, with c0 = column - 8 clamped to 0 to 240. While the line
counter has not wrapped since reset, a bottom row below 15 has 15 - bottom
rows before line 0. These rows are sent as zero beats.

Patch packets
-------------

Each dispatched patch leaves as one packet of 49 beats of 128 bits. Beat 0 is
the header. Beat 1 + 3i + p holds row i of the window (row r0 + i, i = 0 to
15) of plane p (0 test, 1 reference, 2 difference). In a row beat, pixel k
(column c0 + k, k = 0 to 15) is in bits 8k+7:8k. Rows before line 0 are beats
of zeros in all planes. ``m_axis_tlast`` is high on beat 48 and on no other
beat.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Header bits
     - Field
     - Meaning
   * - 23:0
     - tag
     - from the record
   * - 39:24
     - bottom row
     - from the record
   * - 47:40
     - center column
     - from the record
   * - 55:48
     - c0
     - first column of the window
   * - 71:56
     - r0
     - first row of the window, bottom - 15 modulo 2^16
   * - 76:72
     - zero rows
     - number of rows before line 0, 0 to 15
   * - 79:77
     -
     - 0
   * - 83:80
     - tap identifier
     - from the configuration in force at dispatch
   * - 95:84
     -
     - 0
   * - 111:96
     - sequence number
     - counts dispatched patches from 0 after core reset, wraps at 2^16
   * - 127:112
     -
     - 0

The sequence number counts every dispatch, so patches lost to a link reset
leave a gap in it. Packets are sent in dispatch order, each whole. Patches
dropped as late or invalid take no sequence number.

AXI4-Stream
~~~~~~~~~~~

A beat is transferred at each rising edge of ``link_clk`` at which
``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata`` and
``m_axis_tlast`` hold until the beat is transferred, unless a link reset
intervenes. A packet starts only
when all 49 beats are in the FIFO, so ``m_axis_tvalid`` stays high from the
header to TLAST while ``m_axis_tready`` is high. Between packets it may be
low for any number of cycles. There is no TKEEP, TSTRB, TID, TDEST or TUSER,
and every byte of every beat is valid.

``m_axis_tready`` may stay low for any time. The FIFO then fills, dispatch
stops, and queued records are dropped as late once they pass their limit.

A packet counts as sent, in the ring's counters, once the beat with
``m_axis_tlast`` has been transferred. This holds also when a link reset
follows in the next cycle.

Register ring
-------------

The ring segment is 128 bits on ``ring_clk``. In each cycle:

- with ``ring_shift`` high, the segment shifts toward bit 127 and
  ``ring_din`` enters bit 0. ``ring_dout`` is bit 127 of the segment, so the
  bit shifted out first is bit 127, and after 128 shifts the first bit
  shifted in is in bit 127.
- with ``ring_update`` high, the configuration register loads capture
  enable from bit 0 and the tap identifier from bits 7:4 of the segment as
  it was before this cycle's shift.
- with ``ring_capture`` high, bit 8 (snapshot valid) is cleared and a counter
  snapshot is requested from the core domain.

When the snapshot arrives, the segment loads bits 127:24 with the counters
and bits 12:9 with the FIFO high-water mark, and sets bit 8, but only if
neither ``ring_shift`` nor ``ring_capture`` has been high since the capture
that requested it, the arrival cycle included. Otherwise the snapshot is
discarded and the segment is not touched. Bits 23:13 and 7:0 are never
written by a snapshot.

``ring_shift`` must stay low in the 8 ``ring_clk`` cycles after the cycle
with ``ring_capture``, and the ring master then reads bit 8 in the word it
shifts out. With the core out of reset the snapshot arrives at the third
rising edge after the capture, or, while an earlier capture's handshake is
still open, up to the eighth. A capture in the first 4 cycles after a ring
reset is served once that reset has settled, and still arrives within 8
cycles. A capture during a core reset, or in the first 16 core cycles after
it, is answered only after that, and bit 8 then tells whether it arrived
before the shift. A capture whose answer a core reset cuts carries either
the counts copied before the reset or those copied 16 cycles after it.

Counters are cumulative since the core reset and wrap. A capture copies them
and clears nothing. They are copied in the core cycle in which the core
first sees the request, before that cycle's events, so an event in that
cycle is in the next snapshot. At rest (nothing queued or in flight),
accepted = sent + late + invalid + lost. Patches committed before a core
reset and sent after it count as sent, and those that a later link reset
aborts count as lost, so sent and lost together can exceed that balance by
up to 10. A packet whose last beat is transferred while the core domain is
in reset, or within about 8 core cycles after its release, is not counted.

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 12 42

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 127:112
     - records accepted
     - snapshot
     - 0
     - records taken at the port while capture was enabled
   * - 111:96
     - patches sent
     - snapshot
     - 0
     - packets whose TLAST the link has taken
   * - 95:80
     - late drops
     - snapshot
     - 0
     - head records dropped as late
   * - 79:64
     - invalid drops
     - snapshot
     - 0
     - records dropped as invalid at the port, and heads whose bottom row
       could not complete
   * - 63:48
     - patches lost
     - snapshot
     - 0
     - patches aborted by a link reset, committed or not
   * - 47:40
     - framing errors test
     - snapshot
     - 0
     - framing errors of the test plane
   * - 39:32
     - framing errors reference
     - snapshot
     - 0
     - framing errors of the reference plane
   * - 31:24
     - framing errors difference
     - snapshot
     - 0
     - framing errors of the difference plane
   * - 23:13
     -
     - shift
     - 0
     - unused, shift only
   * - 12:9
     - FIFO high-water mark
     - snapshot
     - 0
     - most patch FIFO slots in use since the core last loaded its
       configuration, 0 to 10 (release 1.1, below)
   * - 8
     - snapshot valid
     - shift, capture
     - 0
     - cleared by ``ring_capture``, set when its snapshot is loaded
   * - 7:4
     - tap identifier
     - shift, update
     - 0
     - loaded into the configuration by ``ring_update``, sent in every
       header
   * - 3:1
     -
     - shift
     - 0
     - unused, shift only
   * - 0
     - capture enable
     - shift, update
     - 0
     - loaded into the configuration by ``ring_update``, 1 takes records,
       0 discards them

The reset column gives the segment after a ring reset (all zeros, so
``ring_dout`` is low), and the value of the counters and of the mark after a
core reset. The configuration register itself resets to capture enabled and
tap identifier 0, and an update straight after a ring reset loads zeros from
the segment.

The core uses a new configuration from at most 4 ``core_clk`` cycles after
the ``ring_clk`` edge at which ``ring_update`` was taken. Capture enable
applies to records taken from then on, and the tap identifier to patches
dispatched from then on.

FIFO high-water mark
~~~~~~~~~~~~~~~~~~~~

The high-water mark is a field of release 1.1. It is the largest number of
patch FIFO slots in use since the core last loaded its configuration from the
ring, or since the core reset if no load has followed it. It is kept in the
core domain. A capture copies it with the counters and clears nothing, so a
discarded snapshot, or a second capture, loses no peak.

A slot is in use from the cycle after the dispatch that reserves it until the
core has seen the read count step for its packet, at most 4 ``core_clk``
cycles after the link takes the beat with ``m_axis_tlast``. At most 10 slots
are in use. A patch lost to a link reset gives its slot back at the core's
abort, and a patch still being cropped at a core reset gives it back with the
reset.

The mark moves only while the FIFO's core side runs, that is in the cycles in
which it may dispatch. In such a cycle, when more slots are in use than the
mark holds, the mark takes that number at the end of the cycle. A dispatch in
cycle n therefore shows in the mark from cycle n+2. The snapshot copies the
mark as it stands in the core cycle in which the counters are copied, so a
dispatch in that cycle or the one before reaches only the next snapshot.

The mark restarts at every configuration load in the core, with the number of
slots in use in the load cycle, or with 0 when the core side is not running.
The core loads its configuration:

- within 4 ``core_clk`` cycles after the ``ring_clk`` edge that takes
  ``ring_update``
- after a ring reset, within 4 ``core_clk`` cycles after the third rising
  edge of ``ring_clk`` after ``ring_rst_n`` rises, and, when the
  configuration toggle stood at 1, also within 3 ``core_clk`` cycles of the
  reset's assertion
- after a core reset, when the configuration has arrived again, which is at
  least 34 cycles after the release and before ``rec_ready`` rises

A ``ring_update`` during a core reset, or in the 32 cycles after it, is not
loaded at once. The load that answers the core's request after the reset
carries it, and restarts the mark.

In three states the core's slot count is not a number of slots in use, and
the mark does not follow it:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - State
     - Slot count in the core
     - Mark
   * - core reset, and the first 8 cycles after its internal release
     - The read count restarts from 0 and catches up 3 cycles after the
       release, so the count can read 9 with 2 patches held.
     - 0 from the assertion. From the run state, about 10 cycles after
       ``core_rst_n`` rises, it takes the committed patches that are not yet
       read.
   * - link realignment, from the cycle in which the core sees the request
       until its FIFO side runs again
     - After the abort the reservations are 0 while the read count keeps its
       old value until the link clears it, so the count can read 13 after
       3 reads.
     - Held, and not cleared by the link reset. A load in this state restarts
       it at 0.
   * - from power-on to the end of the first realignment
     - Unknown, because the committed count is cleared only by a
       realignment.
     - 0 from the power-on reset. The core side goes from its settling
       cycles into the realignment, because the link's reset raises the
       request, and never runs on an unknown count.

The mark and its snapshot therefore read 0 to 10 and are never unknown once
the core reset has been asserted. After a reset of one domain alone:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Mark and its snapshot
   * - core
     - The mark is 0 from the assertion. From the run state it holds the
       committed patches that the link has not yet sent, and it restarts when
       the configuration arrives. A capture during the reset, or in the 16
       cycles after it, is copied once those 16 cycles have passed, before
       the configuration arrives, and reads the largest count since the run
       state began. The copy in the core has no reset, and the segment keeps
       its bits.
   * - link
     - The mark keeps its value through the reset and the realignment, and
       the FIFO starts again empty. A capture in the first cycle after the
       reset reads the peak from before the reset, or a higher one reached
       since.
   * - ring
     - Bits 12:9 of the segment read 0 until a snapshot is loaded. The
       reset's configuration load restarts the mark. A capture in the first
       cycle after the reset is copied after that load and reads the slots in
       use at the load, or more if their number rose since.

Pass-through
------------

``pt_out_valid`` and ``pt_out_data`` in cycle n + 2 equal ``pt_in_valid``
and ``pt_in_data`` at the pins in cycle n. When ``pt_in_valid`` is low,
``pt_out_data`` holds the data of the last valid transfer, two cycles later.
Its registers have no reset, so it is unknown until the first valid transfer
after power-on, and a core reset leaves it unchanged. The bus has no other
function in the block. A core reset clears both valid
stages at once, so ``pt_out_valid`` is low from the assertion of
``core_rst_n``.

Scan and test
-------------

With ``scan_en`` high, every flop of the block takes its scan input, and the
eight chains run from ``scan_in[i]`` to ``scan_out[i]``. With ``test_mode``
high, each reset port reaches its registers directly, without the
synchronizer. In mission mode both must be 0. Scan shift runs all three
clocks from one tester clock of 25 MHz.

Resets
------

Each reset is asynchronous and active low, asserted together at power-on and
allowed alone at any time. The logic behind a reset sees its release at the
second rising edge of its own clock after the port rises (at once when
``test_mode`` is 1).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - From its release
   * - core
     - ``rec_ready`` and ``rec_line0`` low, pixel beats and
       ``pt_in_valid`` ignored, ``pt_out_valid`` low. Queued records and
       patches being cropped are abandoned without a count. Committed
       patches are still sent whole on the stream. The ring keeps its
       configuration.
     - Pixel beats are ignored until line 0 opens and ``rec_line0``
       pulses. ``rec_ready`` rises once the configuration has arrived,
       within a few ring cycles. The first ``pt_in`` transfer passed on is
       the one at the pins in the cycle after the internal release.
       Counters and the sequence number start from 0. Nothing is
       dispatched for 8 cycles. A later link reset counts the committed
       patches that it aborts as lost, except when its realign request
       has arrived by the end of those 8 cycles (as at power-on, when
       the committed count is not yet known), when it counts none.
   * - link
     - ``m_axis_tvalid`` and ``m_axis_tlast`` low, ``m_axis_tready``
       ignored, the packet in progress is abandoned. The realign request
       rises with the reset. Records are still taken and queued, but
       nothing is dispatched from the cycle in which the core sees the
       request. Four core cycles later the core aborts every patch not yet
       sent and counts each as lost. A packet whose last beat was
       transferred before the reset counts as sent.
     - The FIFO restarts from slot 0 once the link side has taken the
       core's answer. ``m_axis_tvalid`` stays low until that realignment
       has finished and a new patch is committed. Queued records are then
       dispatched, or dropped as late if the reset lasted too long.
   * - ring
     - ``ring_dout`` low, ``ring_din``, ``ring_shift``, ``ring_capture``
       and ``ring_update`` ignored. Counters keep counting.
     - The segment is all zeros and the configuration returns to capture
       enabled, tap identifier 0, which the core takes within a few
       cycles. Ring inputs at the first two rising edges after
       ``ring_rst_n`` rises are ignored. The first cycle after the internal
       release begins at the second edge, and an input in it, a capture
       included, acts at the third.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - writer and engine read on one bank
     - The writer wins. A read of the even or odd banks is not granted in
       any cycle in which any plane writes that parity, and waits. A bank
       never sees a read and a write in one cycle.
   * - engine read of row r and its rewrite by line r+32
     - A read is granted only before line r+32 has a number, which the
       dispatch rules guarantee (the late-limit proof in ``doc/spec.rst``).
       The read then returns the old row.
   * - engines on the read slot
     - One read per cycle in total. Among engines whose parity is free, the
       engine granted last has the lowest priority, and after a core reset
       engine 0 comes first.
   * - dispatch with several engines free
     - The lowest-numbered free engine takes the record.
   * - engines on FIFO port A
     - One write per cycle. Row beats go before header and zero beats, and
       within each kind the engine served last has the lowest priority.
       Engines write distinct slots, so the order of their writes is free.
   * - commits of two engines
     - Patches are committed in dispatch order, one per cycle. A patch
       finished before an earlier one waits for it.
   * - FIFO port A write and port B read
     - Never on one address. A slot is written only after its previous
       packet has been sent and the read count has crossed to the core.
   * - insert and pop in the queue in one cycle
     - Both take effect. The head leaves, and the new record takes its
       place by bottom row among the remaining entries. It is the next head
       if its row is not after any of them.
   * - record taken with the queue nearly full
     - Settled by the ``rec_ready`` rule, so an insert never finds the
       queue full.
   * - invalid record at the port and invalid drop of the head in one cycle
     - Both are counted. The head's drop waits one cycle.
   * - late and incomplete head
     - Counted as late.
   * - dispatch and realignment after a link reset
     - The realignment wins. Nothing is dispatched while it lasts, and the
       record stays at the head.
   * - counter event in the capture cycle
     - The snapshot holds the counts from before the cycle in which the
       core first sees the request. The event is counted and appears in the
       next snapshot.
   * - configuration load and a dispatch in one core cycle
     - The mark restarts at the slots in use before the dispatch. The
       dispatch counts from the next cycle and raises the mark a cycle later
       if the count is then above it.
   * - configuration load and a step of the read count in one core cycle
     - The mark restarts at the slots in use with the slot just read, which
       leaves the count in the next cycle.
   * - configuration load and the snapshot copy in one core cycle
     - The snapshot takes the mark of the interval that the load ends. The
       restarted mark reaches later snapshots only.
   * - rise of the mark and the snapshot copy in one core cycle
     - The snapshot takes the mark from before the rise, as it takes the
       counters.
   * - ``ring_shift`` and ``ring_capture`` in one cycle
     - The segment shifts, then bit 8 is cleared. The shift does not cancel
       this capture's snapshot. The ring master should not rely on this.
   * - ``ring_update`` with ``ring_shift`` or ``ring_capture``
     - The configuration loads from the segment as it was before the cycle,
       and the shift or capture also takes place.
   * - snapshot arrival with ``ring_shift`` or ``ring_capture``
     - The shift or capture wins and the snapshot is discarded.
   * - second ``ring_capture`` before the first is answered
     - The first answer is discarded, and the second capture is served
       after the first handshake has closed.
   * - ``ring_capture`` during a core reset, then ``ring_shift``
     - The core answers only after its reset and 16 more cycles. If the
       shift comes first, the answer is discarded and bit 8 reads 0.
   * - ``ring_update`` and the core's request for the configuration after
       a core reset in one cycle
     - One toggle of the crossing, and the core loads the new
       configuration.
   * - core reset during a link realignment
     - The realignment finishes after the core reset, from the start.
   * - last beat of a packet and a link reset a cycle later
     - The packet counts as sent and not as lost. The core waits four
       cycles after it sees the realign request before it aborts, so that
       the read count of that packet reaches it first.
   * - any input in the first cycles after its domain's reset
     - Ignored at the first two rising edges after the port rises, taken
       from the third, as in the table above.
