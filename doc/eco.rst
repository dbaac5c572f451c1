ECO flow
========

A change after hand-off is made on the routed base layout, in metal, with
the spare cells that the base carries (``doc/spare_cells.rst``). The frozen
design's RTL, bench and flow scripts stay as released, so ``make`` rebuilds
the base database from them. The change itself lives in ``eco/NAME/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Holds
   * - ``eco/NAME/rtl.patch``
     - the RTL change, applied to a copy of ``rtl/``
   * - ``eco/NAME/bench.patch``
     - the model, testbench and bench-run changes, applied to a copy of
       ``model/``, ``tb/`` and ``design.json``
   * - ``eco/NAME/change.txt``
     - the change list: the new gates and flops, and the existing register
       pins that move, in the spare cells' kinds

Release 1.1 has one ECO, ``eco/high_water`` (the patch FIFO high-water mark
in the counter snapshot, ``doc/spec.rst``).

Make targets
------------

``ECO`` names the change (``high_water`` by default).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Does
   * - ``make eco-sources``
     - copies ``rtl/``, ``tb/``, ``model/`` and ``design.json`` to
       ``build/eco/NAME/src``, applies both patches and points the copy's
       ``design.json`` at its own files (``scripts/eco_sources.py``)
   * - ``make eco-synth``
     - synthesizes the changed RTL with the release's synthesis script. This
       netlist is what equivalence compares the ECO'd layout with
   * - ``make eco``
     - runs ``flow/eco.tcl`` on ``build/dpc/route.odb``, then the final stage
       and the GDS, into ``build/dpc_eco``
   * - ``make eco-sim TEST=...``
     - a bench run of the changed RTL
   * - ``make eco-checks``
     - the project's own checks on the ECO'd layout

``make signoff`` builds the base and the ECO'd layout and runs both sign-off
configurations, ``signoff/dpc.toml`` for 1.1-base and ``signoff/dpc_eco.toml``
for the release.

The change list
---------------

The list is written by hand from the changed RTL, one spare cell a line, and
equivalence judges it: sign-off proves the ECO'd netlist equal to the
resynthesized RTL and to the RTL itself. We did not derive the list from a
difference of the base netlist and the resynthesized one. Synthesis maps the
new logic onto any cell of the library and renames every gate and net, so a
difference would still need the mapping onto the spare kinds by hand, and a
small change is quicker to write directly.

.. code-block:: text

   gate NAME CELL PIN=SOURCE ...    a spare cell of that kind takes these inputs
   flop NAME CLOCK PIN=SOURCE ...   a spare flop on that clock's tree
   pin REGISTER/PIN SOURCE          an existing register's pin moves to SOURCE

A source is another entry's output, ``q:REGISTER`` (a register's output, by
its RTL name), ``in:PORT`` (the net after a port's input buffer) or
``net:REGISTER/PIN`` (the net on that pin in the base). Registers keep their
RTL names through synthesis and layout, so the list names no synthesized net.
Inputs that an entry leaves out keep their tie. A spare flop keeps its clock,
scan input, scan enable and scan output net, and takes only its data input
and, where given, its reset.

The ECO stage
-------------

``flow/eco.tcl`` reads the list and resolves every source on the base
database before it changes anything. A spare is free while all its inputs
(a flop's data and reset) are on tie nets, and a spare flop's clock is found
by tracing its tree back to a port. Each new cell aims at the mean place of
the base cells that it joins, or at the mean of its neighbours' aims where it
joins only new cells, and takes the nearest free spare of its kind. Cells
with the most base connections choose first.

A base net that gains loads is held to the Liberty's fanout limit of 8.
Where the change would pass it, the nearest free spare ``sg13g2_buf_4`` hangs
on the net and drives the new loads together with enough of the net's scan
inputs, else reset pins, to bring the net back to 8. Such pins carry the same
value through a buffer, so only their timing moves. The stage stops if a net
has too few such pins, or if the new loads alone are more than 8.

The connections are made between ``global_route -start_incremental`` and
``-end_incremental``. Every net that gains or loses a pin loses its wires
first, and the detailed router then routes those nets again, with the rest of
the layout in place. The stage stops if the router leaves a DRC marker, and
writes ``reports/eco_NAME.rpt`` with each entry's spare, its distance from
the aim, and the worst paths through the changed cells at both corners. The
final stage then writes the database, DEF and netlist as for the base.

No cell is added, moved, resized or removed, and fill stays as placed, since
every spare was placed and filled around in the base.

Sign-off of an ECO
------------------

``signoff/dpc_eco.toml`` includes the same locked limits as the base. Its
``[frozen]`` table starts from the base's final DEF and keeps
``base_layers``, ``pins``, ``outline`` and ``clock_tree``, and its goals hold
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0. Equivalence takes the resynthesized changed RTL as ``files.synth``. A new
register that crosses clocks is held by a spare flop, so the crossing entries
name those flops.

The next ECO needs a new folder in ``eco/`` with its two patches and its
change list, ``ECO=NAME`` (or the default changed), and new crossing entries
where its flops cross clocks.
