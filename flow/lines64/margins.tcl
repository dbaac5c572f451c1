# 64-LINE DERIVATIVE: GUARD BANDS AND HOLD MARGIN
# Read by flow/margins.tcl after the 115 MHz figures.

# SETUP GUARD BANDS
# Release 1.1's bands, which the derivative may not widen.
set guard_band_place 1.80
set guard_band_cts 0.85
set guard_band_groute 0.80
