# 130 MHZ GRADE: GUARD BANDS AND HOLD MARGIN
# Read by flow/margins.tcl after the 115 MHz figures.

# SETUP GUARD BANDS
# Each band is what a stage's estimate missed against extraction on the
# layouts of 1.1 (runs/11), an error of the wires and the tree, not a share
# of the period. The grade is synthesized anew from the same RTL at the
# grade's period and laid out in the same floorplan, with the same wires and
# tree, so the bands stand at the same figures, and the tree's band is again
# its repair margin.
set guard_band_place 1.80
set guard_band_cts 0.85
set guard_band_groute 0.80

# HOLD
# The SRAM inputs' hold need and what global routing takes back are set by
# the fast corner's cells and wires, not by the period.
set hold_margin 0.10

# REPAIR TARGETS
# The binding SRAM reads (A_DOUT into bank_word) sit under both bands at
# 7.692 ns, and no repair lifts them past the macro's clock-to-output, so the
# tree stage repairs setup to 0.60 ns. At global route the estimate read the
# sorted insert (into u_dispatch.u_queue) at +0.148 ns, which sign-off's
# extraction put at +1.359 ns, and the reads at +0.53 ns (+0.719 extracted).
# A repair there to 0.60 ns resized 1,153 gates and buffered 150 nets, and
# left the east column beside the FIFO one or two tracks over, with a full
# reroute too. Global route repairs setup only where the estimate reads under
# 0.10 ns; the bands above still judge each stage.
set repair_setup_cts 0.60
set repair_setup_groute 0.10

# Hold at global route is repaired only where it misses. The tree stage
# repairs every endpoint to the hold margin, and 1.1 entered no repair at
# global route (hold +0.053 ns there) and signed off at +0.101 ns. Repairing
# to the margin again there put 109 hold buffers on the stream outputs
# (m_axis_tdata, +0.072 ns) in the east column, one track over.
set repair_hold_groute 0.0
