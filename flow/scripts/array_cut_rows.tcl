source $::env(PROJECT_FLOW)/cut_rows.tcl

# CHANNEL BETWEEN THE TILE ROWS
# A placement blockage keeps the global placer's cells out of this channel over its whole length. Repair buffers of
# nets that run from the south strip to the east tiles had been legalized into the channel from the straight line
# between driver and load, which pinned those nets to it and overflowed it. At its west mouth about 186 Metal3 and
# Metal5 tracks carry some 150 nets that cross the die; input-stream pin registers that the placer had put in the
# channel's west end added 46 more and overflowed it. Before legalization array_place_buffers.tcl takes the blockage
# away and makes the channel a fence.
set block [ord::get_db_block]
set left 1e12
set right 0
set bottom 1e12
set top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifp_tile"} continue
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set right [expr {max($right, [$box xMax])}]
  set bottom [expr {min($bottom, [$box yMax])}]
  set top [expr {max($top, [$box yMin])}]
}
set start $left
odb::dbBlockage_create $block $start $bottom $right $top
utl::info FLW 905 [format "Placement blockage between the tile rows from x = %.1f um, %.2f um tall." \
  [expr {double($start) / [$block getDbUnitsPerMicron]}] [expr {double($top - $bottom) / [$block getDbUnitsPerMicron]}]]

# SOUTH CORNERS
# The bus between the south strip and each side strip turns at the outer corner of the south tile, and the
# timing-driven placer had packed the cells of those nets into the same corner: they covered 83% of the 60 x 80 um
# beside u_tile3's south-east corner. The release build's detailed route ran twelve rounds in three and a half hours,
# and after them 108 of its 124 violations lay at the two corners. A placement blockage 70 um wide and 60 um tall
# keeps the corner for the turning wires; it stays through legalization and the later stages.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifp_tile" || [$inst getName] ni {u_tile2 u_tile3}} continue
  set box [$inst getBBox]
  if {[$inst getName] eq "u_tile2"} {
    set x0 [expr {[$box xMin] - 50 * $dbu}]
  } else {
    set x0 [expr {[$box xMax] - 20 * $dbu}]
  }
  set y0 [expr {[$box yMin] - 40 * $dbu}]
  odb::dbBlockage_create $block $x0 $y0 [expr {$x0 + 70 * $dbu}] [expr {$y0 + 60 * $dbu}]
  utl::info FLW 946 [format "Placement blockage at the south corner of %s from (%.2f, %.2f) um, 70 x 60 um." \
    [$inst getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}
