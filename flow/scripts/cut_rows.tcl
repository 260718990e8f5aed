# MACRO KEEP-OUTS
# Rows are cut around every macro by its halo, which leaves the channel in front of the pins free for their wiring.
# Row pieces narrower than ROW_MIN_WIDTH are dropped, since a strap of the grid may miss them.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $::env(ROW_MIN_WIDTH)
