The compact derivative
======================

The compact derivative is release 1.1's function in a smaller outline, for a
chip floorplan with less room per tap. It is the frozen RTL with the patches
of ``eco/high_water`` applied (the ECO configuration's sources, with three crop
engines), synthesized anew and laid out at the 115 MHz core clock with the
115 MHz constraints as they are. The die is 1.4:1 with the long side
east-west and takes at most 80% of release 1.1's die area: at most
3,338,683 um2 against 4,173,354 um2. The pins keep their edges and, along
each edge, the order of release 1.1's slot, so that the chip's buses to the
tap keep their order.

The derivative's locked limits are ``signoff/dpc_compact.limits.toml`` (those
of ``signoff/dpc.limits.toml`` but for the die-area goal), its sign-off
configuration is ``signoff/dpc_compact.toml`` and its settings are in
``flow/compact/``, read after the flow's own settings. This note derives its
floorplan from the data flow, as ``doc/spec.rst`` does for the 115 MHz slot.
The figures of the 1.1 layout are those of 1.1-base's placed database
(``build/dpc/place.def``).

Outline
-------

We start from 1.1's macro arrangement, channels, halos and pin windows and
shrink the core on the row and site grid to the largest 1.4:1 outline within
the area goal. The sections below say where the derivative had to depart
from 1.1's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1
     - derivative
   * - rows x sites
     - 452 x 4,980
     - 402 x 4,463
   * - core, um
     - 2,390.40 x 1,708.56
     - 2,142.24 x 1,519.56
   * - die, um
     - 2,410.56 x 1,731.28
     - 2,162.40 x 1,542.24
   * - die area, um2
     - 4,173,354
     - 3,334,941 (79.9%)
   * - cells before scan and macros over the core
     - 51.9%
     - 65.2%
   * - placed, with scan and spares (floorplan check's measure)
     - 52.9%
     - 66.4% planned, 66.7% built
   * - routed (the flow's final report)
     - 58.0%
     - about 73% planned, 73% built

The core is 1.4098:1, within the floorplan's 0.01 of 1.4. A 403rd row would
reach 3,338,660 um2, but 402 rows keep the aspect nearer 1.4 and the margin
under the goal at 3,742 um2. The utilization figures before scan are from the
floorplan stage's own report (620,351 um2 of cells and 1,503,215 um2 of
SRAM). Taps, tree and repair added 5.1 points from placement to routing in
1.1, and we expect the same here.

Density by region
-----------------

The free area is the core less the macros and their halos. Soft blockages at
the channel mouths count as free. After global placement and its repair,
1.1-base placed 810,097 um2 of standard cells (scan flops, spares and repair
buffers included) on 2,208,888 um2 of free sites, 36.7% on average. The
derivative's floorplan, as built (below), has 1,357,684 um2 of free sites,
so the same cells fill 59.7% of them. The table gives both on one basis,
placed cells, by ``scripts/region_density.py`` on each layout's placed
database (the derivative's is the layout of record, ``runs/19``).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - region
     - 1.1 free, um2
     - 1.1 density
     - derivative free, um2
     - derivative density
   * - line-buffer channels
     - 169,344
     - 54.0%
     - 169,344
     - 59.2%
   * - below the line buffers
     - 168,560
     - 14.6%
     - 20,384
     - 42.7%
   * - centre, west of the corridor
     - 574,048
     - 43.9%
     - 504,874
     - 61.0%
   * - corridor
     - 136,640
     - 51.4%
     - 121,520
     - 59.4%
   * - centre, east of the corridor
     - 701,380
     - 45.0%
     - 210,634
     - 62.6%
   * - FIFO channels
     - 82,440
     - 38.0%
     - 99,072
     - 52.5%
   * - stream gap
     - 84,501
     - 28.9%
     - 85,312
     - 68.1%
   * - north and south of the FIFOs
     - 291,975
     - 0%
     - 146,544
     - 59.7%
   * - all
     - 2,208,888
     - 36.7%
     - 1,357,684
     - 60.3%

Before the first run we estimated it region by region. The line-buffer
channels keep their geometry and their read registers (54%). The FIFO
channels and stream gap keep their logic, about 56,000 um2. The rest, about
663,000 um2, meets about 1,000,000 um2 of free sites, 66%, and would meet
over 75% if the strips north and south of the FIFO stack stayed empty, as
they did in 1.1. The global placer spreads cells to its target density and
no further, so its target must stand above the average with room for the
placement repair (+7.5% of area in 1.1's global placement):

- At 1.1's target of 0.55 the placer would meet about 55% of the free sites
  already filled before repair, and stop.
- The first layouts ran at 0.65, 0.07 above the 58.4% that the cells took
  after repair on the first floorplan, which makes the placer use the strips
  beside the FIFO stack that the centre needs. The derivative runs at 0.63,
  with the placer also spreading cells out of tiles that it finds crowded,
  after the channel mouths below were blocked further (``runs/19``).

The placer's own figure is the check: its minimum feasible density
(``GPL-1004``) must stay under the target. On the layout of record it was
0.593 against 0.63. The placed density map (``make compact-density``) is
``doc/images/density_compact.png``, beside 1.1-base's
``doc/images/density_base.png``: white is a tile free of cells, red a full
one, grey a tile under a macro or halo.

Line-buffer stack and the south strip
-------------------------------------

Three pairs of 191.34 um banks with 70 um channels (71.82 um, 19 rows) and
40 um gaps (41.58 um, 11 rows) make 1,452.4 um once rounded to rows. They
hang from the top of the core, from y = 1,529.46 um down to y = 77.04 um
(1.1: 266.04 to 1,718.46 um). The strip below the stack is 65.7 um tall, and
25.7 um of it is clear of the lowest bank's halo, against 214.7 um in 1.1.

- The records, queue and dispatch had the south strip in 1.1 (about
  204,000 um2 planned for the queue). That strip is gone, and they take the
  centre column with the engines, on the placer's choice. The records' input
  registers follow their pins to the south-west corner.
- The 78 west pins that are not pixels (records, ring, clocks, resets and
  test) keep their order below the lowest pixel pin. The region of 1.1, from
  10 um above the core's edge to a halo below the stack, would hold about 37
  of them on the two horizontal pin layers. The derivative lets them run up
  to 2 um below the lowest bank: the halo blocks cells, not wires. They are
  spread from y = 21.42 to 74.76 um, about 0.7 um apart, with two tracks
  between pins of one layer.
- The pixel pins keep their pattern and are centred in their channel's
  window (2 um inside the channel's edges): diff at y = 279.30 to
  328.86 um, ref at 776.58 to 829.50 um and test at 1,279.32 to 1,324.68 um.
- The 70 um channel is the width at which ``runs/02`` found 1.1's Metal3
  overflow at the east mouths gone, where 60 um overflowed. The derivative
  keeps it.

Centre column and corridor
--------------------------

Between the line-buffer halo (x = 834.56 um) and the FIFO column's halo
(x = 1,386.56 um at 1.1's 40 um east gap) 552 um remain, against 800 um in
1.1. The corridor stays at x = 1,200 um, so the pass-through pins keep 1.1's
x positions and either layout gives the chip the same pass-through route.
The part west of it (325.4 um) is unchanged, and the part east of it
shrinks from 394.7 to 146.6 um. The column holds the engines, shifters,
packer, queue and dispatch, the corridor's two register regions, and the
buses that cross it. As built, with the FIFO column's east gap widened to
60 um (below), the column is 531.8 um and its part east of the corridor
126.4 um.

Routing across and along the corridor, per layer:

- Across it run the three 64-bit plane buses, the shifters' 128-bit beats to
  the packer and the FIFO write data, at most about 520 wires on Metal3 and
  Metal5. The corridor is 1,519.56 um tall, about 3,600 tracks per
  horizontal layer, so the crossing takes at most 15% of one layer.
- Along it run the 137 pass-through wires of each leg on Metal2 and Metal4.
  The corridor is 80 um wide, 166 tracks per vertical layer, so they take
  about 40% of the two layers, and local wiring has the rest.
- The stages sit a quarter of the height from each edge, at y = 391.2 and
  1,151.0 um, so the legs are about 380, 760 and 390 um long against 427,
  854 and 427 um in 1.1.

The demand in the column as a whole comes from density, not from the
buses: about 63% of the free sites against 44 to 45% in 1.1. We judge it by
the congestion map of global route. On the layout of record global route
has no overflow, and its tightest spot is 108% of what detailed routing can
fill at the corridor's foot (0.2% of the die over 100%).

FIFO column and east edge
-------------------------

The FIFO column keeps its 200 um pair gap. The four macros are 219.77 um
tall. At 1.1's 60 um channels the stack would be 1,200.0 um, centred in the
core with about 160 um above and below it.

Port A's data pins are spread along the whole 685 um of each macro, so its
64 data wires of a pair run east along the channel from the west mouth,
where the packer drives them. In 1.1 the centre column had room and the
channels held only their own logic (38%). In the derivative's first layout
engine cells spilled into the upper channel among those wires and global
routing overflowed Metal3 and Metal5 there (``runs/19``). The derivative
therefore widens the FIFO channels to 70 um (the width that cured the same
overflow at the line buffers' mouths in 1.1) and lets the soft blockage at
each FIFO channel's west mouth reach 120 um into the channel, so that port
B's read registers sit east of it and the engines west of it. The stack is
then 1,225.8 um, from y = 154.45 to 1,380.23 um, with 103 um clear of the
halos below it and 111 um above.

Port B's read data of the upper pair run down the east gap to the stream
stage. On this die three TopMetal1 straps fall into 1.1's 40 um gap (the
VDD strap at x = 2,109.08 um on the macros' edge, a VDD strap in pieces and
the VSS strap at x = 2,146.88 um), against two in 1.1, and their via stacks
take about 36 of its 83 Metal2 tracks. A layout with it was one track over
on four gcell edges there, so the derivative's gap is 60 um and the FIFO
macros stand at x = 1,406.40 um.

The stream gap between the pairs is 203.1 um and the 133 east pins keep
their pattern, centred in it (y = 671.16 to 863.52 um). The strips north
and south of the stack (about 80,000 um2 each) were empty in 1.1. Here they
take logic from the centre column.

Power grid
----------

The grid keeps 1.1's pitches: Metal5 straps at 37.8 um (22.68 um over the
SRAMs) and TopMetal1 straps 6 um wide at 75.6 um per net, the first VSS
strap at x = 30.08 um. The narrower die holds 29 VSS and 28 VDD straps; with
the 60 um east gap no VDD strap in pieces remains beside the FIFO macros, as
one does in 1.1. The chip's TopMetal2 is taken as in
``doc/integration.rst``, east-west straps 100 um apart with VDD and VSS in
turn, so the derivative is fed at 427 points (224 VDD, 203 VSS) against 539
in 1.1. ``make compact-power-sources`` writes them from the derivative's
final layout into ``signoff/dpc_compact_power.toml``, which its sign-off
includes; the released ``signoff/dpc_power.toml`` is not written.

At about 79 mW the average current per VDD feed point rises by about a
quarter. 1.1-base dropped 0.103% and its Metal1 rails took 21.0% of the
kit's current limit, so the derivative's IR and current density were
expected well inside their limits.

Timing
------

The port budgets, crossing bounds and the 115 MHz constraints are unchanged.
Every leg of the pass-through is shorter, and the SRAM read registers stay in
the channels, whose geometry is unchanged. Paths inside the centre column
become shorter on average and the column is denser.

The baseline on a denser layout
-------------------------------

The flow's wire values (``flow/rc.tcl``), guard bands and repair targets
were fitted on 1.1's layouts. The derivative's first layouts were built with
them unchanged and judged by the RC check and the guard-band check with its
loss judgment (``runs/19``, layouts A and B):

- The RC check's delay part held (worst +2.31% and +1.95% against 5%), and
  its capacitance part failed as on 1.1 (45.6% and 43.6% of nets within
  10%). The estimate fell short by 6.3% at the median on layout B, against 2.5%
  on 1.1-base, and by 13 to 25% on nets with over 40% of their capacitance to
  neighbours, which are more common at this density.
- The global-route band held (0.693 and 0.598 ns lost against 0.80), but
  placement lost up to 3.470 ns against its 1.80 ns band, at clock-gate
  enables that placement times with ideal clocks, and the tree up to
  1.243 ns against 0.85, at engine lane registers and a FIFO ``A_DIN``
  whose wires the estimate priced low.

The derivative therefore has values of its own in ``flow/compact/``, fitted
on layout B and read by its synthesis and every stage of its layout in place
of 1.1's, which stay as they are:

- ``rc.tcl`` (``make compact-rc-fit``): capacitance per um of 0.179, 0.156,
  0.163 and 0.149 fF on Metal2 to Metal5, against 0.130, 0.147, 0.164 and
  0.134 fF, and Metal3 and Metal5 resistance up by 13% and 7%.
- ``margins.tcl``: bands of 3.50, 1.20 and 0.80 ns at placement, tree and
  global route, each the largest loss on layout B rounded up to 0.05 ns,
  with the tree's and global route's band again their repair margins.

On layout C, the next one built with them and the layout of record, every
loss stayed within its band (2.080, 0.678 and 0.506 ns), the RC check's
delay part held (+2.35%) and its capacitance part rose to 48.9% of nets
within 10%, with the median estimate 3.2% high. The same layout judged with
1.1's values gives 46.2%, so the capacitance part stays open for the same
cause as on 1.1 (``signoff/pending``).

Results
-------

The derivative signed off on layout C: ``SIGNOFF PASS dpc_compact: 31
passed`` in the recorded run, with the die at 3,334,941 um2, setup
+1.571 ns, hold +0.090 ns, 1,135 patches per 1,000 lines, no late drop and
79.82 mW. Its project, slot and view checks pass on the same build, but for
the RC check's capacitance part. ``runs/19_compact.rst`` gives the layouts
that led to it and every figure beside 1.1-base's.

