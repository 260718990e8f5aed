# DRIVE
# Flow only. The Liberty allows 2.5 ns of slew at the slow corner, under which a sg13g2_buf_2 may drive half a
# picofarad and cost a path 1.6 ns in its own delay and the gate behind it. The flow holds every net to 0.75 ns from
# the repair after global placement on, so that design repair there, after the tree and in the ECO sizes or buffers
# a weak driver on a heavy net wherever it stands. The global placer's own timing estimate keeps the Liberty's limits,
# since with this one its virtual repair had not ended after 13 minutes.
set_max_transition 0.75 [current_design]
