# LAYER ADJUSTMENTS
# Light, because the top's cells fill its rows thinly while every wire between the strips squeezes through the side
# strips, the south strip and the channel between the tile rows. With 0.5, 0.2, 0.15 and 0.1 the placed top-13
# routed with 173 congested gcells after ten rounds, but after the tree and 1,604 hold buffers the same trial left
# 3,144 in the west strip (clock nets without their non-default rule), 29 with 0.3, 0.15, 0.1 and 0.05, and none with
# these. The flow's own route at 0.3 still had 809 after fifteen rounds, at the pins of tiles 2 and 3, where the
# antenna diodes stand.
# The release build's placement then left 26 gcells over by one track after sixty rounds: 24 horizontal ones at the
# west mouth of the channel between the tile rows (28 to 31 tracks, of which 0.1 of Metal3 and 0.05 of Metal5 were
# held back), half of them one scan input's detour through tile 0's corner, and two vertical ones in the west strip
# at y = 1,073 um. Overflow stopped the flow's later incremental routes and its antenna jumpers (GRT-0116, EST-0005).
# Metal3 to Metal5 give all their tracks to the global router, three more a gcell across and one more upright; Metal2
# keeps 0.2 for the cells' pin access. The top's routing uses 33% of its tracks, so the detailed router keeps room
# outside the mouths.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0
set_global_routing_layer_adjustment Metal4 0
set_global_routing_layer_adjustment Metal5 0

# SOUTH CORNERS
# The bus between the south strip and a side strip turns at the outer corner of the south tile, where every monotone
# path has the same length, so the global router stacked the turns at the tile's corner. The release build's
# detailed route ran twelve rounds in three and a half hours, and after them 83 of its 124 violations lay within 40 um
# of u_tile2's south-west corner and 25 at u_tile3's south-east one. Within 40 um of each corner
# the strips keep 0.4 of every layer back, so the turns spread over the strips' overlap. The regions leave out the
# gcells that the tile reaches into, because a region's capacity is taken from the tracks alone: in a trial whose
# regions reached over the tiles' corners, 27 nets had guides across them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {7.2 * $dbu}]
set reach [expr {40 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifp_tile" || [$inst getName] ni {u_tile2 u_tile3}} continue
  set box [$inst getBBox]
  set y [$box yMin]
  set below [expr {(($y / int($gcell)) * $gcell - 1) / double($dbu)}]
  if {[$inst getName] eq "u_tile2"} {
    set x [$box xMin]
    set beside [expr {(($x / int($gcell)) * $gcell - 1) / double($dbu)}]
    set areas [list [list [expr {($x - $reach) / double($dbu)}] [expr {($y - $reach) / double($dbu)}] \
                          $beside [expr {($y + $reach) / double($dbu)}]] \
                    [list [expr {($x - $reach) / double($dbu)}] [expr {($y - $reach) / double($dbu)}] \
                          [expr {($x + $reach) / double($dbu)}] $below]]
  } else {
    set x [$box xMax]
    set beside [expr {((($x + int($gcell) - 1) / int($gcell)) * $gcell + 1) / double($dbu)}]
    set areas [list [list $beside [expr {($y - $reach) / double($dbu)}] \
                          [expr {($x + $reach) / double($dbu)}] [expr {($y + $reach) / double($dbu)}]] \
                    [list [expr {($x - $reach) / double($dbu)}] [expr {($y - $reach) / double($dbu)}] \
                          [expr {($x + $reach) / double($dbu)}] $below]]
  }
  foreach area $areas {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 0.4
    }
    utl::info FLW 945 "Global routing keeps 0.4 of Metal2 to Metal5 back in\
      [join [lmap v $area {format %.2f $v}] {, }]."
  }
}
