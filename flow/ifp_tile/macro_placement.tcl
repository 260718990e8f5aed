set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($microns)}]
set core_bottom [expr {[$core yMin] / double($microns)}]
set core_right [expr {[$core xMax] / double($microns)}]
set core_top [expr {[$core yMax] / double($microns)}]

# BANKS BY MASTER
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected 4 instances of $::env(BANK_MACRO), found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / double($microns)}]
set bank_height [expr {[$master getHeight] / double($microns)}]

# COLUMNS
# Each row holds two banks side by side, on the site grid, with the east margin of the first outline (about 105 um).
# The rest of the width goes to the pin end in the west, for the port registers. The pair stands one halo apart,
# because abutted banks break the kit's well and buried-layer spacing (NW.b1, NBL.c, NBL.d) across the seam.
set site_width 0.48
set gap [lindex $::env(MACRO_PLACE_HALO) 0]
set east_margin 105.0
set east_x [expr {floor(($core_right - $east_margin - $bank_width) / $site_width) * $site_width}]
set west_x [expr {floor(($east_x - $gap - $bank_width) / $site_width) * $site_width}]

# ROWS
# The north pair stays upright with its pins on the south edge, and the south pair is mirrored so that its pins
# face north. Both pin edges then face the logic band between the rows.
set row_height 3.78
set north_y [expr {$core_bottom + floor(($core_top - $bank_height - $core_bottom) / $row_height) * $row_height}]
set south_y $core_bottom
place_macro -macro_name [lindex $banks 0] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [lindex $banks 1] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [lindex $banks 2] -location [list $west_x $south_y] -orientation MX
place_macro -macro_name [lindex $banks 3] -location [list $east_x $south_y] -orientation MX
foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}
