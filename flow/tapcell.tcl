# The kit has no tap or end cells. Rows stop at each macro's halo, and pieces too short for
# useful placement are dropped.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14.0
