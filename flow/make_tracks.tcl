# ----------------------------------------------------------------------
# make_tracks.tcl: routing tracks on the cells' grid
# ----------------------------------------------------------------------

# The platform's tracks miss the cell pins' grid. These pitches match
# the 0.48 um site and the 0.42 um pin rows on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# supply layer
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
