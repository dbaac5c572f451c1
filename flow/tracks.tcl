# SIGNAL LAYERS
# Every routing layer gets the cell grid, 0.48 um across the sites and 0.42 um
# along the 3.78 um rows, in both directions. The technology LEF pitches miss
# that grid and roughly triple the router's time.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# SUPPLY LAYERS
make_tracks TopMetal1
make_tracks TopMetal2
