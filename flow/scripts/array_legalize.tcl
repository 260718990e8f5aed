# LEGALIZATION REACH
# The tree's centre, its delay buffers and later repair buffers can land over the tiles or in the channel between
# the tile columns, which has no rows, and the stock legalization cannot reach a row from there. Before each
# legalization such cells are moved to the nearest strip or to the channel between the tile rows, and the
# legalization gets the reach of placement.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set left 1e12
  set right 0
  set bottom 1e12
  set top 0
  set channel_low 1e12
  set channel_high 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ifp_tile"} continue
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
    set channel_low [expr {min($channel_low, [$box yMax])}]
    set channel_high [expr {max($channel_high, [$box yMin])}]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    if {$y >= $channel_low && $y <= $channel_high - [[$inst getMaster] getHeight]} continue
    set channel_y [expr {max($channel_low, min($y, $channel_high - [[$inst getMaster] getHeight]))}]
    set options [list [list [expr {abs($y - $channel_y)}] $x $channel_y] \
                      [list [expr {$x - $left + $margin}] [expr {$left - $margin}] $y] \
                      [list [expr {$right - $x + $margin}] [expr {$right + $margin}] $y] \
                      [list [expr {$y - $bottom + $margin}] $x [expr {$bottom - $margin}]]]
    lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 914 "Moved $moved cells from over the tiles before legalization."
  detailed_placement_stock {*}$::env(ARRAY_LEGALIZE_ARGS) {*}$args
}
