# Tracks on the cells' grid (0.48 um across, 0.42 um up), counted from the core origin that
# the floorplan script gives the rows, so that cell pins in every row sit on a track.
lassign $::env(CORE_AREA) core_x0 core_y0
set x_offset [expr {fmod($core_x0, 0.48)}]
set y_offset [expr {fmod($core_y0, 0.42)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
