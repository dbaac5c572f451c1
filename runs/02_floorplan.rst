Floorplan trials to placement
=============================

The first placements ran on the planned floorplan with ``NUM_ENGINES`` = 2
and were judged by a global-route estimate after placement.

Line buffer channels
--------------------

With the planned 60 um channel (and a trial at 64 um) global routing
overflowed Metal3 at the east mouths of the three line buffer channels in
every trial, from 20 to 240 gcells. Both banks' 64 read data pins, address
and control leave through the same mouth, so Metal3 there carries the whole
plane bus plus the write data. At 70 um no Metal3 overflow remained. The
stack then starts at y = 220.7 um instead of 280 um.

FIFO macros
-----------

With the FIFO macros flush to the east core edge, the wires from their
channels to the stream output had only the 10 um between core and die, and
Metal2 overflowed there. The macros now stand 40 um in from the core edge.

Pass-through stages
-------------------

Without a constraint the placer put both register stages of the pass-through
together near the middle of the corridor. Each stage now has an 80 x 200 um
region at x = 1,200 um, a quarter of the height from its own edge.

Result
------

At commit ``e1f57ef`` (``NUM_ENGINES`` = 2) placement met every clock:
core_clk +0.730 ns, link_clk +1.661 ns, ring_clk +22.48 ns, at the slow corner
with scan flops, clock gates, 5% OCV and the setup uncertainty, ideal clocks.
The global-route estimate showed 14 overflowed gcells, at most 2 deep.

Not done: the records strip south of the line buffers stays almost empty,
because the placer pulls the queue and dispatch toward the middle, where they
meet the engines. Timing passed without a region for them, so none was set
(DR-11 asks for the room, which is there).
