First whole sign-off run
========================

``make signoff`` at commit ``e861a01`` (three engines, the first layout with
no global-route overflow) rebuilt the block and ran every sign-off check
with the IHP main and extra DRC rules. It took 85 minutes, 70 of them in DRC.

::

   SIGNOFF FAIL dpc (not signed off): 28 passed; failed: gatesim, crossings, record
   figures: synth_cells=28751 die_area_um2=4.1733e+06 cell_area_um2=8.4981e+05
     power_mw=78.085 setup_slack_ns=1.6129 hold_slack_ns=0.073558

Setup, hold, pulse width and the other slacks passed in both modes at the
slow and fast corners, with extracted parasitics. So did DRC (main and extra
rules, no marker), LVS, antenna, IR drop, coverage and mutants. The three
failures and their fixes:

- ``gatesim``: ``+test=ring`` hung from an all-ones start on both netlists.
  It also hung on the RTL with ``+verilator+rand+reset+1``. The testbench
  read a schedule entry in the same expression as its ``exists()`` test, and
  the simulator evaluates the read first, which inserted an entry with
  ``sol`` set from the all-ones default. The line-start guard then never
  cleared. A second fault showed under random seed 2: reset synchronizers
  that start at 0 give their flops no falling reset edge in a two-state
  simulation. The testbench now reads the entry after the test and drives
  ``test_mode`` high while the resets fall at power-on. Commit ``3aad8c4``
  passes the twelve runs from all ones and from three random starts in the
  simulator that sign-off uses, and in four-state simulation, where it also
  needed the sent count in the FIFO's drain state to wait for trusted counts.
- ``crossings``: two chains ended on a link and a ring flop, and their scan
  outputs are timed on core_clk, so mission mode saw two unlisted crossings
  (``u_axis_out.m_axis_tdata[100]`` to ``scan_out[7]``,
  ``u_ring.segment[35]`` to ``scan_out[5]``). Each chain now ends in the
  core_clk domain (commit ``818218f``).
- ``record``: no ``runs/signoff.csv`` existed yet. The next run records one.

The extra DRC rules took 70 minutes on one core for the longest of their six
parts and found nothing. Later runs use the main rules only, as a release
does for a block of over 10,000 cells.
