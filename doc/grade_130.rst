The 130 MHz grade
=================

The 130 MHz grade is a second layout of the block for a faster core clock.
core_clk runs at 7.692 ns with 0.231 ns of setup uncertainty (3%), while
link_clk (10 ns), ring_clk (50 ns) and scan shift (25 MHz) stay as in the
115 MHz grade. The function is that of release 1.1: the frozen RTL with the
patches of ``eco/high_water`` applied, synthesized from the RTL and laid out
anew rather than changed in metal. The layout takes the outline, the pins and
the TopMetal1 grid of release 1.1, its slot in the chip, so that either grade
can take the same place.

130 MHz is about the fastest core clock at which the 100 MHz link still
drains one patch per line. A line takes at least 64 core cycles and a patch
49 beats of 10 ns, so the link keeps up while 64 x T_core >= 490 ns, that is
up to 130.6 MHz. At 7.692 ns a line is 492.3 ns and the link drains at most
1.0047 patches per line (``doc/spec.rst``, Throughput, and
``doc/integration.rst`` for the tolerance this leaves between the clocks).

The grade's locked limits are ``signoff/dpc_130.limits.toml`` and its sign-off
configuration is ``signoff/dpc_130.toml``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Does
   * - ``make grade-sources``
     - copies ``rtl/``, ``tb/``, ``model/`` and ``design.json`` to
       ``build/grade_130/src``, applies both patches of ``eco/high_water``,
       and sets the core clock of the copy's ``design.json`` to the locked
       period (``scripts/grade_sources.py``, which fails unless
       ``period_ns`` and ``target_ns`` are 7.692)
   * - ``make grade``
     - synthesis to GDS of the copy into ``build/dpc_130``, with the grade's
       constraints and with ``flow/grade_130/`` read after the flow's own
       settings
   * - ``make grade-sim TEST=...``
     - a bench run of the copy at the grade's period (``+period_ns=7.692``)
   * - ``make grade-checks``
     - the project's checks of 1.1-base on the grade's layout, with the
       grade's windows and bands
   * - ``make slot-check``
     - compares 1.1-base, the released layout and the grade with the slot
       reference

The grade's files enter only its own build stamps, so a change to them does
not rebuild the layouts of the 115 MHz grade.

Where the time goes
-------------------

We read the extracted timing of sign-off of release 1.1 (clean build of
commit ``d4004ae``, ``runs/17``): the worst paths of each path group in
``setup.rpt`` and ``hold.rpt`` and the slack of every endpoint in ``sta.tsv``,
in ``build/signoff/dpc_eco/timing/MODE/CORNER/`` of that build, and
``report.json`` of both configurations. The table gives the released layout.
1.1-base agrees to within 0.01 ns on every row (``A_DIN`` setup +2.274 ns,
hold +0.101 ns, removal +0.018 ns).

A core_clk setup path at 7.692 ns loses the 1.003 ns of period and gets back
the 0.030 ns by which the setup uncertainty shrinks (0.261 to 0.231 ns), so
its slack falls by 0.973 ns. A link_clk path keeps its period. Hold and
removal do not depend on the period. The column for 7.692 ns is this
projection on release 1.1's layout, an estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 36 10 14 14

   * - Path
     - Worst endpoint (start)
     - Clock
     - 8.695 ns, release 1.1 (ns)
     - 7.692 ns, projected (ns)
   * - SRAM read, line buffer
     - ``u_line_buffer.u_read_path.bank_word[311]``
       (``u_diff_even`` ``A_CLK`` to ``A_DOUT[55]``)
     - core
     - +1.599
     - +0.626
   * - FIFO port B read
     - ``u_axis_out.read_data[74]``
       (``u_fifo.u_ram2`` ``B_DOUT[10]``)
     - link
     - +1.768
     - +1.768
   * - sorted insert
     - enable of the clock gate of ``u_dispatch.u_queue.g_entry[1]``
       (``u_dispatch.u_queue.retired_q``)
     - core
     - +2.035
     - +1.062
   * - record input, 3.9 ns budget
     - ``u_dispatch.port_record[46]`` (``rec_valid``)
     - core
     - +2.142
     - +1.169
   * - FIFO port A write
     - ``u_fifo.u_ram1`` ``A_DIN[16]``
       (``u_crop.g_engine[2].u_engine.out_slot[1]``)
     - core
     - +2.265
     - +1.292, less up to 0.25 for Metal5
   * - hold, fast, ``func``
     - ``u_fifo.u_ram2`` ``A_DIN[20]`` (a lane register of engine 0)
     - core
     - +0.101
     - +0.101
   * - removal, fast, ``shift``
     - ``u_core_rst_sync.stage[0]`` (``core_rst_n``)
     - shift
     - +0.018
     - +0.018

The SRAM read binds the grade. The macro's clock-to-output is 6.76 ns at the
slow corner (``A_CLK`` to ``A_DOUT[55]``, 6.7605 ns in the path), and the
path has no logic between the macro and the register, so only the SRAM clock
advance can lend it more than the projected +0.63 ns. The project's offset
check on the same released layout (``runs/17``) found the SRAM clock pins
0.346 to 0.492 ns ahead of the mean register leaf: 0.406 to 0.446 ns for the
line buffers' ``A_CLK``, 0.346 to 0.492 ns for the FIFO's ``A_CLK`` and
0.346 to 0.358 ns for its ``B_CLK``. The worst read is from ``u_diff_even``,
which was 0.406 ns ahead.

The FIFO's port A ``A_DIN`` pins are the other side of the same trade. They
are written from the engines with no register between (the 10-cycle record
bound, ``doc/spec.rst``), every nanosecond of advance on ``A_CLK`` comes off
their setup, and they hold the block's worst hold slack. The Metal5 wires
over the FIFO macros cost up to 0.25 ns on these nets by the estimate of
``runs/12_metal5_over_srams.rst``, which sign-off's extraction does not see.
The worst ``A_DIN`` setup is on ``u_ram1``, whose ``A_CLK`` was the latest of
the four at 0.346 ns.

The other inputs of the macros have room: the line buffers' inputs have
+6.731 ns (``A_WEN`` of ``u_ref_odd``), about +5.76 ns at 7.692 ns, and the
FIFO's port B inputs +5.610 ns on link_clk (``B_MEN`` of ``u_ram1``). The
ECO's spare flops of the mark add one core_clk path of +2.089 ns
(``u_fifo.read_view[0]`` into ``spare_30_flop_0``), which the grade does not
have, because it synthesizes the mark from the patched RTL.

What the grade does
-------------------

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The advance is set for each group of SRAM clock pins as a window of minimum,
aim and maximum, in ns ahead of the mean register leaf of the pin's clock at
the slow corner. ``flow/settings.tcl`` holds the 115 MHz windows and
``flow/grade_130/settings.tcl`` the grade's.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 16 38

   * - Group
     - Pins
     - 115 MHz, min / aim / max (ns)
     - 130 MHz, min / aim / max (ns)
     - Reason at 130 MHz
   * - line buffers, ``A_CLK`` (``line_buffer_a``)
     - 6
     - 0.30 / 0.45 / 0.60
     - 0.45 / 0.60 / 0.75
     - the read binds the grade. The aim moves up by 0.15 ns, which the read
       gains (about +0.78 ns projected), and the inputs keep over 5 ns
   * - FIFO port A, ``A_CLK`` (``fifo_a``)
     - 4
     - 0.30 / 0.45 / 0.60
     - 0.30 / 0.40 / 0.50
     - port A only writes, so the advance lends it nothing. The window ends
       at 0.50 ns to protect ``A_DIN`` setup, and its hold is left to hold
       repair
   * - FIFO port B, ``B_CLK`` (``fifo_b``)
     - 4
     - 0.30 / 0.45 / 0.60
     - 0.30 / 0.45 / 0.60
     - as in release 1.1, because link_clk keeps its period and the read
       into ``u_axis_out`` had +1.77 ns

The clock tree stage hangs each pin nearest its group's aim, and the
project's offset check (``scripts/clock_offsets.tcl``, ``make clock-offsets``)
judges every pin against its group's window from the settings of the
layout's grade. ``make grade-checks`` passes the grade's settings folder, so
the grade is judged against its own windows.

A lower aim on port A moves its ``A_CLK`` later and costs hold on ``A_DIN``,
about half of the change at the fast corner, where the offsets shrink with
the tree. Hold repair fixes that with buffers. ``u_ram1``, which had the
worst ``A_DIN`` setup at 0.346 ns of advance, can end up to 0.15 ns further
ahead within the grade's window. With that and the full Metal5 loss its
projected slack is about +0.89 ns (estimate).

Flow figures that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives every figure of the flow that could follow the core period.
The grade restates each in ``flow/grade_130/``, which the flow reads last,
except the SRAM clock slew, which ``flow/cts.tcl`` sets for both grades.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Figure
     - 115 MHz
     - 130 MHz
     - Reason
   * - setup guard band, placement
     - 1.80 ns
     - 1.80 ns
     - the estimate's error against extraction measured on the layouts of
       1.1 (``runs/11``), an error of the wires and the tree and not a share
       of the period
   * - setup guard band, clock tree
     - 0.85 ns
     - 0.85 ns
     - as above
   * - setup guard band, global route
     - 0.80 ns
     - 0.80 ns
     - as above
   * - hold margin
     - 0.10 ns
     - 0.10 ns
     - set by the fast corner's cells and wires: the SRAM inputs' hold need
       and what global routing takes back
   * - repair target, clock tree stage (setup / hold)
     - 0.85 / 0.10 ns
     - 0.60 / 0.10 ns
     - the SRAM reads sit under the 0.85 ns band at 7.692 ns and no repair
       lifts them past the macro's clock-to-output; 0.60 ns stops repair
       from working on them in vain
   * - repair target, global route (setup / hold)
     - 0.80 / 0.10 ns
     - 0.10 / 0.00 ns
     - 1.1 never entered this repair (worst setup +1.303 ns there). In the
       grade the estimate read the sorted insert at +0.148 ns, which
       extraction put at +1.359 ns. A repair there to 0.60 ns resized 1,153
       gates, buffered 150 nets over the macros and left the east column
       beside the FIFO one or two tracks over, with hold buffers on the
       stream outputs at +0.072 ns. The grade repairs at global route only
       real misses of the estimate (``flow/grade_130/margins.tcl``)
   * - clock tree skew bound
     - 0.15 ns
     - 0.15 ns
     - 1.7% of 8.695 ns and 2.0% of 7.692 ns, inside the 3% uncertainty
   * - SRAM clock slew
     - 0.15 ns
     - 0.15 ns
     - set by the macros' clock pins, not by the period (``flow/cts.tcl``)
   * - SRAM clock advance
     - per group
     - per group
     - the windows above
   * - planned clock latency at placement (core, link, ring)
     - none
     - 1.75, 1.07, 1.35 ns
     - the mean register leaf of each clock on the grade's first tree with
       the errata. With ideal clocks the lane gates' enables in the crop
       engines lost 2.224 ns from placement to extraction, 0.67 ns of it the
       gate's clock ahead of its registers
   * - wire values
     - 1.1's (``flow/rc.tcl``)
     - the forecast from the kit's extraction rules (``flow/lp/rc.tcl``)
     - with 1.1's values the same enables lost 1.095 ns from the tree stage
       to extraction against the 0.85 ns band, with planned clocks at
       placement

The bands were measured on layouts with over 1.1 ns of worst setup slack.
At 7.692 ns the SRAM reads are projected below the clock-tree band, and
repair cannot move an endpoint that the macro's access decides. The tree
stage lists them under its band. The guard-band check of
``make grade-checks`` (no endpoint that meets the global-route band fails
after extraction, and no stage loses more than its band at the 1,000
endpoints worst after extraction) shows whether the bands still hold on the
grade.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Release 1.1's worst hold-type figure was the removal of ``core_rst_n`` at
``u_core_rst_sync.stage[0]`` in mode ``shift`` at the fast corner,
+0.018 ns. In ``shift`` the port's budget counts from the mean register leaf
of core_clk, the synchronizer sat on a leaf 0.067 ns later than the mean, and
the margin rested on the wire and one repair buffer (``load_slew10983``)
between the port and the flop, which moved with placement. The flow's
constraints give the reset ports no hold check, so repair never saw it. In
the grade the tree stage puts a delay cell (``sg13g2_dlygate4sd3_1``) beside
the stages of each synchronizer, on the net from its reset port
(``reset_sync_inputs`` in ``flow/grade_130/settings.tcl``): one for
``core_rst_n``, and one for each of the two nets that reach the stages of
``link_rst_n`` and ``ring_rst_n``. The recovery side has the whole core
period in ``func`` and 40 ns in ``shift``, so the cell costs nothing there.
The removal figures of the grade are in ``runs/18_grade_130.rst``.

What is carried over
~~~~~~~~~~~~~~~~~~~~

The grade must drop into the slot of release 1.1, so whatever the chip sees
of the slot is kept exactly:

- the outline, from ``core_size`` in ``flow/settings.tcl`` (die
  2,410.56 x 1,731.28 um). The locked goal holds the die area from both
  sides, at 4,173,354 to 4,173,355 um2, and the macros are placed by the same
  scripts in it.
- the power grid on Metal1 to TopMetal1, whose TopMetal1 straps are the
  supply pins and the points where the chip's TopMetal2 feeds the block.
- the pins. The floorplan takes every pin, with its layer, shape and place,
  from the committed slot reference ``flow/slot/dpc_slot.txt`` instead of
  the pin placer (``slot_pins`` in ``flow/grade_130/settings.tcl``).
  ``scripts/slot_reference.py`` wrote the reference from the released layout
  of 1.1 (die area, 688 pins and their order on each edge, 123 TopMetal1
  strap segments). ``scripts/check_slot.py`` (``make slot-check``) compares
  all three layouts with it. Sign-off's ``frozen`` check on the grade
  (pins, pin order, outline and TopMetal1 against 1.1-base of the same
  build) is a second check.

The rest is kept because it does not depend on the period:

- the spare cells (34 groups), so that the grade's base layers can take a
  metal-only change in the same way as 1.1-base.
- the scan set-up: eight chains within 5% of each other, stitched by
  location, in shift at 25 MHz. The chains are stitched again in the grade's
  own build, so their order comes from its ``scan_chains.txt``.

Constraints
-----------

The core period stands in one file per grade, and nothing else names it:

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Use
     - 115 MHz
     - 130 MHz
   * - core period
     - ``constraints/dpc_period.sdc`` (8.695)
     - ``constraints/dpc_130_period.sdc`` (7.692)
   * - mode ``func`` (sign-off)
     - ``constraints/dpc_func.sdc``
     - ``constraints/dpc_130_func.sdc``
   * - synthesis and layout repair
     - ``constraints/dpc_flow.sdc``
     - ``constraints/dpc_130_flow.sdc``
   * - mode ``shift``
     - ``constraints/dpc_shift.sdc``
     - ``constraints/dpc_shift.sdc``

Each mode or flow file reads its grade's period file and then the shared
rules: ``dpc_func_rules.sdc`` or ``dpc_flow_rules.sdc``, both of which read
``dpc_mission.sdc`` (clocks, port budgets and reset bounds), which reads
``dpc_common.sdc`` (derates, drivers and loads). The shared files derive from
the core period:

.. list-table::
   :header-rows: 1
   :widths: 36 28 18 18

   * - Figure
     - Rule
     - 115 MHz (ns)
     - 130 MHz (ns)
   * - core_clk setup uncertainty
     - 3%, rounded to ps
     - 0.261
     - 0.231
   * - crossing bound core to link, ring to core and core to ring
     - one core period
     - 8.695
     - 7.692
   * - test pin budget (``scan_in``, ``scan_out``; ``scan_en`` and
       ``test_mode`` in the flow)
     - a quarter of the core period
     - 2.174
     - 1.923
   * - bound on ``core_rst_n``
     - one core period
     - 8.695
     - 7.692

Every other figure stays in ns: the port budgets (3.5, 3.9, 4.3, 5.0 and
20 ns), the bound of 10 ns on crossings from link_clk and on ``link_rst_n``,
and 50 ns on ``ring_rst_n``. Mode ``shift`` does not follow the core period,
because the tester drives all three clocks at 40 ns, so the grade signs off
shift with ``constraints/dpc_shift.sdc`` as it stands.

Results
-------

The grade's recorded sign-off (``signoff run signoff/dpc_130.toml --record``
on the build of commit ``f2ff8f1``) gave ``SIGNOFF PASS dpc_130: 31
passed``. Its worst setup is the line buffers' SRAM read, +0.719 ns
(``u_diff_odd`` ``A_DOUT[63]`` into ``bank_word[383]``), with the line
buffers' clocks 0.468 to 0.600 ns ahead; next come ``rec_valid`` into
``u_dispatch.rec_ready`` (+0.983 ns), the sorted insert (+1.360 ns) and the
FIFO's port A ``A_DIN`` (+1.396 ns), whose clocks are 0.314 to 0.482 ns
ahead. The worst hold is +0.083 ns (a line buffer's ``A_DIN``, fast corner,
both modes) and the worst removal +0.107 ns (``core_rst_n``, mode
``shift``). No endpoint meeting the global-route band failed after extraction
(worst +0.698 ns), and the RC fit's delay part held (worst +1.19%). The
loss judgment added in release 1.3 finds the tree's band short on the grade:
0.930 ns lost from the tree to extraction at an engine lane register,
against 0.85 ns, with 1.383 ns left after extraction (``runs/19``). Every figure beside 1.1-base's is in
``runs/18_grade_130.rst``.
