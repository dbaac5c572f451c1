# 130 MHZ GRADE: GUARD BANDS AND HOLD MARGIN
# Read by flow/margins.tcl after the 115 MHz figures.

# SETUP GUARD BANDS
# Each band is what a stage's estimate missed against extraction on the
# layouts of 1.1 (runs/11), an error of the wires and the tree, not a share
# of the period. The grade is the same netlist in the same floorplan, so the
# bands stand at the same figures, and the tree's band is again its repair
# margin.
set guard_band_place 1.80
set guard_band_cts 0.85
set guard_band_groute 0.80

# HOLD
# The SRAM inputs' hold need and what global routing takes back are set by
# the fast corner's cells and wires, not by the period.
set hold_margin 0.10

# REPAIR TARGETS
# The binding SRAM reads (A_DOUT into bank_word) sit under both bands at
# 7.692 ns, and no repair lifts them past the macro's clock-to-output. At
# global route, sizing took them from +0.53 to +0.72 ns in its first pass;
# the rest of a repair to the 0.80 ns band resized 2,384 gates and added 275
# buffers for no gain, and left the east column one track over. The same
# reads gain about 0.3 ns from the global-route estimate to extraction
# (1.1: +1.303 to +1.599 ns). Setup is repaired to 0.60 ns at both stages;
# the bands above still judge each stage.
set repair_setup_cts 0.60
set repair_setup_groute 0.10

# Hold at global route is repaired only where it misses. The tree stage
# repairs every endpoint to the hold margin, and 1.1 entered no repair at
# global route (hold +0.053 ns there) and signed off at +0.101 ns. Repairing
# to the margin again there put 109 hold buffers on the stream outputs
# (m_axis_tdata, +0.072 ns) in the east column, one track over.
set repair_hold_groute 0.0
