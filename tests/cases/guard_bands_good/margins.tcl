set guard_band_groute 0.10
