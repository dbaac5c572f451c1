Sign-off pass
=============

``make signoff SIGNOFF_ARGS=--record`` at commit ``898b16d`` ran on the
layout built from commit ``3a662c2`` (the commits between change only the
sign-off configuration's DRC setting). It carried the fixes of
``runs/06_first_signoff.rst``, the fixed outline, the fitted layer RC and the
SRAM clock re-placement. Sign-off took about 30 minutes with the main DRC rules.

::

   SIGNOFF PASS dpc: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: synth_cells=29054 die_area_um2=4.1734e+06 cell_area_um2=8.5515e+05
     power_mw=78.591 setup_slack_ns=0.68983 hold_slack_ns=0.070832

.. list-table::
   :header-rows: 1

   * - figure
     - commit ``e861a01``
     - commit ``898b16d``
   * - setup slack, worst clock (ns)
     - +1.613
     - +0.690 (link_clk, ``m_axis_tready`` to the output buffer)
   * - core_clk setup slack (ns)
     -
     - +1.363
   * - hold slack (ns)
     - +0.074
     - +0.071
   * - logic cells
     -
     - 26,876
   * - power (mW)
     - 78.1
     - 78.6
   * - verdict
     - FAIL (gatesim, crossings, record)
     - PASS

The project's checks then ran on the same build. Scan shift through the eight
chains, the four-state reset check, the guard bands and the grid's current
density passed. Two checks needed mending first, both in the check and not
in the design: the SRAM clock offsets were judged at the clock-tree stage on
placement estimates, where one pin read 0.300 ns, and are now judged on the
extracted final layout (0.305 to 0.473 ns); the current-density check did
not join the abutting pieces of the east VDD strap and left 56 of 405,654
segments unmatched. Both mended checks were run again on the failing cases in
``tests/cases`` and still catch them.

The RC check failed both of its parts with the fitted values: 46.3% of the
nets within 10% in capacitance, and one of the 100 worst paths at +6.3%.
Both stay open in ``signoff/pending``.

Not run on this layout: the kit's extra DRC rules (they passed on
``e861a01``), and the density rules, which no fill of ours covers yet.
