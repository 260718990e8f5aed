source $::env(PROJECT_FLOW)/cut_rows.tcl

# CHANNEL BETWEEN THE TILE ROWS
# A placement blockage keeps the global placer's cells out of this channel from 400 um west of the column channel to
# its east end. Repair buffers of nets that run from the south strip to the east tiles had been legalized into the
# channel from the straight line between driver and load, which pinned those nets to it and overflowed it. Before
# legalization array_place_buffers.tcl takes the blockage away and makes the channel a fence.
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
set start [expr {($left + $right) / 2 - 400 * [$block getDbUnitsPerMicron]}]
odb::dbBlockage_create $block $start $bottom $right $top
utl::info FLW 905 [format "Placement blockage between the tile rows from x = %.1f um, %.2f um tall." \
  [expr {double($start) / [$block getDbUnitsPerMicron]}] [expr {double($top - $bottom) / [$block getDbUnitsPerMicron]}]]
