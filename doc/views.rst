Hand-off views
==============

The block ``dpc`` goes to chip integration as a hard macro, four copies per
chip. ``make views`` writes its views from the signed-off database of the
released layout into ``build/views/``. In release 1.1 that is the ECO'd
layout (``build/dpc_eco/final.odb``, ``final.def`` and ``final.gds``), not
1.1-base in ``build/dpc``. ``VIEW_FROM`` in the Makefile names the layout,
and every view, check and script of ``mk/views.mk`` takes its database from
there (``BUILD_DIR``). The views' work files, the checks' work files and the
logs go into ``views/``, ``checks/views/`` and ``logs/`` of that layout's
folder, so ``build/views/`` holds the views alone. ``make views-check`` holds
each view to the layout it came from, and ``make views-bad-inputs`` shows
every check failing on a spoilt input. ``make signoff`` builds the views and
runs their checks after the sign-off of the released layout. Each corner is
written in a session of its own, because with several corners loaded the
fast view takes the slow corner's clock-to-output delays.

The 130 MHz grade (``doc/grade_130.rst``) has views of its own, written by
``make grade-views`` from its own database (``build/dpc_130``) into
``build/views_130/`` with the grade's mode ``func`` constraints
(``constraints/dpc_130_func.sdc``), and held to that layout by
``make grade-views-check`` with the same checks. The files have the same
names and the top is ``dpc`` in both grades. On the grade's recorded build
(``runs/18_grade_130.rst``) all 13 checks passed: the GDS, LEF, netlist and
SPEF checks, and at each corner the timing model (every interface within
-1.5 to +0.2 ps of the flat block, limit 10 ps) and both modes' hand-off SDC
(0.00 ps apart).

The compact derivative (``doc/compact.rst``) has views of its own too,
written by ``make compact-views`` from its database (``build/dpc_compact``)
into ``build/views_compact/`` with the 115 MHz constraints, and held to that
layout by ``make compact-views-check``, whose LEF check reads the
derivative's own feed points (``signoff/dpc_compact_power.toml``). On the
derivative's recorded build (``runs/19_compact.rst``) all 13 checks passed.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Contents
     - Written by
   * - ``dpc.gds``
     - The routed layout with the kit's cell and SRAM layouts merged in, the
       very file that sign-off read
     - a copy of ``build/dpc_eco/final.gds``
   * - ``dpc.lef``
     - Outline, 686 signal pins, ``VDD`` and ``VSS`` on the TopMetal1 straps,
       obstructions
     - ``flow/views.tcl``
   * - ``dpc.v``
     - Netlist without fill and decap cells
     - ``flow/views.tcl``
   * - ``dpc_max.spef``, ``dpc_nominal.spef``, ``dpc_min.spef``
     - Parasitics of the routed layout
     - ``scripts/rc_openrcx.tcl``
   * - ``dpc_slow.lib``, ``dpc_typ.lib``, ``dpc_fast.lib``
     - Timing model of mode ``func``
     - ``flow/views.tcl``
   * - ``dpc_func_CORNER.sdc``, ``dpc_shift_CORNER.sdc``
     - Constraints of each mode at each corner, with no procedure calls
     - ``scripts/handoff_sdc.tcl``

The corners are those of sign-off. Each Liberty file and SDC goes with the
SPEF of its RC corner.

.. list-table::
   :header-rows: 1

   * - View corner
     - Cell Liberty
     - SRAM Liberty
     - SPEF
     - Capacitance
   * - ``slow``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``dpc_max.spef``
     - x 1.12
   * - ``typ``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``dpc_nominal.spef``
     - x 1.00
   * - ``fast``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - ``dpc_min.spef``
     - x 0.88

Parasitics
~~~~~~~~~~

The nominal file is OpenRCX's extraction of the released layout's
``final.def`` with the kit's rules, as sign-off runs it. At release 1.0 it
came out identical to sign-off's typical file but for the date line. The slow
and fast files differ from it only in their ``*C_UNIT`` (1.12 and 0.88 pF),
which is sign-off's own convention, so resistance is the same in all three.
A reader must honour a scaled ``*C_UNIT``, as OpenSTA does.

Abstract
~~~~~~~~

The signal pins keep the layer, edge and rectangle of the routed DEF. The
supply pins are the TopMetal1 straps of the grid, over which the chip's
TopMetal2 straps feed the block at the points of ``signoff/dpc_power.toml``.
Metal1 to TopMetal1 are blocked over the whole outline, less a notch of one
routing pitch round every pin shape. The cover that
``write_abstract_lef -bloat_occupied_layers`` draws runs over the pins as
well, and a router cannot reach a pin under its own cell's obstruction, so
``flow/views.tcl`` cuts the notches itself. The abstract follows from the
outline, the pins and the straps alone, which a metal-only ECO keeps, so the
ECO'd layout gives the abstract of 1.1-base.

Netlist
~~~~~~~

Fill and decap cells are left out. Antenna diodes stay in, because the SPEF
names their pins. The released layout has none.

Constraints
~~~~~~~~~~~

The project's SDC sets each port delay against the register nearest the
clock's mean arrival, through sign-off's ``at_mean_arrival``.
``scripts/handoff_sdc.tcl`` reads the project's file as sign-off does, notes
the register taken for each clock, and then replays the file so that every
command is written out with its values resolved and the reference pin named.
Section headings and the reasons above exceptions are carried over. The
result sources nothing and calls no procedure.

That register differs from corner to corner. By sign-off's clock arrivals in
the closing run of release 1.0, the register that comes nearest the mean at
all three corners at once is still 4.2 ps off it for ``link_clk`` and 1.1 ps
for ``ring_clk`` at one of them, so every mode has one file for each corner.
Use the file of the corner being timed.

Timing model
------------

``flow/views.tcl`` writes each model from the corner's ``func`` hand-off SDC
less its ``set_driving_cell`` lines, because ``write_timing_model`` counts an
input driver into every arc. The model holds:

- setup and hold of every input against its clock,
- clock-to-output delays of every output, early and late (the early arcs are
  the timing groups with an ``sdf_cond``),
- the clock tree's least and greatest delay, the least period and the least
  pulse width of each clock,
- the capacitance of every pin.

The model includes the block's own 5% OCV derates, and the chip must not
derate the ``dpc`` cell again. ``write_timing_model`` applies the derates to
the input checks but leaves them out of the clock-to-output and clock tree
arcs, so ``flow/views.tcl`` scales those tables by the SDC's 1.05 and 0.95.
Without the scaling ``rec_ready`` would switch 0.14 ns too early at the slow
corner of the layout of release 1.0. Clock uncertainty is left to the chip.

The model leaves out:

- the relation between ``core_clk``, ``link_clk`` and ``ring_clk``, which
  are asynchronous, and the ``set_max_delay`` bounds of the crossings, which
  lie inside the block,
- the scan shift mode. It is written with ``scan_en`` and ``test_mode`` at 0,
  so the ``scan_in`` checks it holds are those of the functional mode. Shift
  is timed on the netlist with the SPEF and the ``shift`` SDC,
- the ``set_max_delay`` bounds of the reset ports. Each reset has a setup
  check against its own clock, at the release of its synchronizer, and no
  hold check,
- the load of a pin as wire and resistance. A pin is one capacitance, so a
  driver outside sees a lumped load. With sg13g2_buf_4 driving every input,
  as the project's SDC has it, the ``link_clk`` arcs of the layout of
  release 1.0 came out up to 8 ps off the flat block at the slow corner, the
  ``ring_clk`` arcs 7 ps and the ``core_clk`` arcs 4 ps,
- path exceptions with ``-through`` or ``-to``, which the block does not use
  at its ports.

Checks
------

Each check is a script under ``scripts/`` and prints one ``PASS`` or ``FAIL``
line for each item. ``make views-check`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Script
     - What it compares
     - Limit
   * - ``check_view_gds.py``
     - SHA-256 against the GDS that sign-off read, one top cell ``dpc`` inside
       the die, and each cell of the DEF against the kit's GDS, shapes counted
       by layer
     - equal
   * - ``check_view_lef.py``
     - Outline, pin names, directions, layers, rectangles and edges against
       the DEF, supply pin shapes against the DEF, each feed point of
       ``signoff/dpc_power.toml`` on a supply pin of its net, and on every
       layer that the DEF uses an obstruction that covers the outline and no
       pin, open only within one pitch of a pin
     - equal
   * - ``check_view_netlist.py``
     - Ports, instances and cells against the DEF less fill and decap, and the
       pins on every net
     - equal
   * - ``check_view_spef.py``
     - Every net of the DEF with wires in each file (a net with no wire must
       have one pin), capacitance of the slow and fast files over the nominal
       one, net by net and in total, and resistance in total
     - 0.1%
   * - ``check_view_lib.py``
     - Setup and hold slack at every pixel, record, pass-through,
       ``m_axis_tready`` and ring input, and the output slacks of
       ``rec_ready``, ``rec_line0``, ``pt_out_*``, the stream outputs and
       ``ring_dout``, between the model in a one-instance wrapper and the flat
       block with extracted parasitics, both under the hand-off SDC with its
       port delays counted from the clock ports, no drivers and 0.1 ns on
       every input
     - 10 ps
   * - ``check_view_sdc.py``
     - No command other than plain constraints, then setup and hold slack at
       every port on the flat block, hand-off SDC against the project's SDC
     - 1 ps

The timing checks run the place-and-route tool (``scripts/view_slacks.tcl``)
and fail if a session fails. ``check_view_lib.py`` also fails if an interface
has no timed port.

Results
~~~~~~~

The figures below are those of release 1.0 (``build/dpc/final.odb`` of the
closing run, commit ``6b3975f``'s content, ``runs/13_closing.rst``), on which
``make views`` took about a minute and ``make views-check`` another, with
eight threads. Every item passed. The recorded sign-off of release 1.1
(``runs/17_release_1_1.rst``) builds the views of the released layout and
runs the same checks on them. The spare cells and the ECO change the counts
of instances and nets, and the pins stay as they were.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - GDS
     - same hash; 62 of 62 cells hold the kit's layout
   * - LEF
     - 686 signal and 2 supply pins equal to the DEF; 539 of 539 feed points
       on a supply pin; Metal1 to TopMetal1 covered
   * - netlist
     - 686 ports, 38,605 instances (114,671 fill and decap cells left out),
       39,643 nets equal to the DEF
   * - SPEF
     - 39,515 nets, all routed nets of the DEF (128 one-pin nets have no
       wire); capacitance 1.1200 and 0.8800 of nominal; resistance 1.0000
   * - timing model, slow
     - largest difference 1.1 ps (stream outputs)
   * - timing model, typ
     - largest difference 1.1 ps (stream outputs)
   * - timing model, fast
     - largest difference 0.9 ps (stream outputs)
   * - SDC, both modes, three corners
     - 1,357 (``func``) and 1,362 (``shift``) port slacks, largest difference
       under 0.01 ps

The flow's timer and sign-off's do not give the same absolute port slacks.
With the same Liberty, SPEF and project SDC at the slow corner of the layout
of release 1.0, OpenROAD's timer gave output slacks 16 to 145 ps larger than
the flow's, where the delay counts from a reference pin, and hold slacks up
to 39 ps larger at the high-fanout inputs (``pix_*_valid``, ``rec_valid``,
``ring_shift``, ``ring_update``). Both checks compare like with like in one
timer, so neither difference enters them. Read once in OpenROAD's timer at
the slow corner (the flat block in ``openroad``, the model in ``sta``, since
``openroad`` links no design without a LEF), the slow model agreed with the
flat block within 1.3 ps at the outputs and 2.3 ps on setup, and gave up to
39 ps less hold slack at those inputs, the flow's figure.

Bad inputs
~~~~~~~~~~

``make views-bad-inputs`` runs every check on the block of six cells in
``tests/cases/views_block.*`` (a flop between two buffers, a clock buffer, a
tie cell and a fill cell) with views that the flow wrote for it, and on those
views spoilt one way each. The cases run with ``scripts/expect_case.sh``.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - Input
     - Expected
   * - ``views_gds_empty_sram``
     - SRAM cell empty, in the file sign-off read
     - ``FAIL cells/RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - ``views_gds_stale``
     - not the file sign-off read
     - ``FAIL hash``
   * - ``views_lef_good.lef``
     - as written
     - ``PASS``
   * - ``views_lef_pin_moved.lef``
     - ``data_out`` 2 um north
     - ``FAIL pins/data_out``
   * - ``views_lef_covered_pins.lef``
     - obstruction over the pins
     - ``FAIL obstructions/Metal3``
   * - ``views_netlist_good.v``
     - as written
     - ``PASS``
   * - ``views_netlist_missing_cell.v``
     - tie cell left out
     - ``FAIL instances``
   * - ``views_netlist_swapped_pins.v``
     - data and reset of the flop swapped
     - ``FAIL connections``
   * - ``views_spef_good``
     - as written
     - ``PASS``
   * - ``views_spef_unscaled``
     - slow file not scaled
     - ``FAIL max.spef/capacitance``
   * - ``views_spef_missing_net``
     - one net missing from the nominal file
     - ``FAIL nominal/nets``
   * - ``views_lib_good``
     - as written
     - ``PASS``
   * - ``views_lib_no_derate``
     - model as ``write_timing_model`` leaves it
     - ``FAIL outputs/data_out/output_max``
   * - ``views_lib_wrong_arc``
     - setup of ``data_in`` on the falling clock edge
     - ``FAIL inputs/data_in/setup``
   * - ``views_sdc_good.sdc``
     - as written
     - ``PASS``
   * - ``views_sdc_changed_delay.sdc``
     - input budget 2.1 ns for 2.0
     - ``FAIL slack/data_in/setup``
   * - ``views_sdc_sources_procs.sdc``
     - the project's own file, which sources sign-off's procedures
     - ``FAIL standalone``

The abstract has not been through a router at a top level, and the models
have been read only by the two timers named above.
