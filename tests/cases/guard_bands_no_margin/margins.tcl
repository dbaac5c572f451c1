set guard_band_place 0.30
set guard_band_cts 0.20
