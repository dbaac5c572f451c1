ECO: the patch FIFO high-water mark in metal
============================================

The chip team's first change request adds the FIFO high-water mark to the
counter snapshot (segment bits 12:9, ``doc/interface.rst``). It was made as
a metal-only ECO on 1.1-base (``runs/15``): the RTL and bench changes are
``eco/high_water/rtl.patch`` and ``bench.patch``, and the gate-level change
is ``eco/high_water/change.txt`` (``doc/eco.rst``).

Change list
-----------

The list was written by hand from the changed RTL: the slots in use as
``reserved - read_view`` with a mux borrow chain, the compare with the mark
as the borrow out of ``mark - in_use``, the run state and the configuration
load decoded from their registers, the mark with its restart and hold muxes,
the snapshot copy with the counters' load enable, and the ring's snapshot
load decoded again from its registers to steer segment bits 12:9. Before the
layout run, a script compared the mark's next state over every reserved
count, read count, mark from 0 to 10, run state and load with the RTL's
expression, and found no difference. Sign-off's equivalence then judged the
whole.

.. list-table::
   :header-rows: 1

   * - cell
     - used
   * - ``sg13g2_mux2_1``
     - 17
   * - ``sg13g2_xor2_1``
     - 12
   * - ``sg13g2_and2_1``
     - 10
   * - ``sg13g2_nor2_1``
     - 5
   * - ``sg13g2_nand2_1``
     - 2
   * - ``sg13g2_a21oi_1``
     - 1
   * - ``sg13g2_buf_4``
     - 2, added by the stage where a net would pass its fanout limit (below)
   * - spare flops on core_clk
     - 8 (4 for the mark, 4 for its snapshot copy)

The mark's flops take their reset from the net on the reset pin of
``u_fifo.read_view[0]``.

ECO stage
---------

``make eco`` ran ``flow/eco.tcl`` on ``build/dpc/route.odb``. The first try
aimed the ring's input decode at the ring ports' input buffers on the west
edge and took a group 927 um away. An input is now placed by the loads of its
buffered net, and the decode took spares beside the ring's registers.

The first whole sign-off of the ECO'd layout then failed ``electrical`` in
every mode and corner, and passed everything that had run by then:

::

   FAIL  electrical   13 of 19 items passed, 568 s
     fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer6325/X 9 (at most 8),
       u_fifo.core_state[0]$_DFFE_PP0P_/Q 9 (at most 8)

Both nets already had the Liberty's limit of 8 loads, and the change added
one (the run-state decode on ``core_state[0]``) or five (the mark's reset
through a spare buffer on that reset branch). The stage now checks every
base net that gains loads. Where one would pass 8, the nearest free spare
``sg13g2_buf_4`` hangs on the net and drives the new loads together with
enough of the net's scan inputs, else reset pins, to bring it back to 8.
Those pins carry the same value through a buffer, so function is unchanged
and only their timing moves. The list's own buffer on the reset was dropped,
since the stage now places one where it is needed.

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - new
     - moved behind the buffer
     - buffer
   * - ``u_fifo.core_state[0]``
     - 8
     - 1
     - 1 (the next flop's scan input)
     - ``spare_29_buf_4_0``, 81 um from the driver
   * - reset branch of ``u_fifo.read_view[0]``
     - 8
     - 4
     - 1 (a reset pin)
     - ``spare_30_buf_4_0``, 174 um from the driver

The final stage run (commit ``17a0fad``) took 57 of the 680 spares from 9 of
the 34 groups, all around the FIFO's core side, the counters and the ring
(x 1,295 to 1,587 um, y 110 to 541 um), on average 162 um and at most 319 um
from where each cell aimed. It rerouted 116 nets (the new nets, the nets that
gained or lost a pin and the tie nets that lost one). The detailed router
left 9 Metal2 shorts after its first pass and none after its second, and no
net broke the antenna rule. The stage took about 2 minutes, most of it
reading the database and the libraries. The flow's estimate on global routes
gave the worst setup path through the changed cells +1.342 ns at the slow
corner (into ``spare_30_flop_0``, which holds ``mark_1``) and the worst hold +0.210 ns at
the fast corner.

Sign-off of the ECO'd layout
----------------------------

Before the whole run, ``signoff run`` of the ECO configuration with only the
logic checks, on the layout before the fanout fix, passed structure,
crossings (with the entry that names the four snapshot flops), equivalence
with the resynthesized changed RTL, the RTL check against the changed RTL and
``frozen`` (base layers, pins, outline, tree). The recorded whole run on the
final layout is in ``runs/17_release_1_1.rst``.
