set guard_band_place 1.80
set guard_band_cts 0.85
set guard_band_groute 0.35
