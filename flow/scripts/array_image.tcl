read_db $::env(ARRAY_RESULTS)/$::env(ARRAY_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PLACEMENT PICTURE
# Cells and macros only, because the power straps and pin shapes hide the strips at this size.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 800 \
  $::env(ARRAY_IMAGE)
