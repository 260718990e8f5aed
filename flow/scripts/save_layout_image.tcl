read_db $::env(IMAGE_DATABASE)
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]

# VIEW
# Cells, macros and pins only, because the supply straps would hide the placement.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# SIGNAL ROUTING
if {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# IMAGE
# The area must be given: without it the offscreen view has no size and nothing is written.
set area [list [expr {[$die xMin] / double($microns)}] [expr {[$die yMin] / double($microns)}] \
  [expr {[$die xMax] / double($microns)}] [expr {[$die yMax] / double($microns)}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
