bellingham-dpc 64-line derivative: specification
================================================

The 64-line derivative (configuration ``dpc_lines64``) is release 1.1's
function with 64 lines per plane, for a blob detector that reports a record
up to 36 lines after the record's bottom row, against 4 lines for release
1.1. Release 1.1 keeps 32 lines, so such a record would be dropped there as
late. This document gives what the derivative does differently, derived as
``doc/spec.rst`` derives the 32-line design; everything it does not name is
as ``doc/spec.rst`` and ``doc/interface.rst`` give it. It is built on the
low-power revision's sources (release 1.4), whose clock gates it keeps.

Its floorplan is planned in ``doc/lines64_floorplan.rst``.

What changes and what does not
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1 and the revision
     - Derivative
   * - Lines kept per plane
     - 32
     - 64
   * - Banks per plane
     - two ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - two ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
   * - Bank address of row r, beat k
     - {r[4:1], k}, 9 bits
     - {r[5:1], k}, 10 bits
   * - Slot of row r rewritten by
     - line r+32
     - line r+64
   * - Completion flags
     - 32, flag r mod 32
     - 64, flag r mod 64
   * - Record delay at the port (contract)
     - at most 4 lines after the bottom row
     - at most 36 lines after the bottom row
   * - Last lag at which a record is dispatched
     - bottom+14
     - bottom+46
   * - Lag from which the head record is dropped as late
     - bottom+15
     - bottom+47
   * - Late margin of a record that arrives at its limit
     - 15 - 4 = 11 lines
     - 47 - 36 = 11 lines

Ports, clocks, constraints and port budgets, the FIFO, the crop engines and
their patch, the packet, the ring and its registers, the counters' fields,
the line counter and its 2^16 wrap, the framing and join rules, the rows
before line 0, the validity rules at insert, the queue of 32 records and the
bound of 10 cycles from a record to its first row beat are release 1.1's.

Line buffers
------------

A line is 256 pixels of 8 bits in 32 beats of 64 bits, as before. Row r of a
plane is stored in bank r[0] (even or odd) at address {r[5:1], beat}, so
each bank of 1,024 words holds 32 rows and a plane keeps 64 lines. The slot
of row r, r mod 64, is rewritten by line r+64: the first beat of line r+64
is written at the address of row r.

The line counter stays 16 bits and wraps at 2^16. Since 65,536 is a multiple
of 64, row r and row r + 2^16 map to the same slot and the same bank
address, so the wrap is as harmless as with 32 lines.

The completion flag of row n is flag n mod 64. It is set when row n is
complete, by the rules of ``doc/spec.rst``, and cleared when line n+64 takes
the slot. The dispatcher reads the flag of the head record's bottom row at
index bottom[5:0].

The writers, the bank arbiter, the read pipeline with its registers beside
each bank and the even/odd select are release 1.1's at the wider address: a
word granted in cycle g is on the plane bus in cycle g+3. The bank's read is
slower: its clock-to-output at the slow corner is 7.29 ns against 6.42 ns for
the 512x64 bank, with the same setup and hold at its inputs, so the register
that takes the bank output is the block's tightest path. The floorplan plan
gives its timing.

The crop engine's read address for row r and word w is {r[5:1], w}.

Records and the late limit
--------------------------

A record is valid or invalid at insert by release 1.1's rules: invalid when
no line has opened since the core reset, when newest - bottom as a 16-bit
signed number is negative, or, before the line counter first wraps, when the
bottom row is above the newest line as an unsigned number.

The head record leaves the queue in one of three ways, checked in this
order:

- dropped as late, counted as a late drop, when newest - bottom (modulo
  2^16) is 47 or more (any plane has started line bottom+47)
- dispatched, when its bottom row is complete, an engine is free, the FIFO
  has a free slot and the FIFO is not realigning, which can happen only while
  newest - bottom is at most 46
- dropped as invalid, when its bottom row is not complete and its status is
  final (newest - bottom is 2 or more, or 1 with the join window of the
  newest line closed)

Late limit
~~~~~~~~~~

We show, as ``doc/spec.rst`` does for 32 lines, that a dispatched patch reads
each row before its slot is rewritten. An assertion in the line buffer and
the derivative's testbench check the same thing: no read of row r is granted
once line r+64 has a number.

The timing of a grant against a rewrite is unchanged: a grant in cycle g
puts the address at the macro at the end of cycle g+1, the first beat of a
newly numbered line reaches the macro at the end of the second cycle after
its number is issued, and reads of its parity are held from the cycle after
the number is issued. A read granted before line r+64 has a number is
therefore always served from the old row.

Row i of the window (i = 0 at the top, row r0+i with r0 = bottom-15) is
rewritten by line r0+64+i. A record is dispatched only while the newest line
is at most bottom+46 = r0+61, so three more numbers (r0+62, r0+63 and r0+64)
must be issued before row 0 is rewritten, and numbers are at least 56 cycles
apart (``doc/spec.rst``). At 64 cycles, the worst case is the newest line
r0+61 numbered 63 cycles before dispatch (cycle 0 here):

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Cycles
     - Line
     - Effect on the banks
   * - from 1 to 40
     - r0+62
     - writers hold the parity of row 0 (32 beats and 8 cycles of skew)
   * - from 65 to 104
     - r0+63
     - writers hold the parity of row 1
   * - from 129
     - r0+64
     - slot of row 0 is rewritten, reads of row 0 must be granted before
   * - from 193
     - r0+65
     - slot of row 1 is rewritten

The table is release 1.1's with every line number 32 higher: the distance
from the last dispatch to the rewrite of the top row is the same three
numbers, because the limit and the depth both moved by 32. The argument of
``doc/spec.rst`` then holds as it stands: row 0 is granted by cycle
73 + 6N + 4, which is 95 for three engines, against the rewrite at cycle 129,
and later rows of the same parity have their deadlines at least 112 cycles
apart.

The limit is placed at the same distance from the rewrite as release 1.1's,
so that the proof and its margin (34 cycles at 64-cycle numbers, at least 26
when a sol takes a number after 56) carry over unchanged rather than being
worked again on fewer numbers; the locked limits hold the
lag from which a held record is dropped at exactly 47.

Record port contract
~~~~~~~~~~~~~~~~~~~~

A record should arrive at most 36 lines after its bottom row (the newest
line at most bottom+36). It can then wait 47 - 36 = 11 lines for its
dispatch, the 11 lines of margin that release 1.1 gives a record 4 lines
late.

Rows before line 0 keep their rule: before the line counter first wraps, a
bottom row below 15 has rows before line 0, sent as zero beats. With a delay
of 36 lines the detector offers such records from line 36 on.

Core reset and the detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block numbers lines from 0 after each core reset and cannot tell a row
number from before the reset from one after it. With 32 lines and a delay of
4, a stale record could slip through only within 3 lines of line 0; with a
record delay of 36 the detector can hold 36 lines of records when the core
is reset. A stale record for old row 5 offered 20 lines after line 0 has a
lag of 15 and would be dispatched: a patch cut from the new image under the
old tag, counted as sent. The detector must therefore drop every record whose
row was numbered before ``rec_line0`` and restart its row count on
``rec_line0`` (``doc/interface.rst``, "Line 0 and rec_line0"). The block
abandons its own queued records at the core reset without a count, as
before.

Throughput
----------

The arithmetic of ``doc/spec.rst`` in core cycles and link time does not
depend on the number of lines kept, so it comes out as release 1.1's:

- The FIFO write port takes 64 / 49 = 1.31 patches per 64-cycle line and the
  link drains 556.5 / 490 = 1.13 patches per line at 115 MHz, so the link
  sets the limit.
- The workload run offers three records per two lines, each 36 lines after
  its bottom row. The link delivers about 1.135 of the 1.5 offered per line;
  each record beyond that waits its 11 lines and is dropped as late, as in
  release 1.1. A record waits at most 11 lines, so the queue holds about
  11 x 1.5 = 16.5 of its 32 entries and ``rec_ready`` does not hold the
  detector back. The run prints about 1,135 patches per 1,000 lines, as
  release 1.1's does, against the goal of 1,000.
- The burst run offers three records per two lines for 16 lines, each 36
  lines after its bottom row, then none for 8. The write port's delay grows
  to 8 x 19 = 152 cycles, 2.4 lines, over a burst, and at most about
  6 + 3 = 9 of the 10 FIFO slots are in use, so the FIFO never holds a
  dispatch back. A record accepted at a lag of 36 is dispatched by a lag of
  about 36 + 2.4 = 38.4, inside its limit of 46: no late drop.
- The bound of 10 cycles from an uncontended record to its first row beat
  is unchanged: the record, its queue and dispatch, the engine and port A
  are release 1.1's; only the flag index and the bank address are wider.

Bench figures
-------------

Besides release 1.1's figures, the derivative's bench prints:

- ``FIGURE record_delay_lines``: the smallest delay, in lines (newest line
  less bottom row when the record is taken), of a record accepted in the
  run. The workload run and every other run whose traffic offers each record
  36 lines after its bottom row print it, and the goal is at least 36.
- ``FIGURE late_limit_lines``: the lag from which a record held at the head
  of the queue is dropped as late, measured by a directed run that holds
  records across the limit: records accepted 36 lines late wait at the head
  behind a full FIFO, one FIFO slot is freed during line bottom+46 and one
  during bottom+47; the first record must be delivered and the second
  dropped and counted as late. The figure is the lag of the first late drop,
  and the goal is exactly 47.

Interface notes
---------------

What the chip sees differently from release 1.1:

- The record delay: records may arrive up to 36 lines after their bottom
  row (``doc/interface.rst``, "Records": 4 lines in release 1.1).
- The late limit: the head record is dropped as late when newest - bottom is
  47 or more (15 in release 1.1), and dispatched only up to 46.
- The rewrite of a row's slot by line r+64 (r+32 in release 1.1), in the
  table of requests.
- The counters keep their fields and widths. A late drop now means a record
  that waited 47 lines after its bottom row; an invalid drop's rules are
  unchanged. With records arriving 36 lines late, a late drop is still a
  record that found no engine or FIFO slot for 11 lines.
- After a core reset the detector must drop every record whose row was
  numbered before ``rec_line0``, as above.

What it does not see differently: the ports and their timing, the clocks, the
framing and join rules, the line counter and ``rec_line0``, the validity
rules at insert, the rows before line 0, ``rec_ready``, the patch and its
header, the stream, the ring and its registers, the counters' layout, the
pass-through bus and the resets.

Testbench
---------

The derivative's model and bench are a patch of their own
(``eco/lines64/bench.patch``), applied after the RTL patch. The model keeps
64 rows per plane and derives the late limit from the depth as
64 - 15 - 2 = 47. The bench's detector offers every record 36 lines after its
bottom row in the workload, burst, link-reset, ring-reset and damaged-row
runs, and drops its held records at a core reset. The twelve runs are
release 1.1's, with these directed cases moved to the new limits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Derivative's case
   * - queue_full
     - ten patches fill the FIFO with the link held; two records accepted
       36 lines late wait at the head; one FIFO slot is freed during line
       bottom+46 and one during bottom+47; the first must be delivered and
       the second dropped and counted late, and the run prints
       ``FIGURE late_limit_lines``
   * - core_reset
     - core resets 20 to 60 lines after line 0, two of them with records
       held by the detector; every patch after a reset must come from a
       record made after its ``rec_line0``, and ``rec_ready`` stays low for
       at least 34 cycles after each reset
   * - records
     - rows 0 to 15 after reset, records at lag 46 on every engine, the
       2^16 wrap with records going late at 65,490 to 65,493, and a batch on
       lines that hold each parity for 71 cycles
   * - damaged_row
     - damaged rows 40 and 110 (bit 5 set) and 77 and 83 (bit 5 clear), each
       with a complete row 32 lines away, so that a flag index without bit 5
       is seen
   * - link_reset
     - link resets with the FIFO full until 128 patches are counted lost
