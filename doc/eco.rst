Changes after hand-off
======================

Every change after the RTL freeze is a patch applied by make to a copy of the
frozen sources. The frozen design's RTL, bench and flow scripts stay as
released, so ``make`` rebuilds 1.1-base from them. Each change lives in a
folder of ``eco/``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Folder
     - Change
   * - ``eco/high_water``
     - the patch FIFO high-water mark in the counter snapshot (release 1.1,
       ``doc/spec.rst``), with its RTL and bench patches and the change list
       of its metal-only ECO
   * - ``eco/low_power``
     - the clock gates of the low-power revision (``doc/power_plan.rst``)
   * - ``eco/lines64``
     - the 64-line derivative's RTL and bench (``doc/lines64.rst``)
   * - ``eco/errata``
     - the mends of the line numbering, the framing count and the lost
       count (below), in every configuration but 1.1-base

A folder holds ``rtl.patch`` for a copy of ``rtl/`` and ``bench.patch`` for
the model, testbench and bench runs in copies of ``model/``, ``tb/`` and
``design.json``. Each configuration applies its chain in order, and the
errata go last.

Errata
------

The errata mend three faults of the frozen RTL that show at the ports:

- Line numbers. A plane that leads the plane which took the last number,
  and misses a line or comes late to one, never opened a later line, because
  its sol came less than 64 cycles after the number and outside the join
  window. And in a line longer than 64 cycles an extra beat, the beat after
  an early eol or a sol in mid-line took the next number and moved every
  later one. A number is now issued only at a line start, 56 or more cycles
  after the last one: on a sol that cuts no line short, or on the attempts
  of two planes within 8 cycles (``dpc_line_numbers``). A plane may no
  longer join again the line it has opened.
- A plane counted a framing error on every failed sol, however many it had
  counted for that line number. Each writer now counts at most one error for
  each line number, under the number newest at the start of the error's
  cycle (``dpc_line_writer``).
- Patches committed before a core reset and aborted by a later link reset
  were not counted as lost, because the core reset cleared the flag that
  trusts the FIFO counts. The flag now keeps its value through a core reset
  and is cleared only when a realign request is already there as the core
  leaves its settle cycles (``dpc_patch_fifo``).

``eco/errata/rtl.patch`` applies after the high-water mark's patch, with or
without the low-power patch, and ``eco/errata/lines64_rtl.patch`` is the
same mend in the 64-line derivative's widths. ``eco/errata/tried_rtl.patch``
applies after either: it writes each plane's flag of a failed attempt in the
last 8 cycles in a combinational block of its own, ahead of the block that
reads all three flags for each plane's right to a number, so that
simulation reads the rule as synthesis does. The interface
(``doc/interface.rst``) gives the rules as they now are.

``make errata-bench-before`` and ``make errata-bench-before-lines64`` run the
errata's three tests on copies without the errata's RTL patches, and ``make
errata-tried-before`` and ``make errata-tried-before-lines64`` the
line-number test on copies with every errata patch but
``tried_rtl.patch``. Each target fails unless every test it runs fails.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Does
   * - ``make eco-sources``
     - copies ``rtl/``, ``tb/``, ``model/`` and ``design.json`` to
       ``build/eco/high_water/src``, applies the high-water mark's and the
       errata's patches and points the copy's ``design.json`` at its own
       files (``scripts/eco_sources.py``)
   * - ``make eco``
     - synthesizes and lays out the released 1.1 from that copy into
       ``build/dpc_eco``, in release 1.1's slot with 1.1-base's settings
       and ``flow/release_1_1``
   * - ``make eco-sim TEST=...``
     - a bench run of the changed RTL
   * - ``make eco-checks``
     - the project's own checks on the released 1.1's layout

The metal-only ECO of release 1.1
---------------------------------

Releases 1.1 to 1.5 made the released 1.1 from the routed 1.1-base in
metal, with the spare cells that the base carries (``doc/spare_cells.rst``),
by ``flow/eco.tcl`` and the change list ``eco/high_water/change.txt``. The
change list does not hold the errata, so make no longer runs that stage and
the released 1.1 is laid out anew. The stage's scripts stay in the tree as
they ran: at commit ``a3c4c99`` (release 1.5), ``make eco`` runs it on
``build/dpc/route.odb`` and ``make eco-synth`` synthesizes the changed RTL
that equivalence compared it with. The rest of this note describes that
stage.

The change list
~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

At that commit ``signoff/dpc_eco.toml`` includes the same locked limits as
the base. Its ``[frozen]`` table starts from the base's final DEF and keeps
``base_layers``, ``pins``, ``outline`` and ``clock_tree``, and its goals hold
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0. Equivalence takes the resynthesized changed RTL as ``files.synth``. A new
register that crosses clocks is held by a spare flop, so the crossing entries
name those flops. Now the configuration keeps the slot of release 1.1 as the
low-power revision does (``pins``, ``pin_order``, ``outline`` and the
TopMetal1 straps), and its crossing entries name the synthesized registers.
