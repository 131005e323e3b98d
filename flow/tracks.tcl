# Routing tracks on the cells' own grid
# The platform's Metal2 and Metal4 tracks (0.42 um) miss the cells' pins,
# which sit on the 0.48 um site grid, so every signal layer takes the site
# width across and the 0.42 um row pitch (nine to a row) along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
