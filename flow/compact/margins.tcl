# COMPACT DERIVATIVE: GUARD BANDS AND HOLD MARGIN
# Read by flow/margins.tcl after the 115 MHz figures.

# SETUP GUARD BANDS
# Fitted on the derivative's layout B, built with release 1.1's bands and
# wire values (runs/19), as the largest loss of slack from each stage to
# extraction among the 1,000 worst endpoints, rounded up to 0.05 ns. 1.1's
# bands missed there at placement (3.470 ns at a clock-gate enable of an
# engine lane, against 1.80) and at the tree (1.196 ns at a FIFO A_DIN, against
# 0.85). Placement times the gate enables with ideal clocks, and the tree
# then puts each gate far ahead of the registers that launch its enable; the
# loss at the tree is the wire of the denser layout, whose coupling the
# estimate misses (doc/compact.rst). Global route held (0.598 ns). The
# tree's band is again its repair margin.
set guard_band_place 3.50
set guard_band_cts 1.20
set guard_band_groute 0.80
set repair_setup_cts $guard_band_cts
set repair_setup_groute $guard_band_groute
