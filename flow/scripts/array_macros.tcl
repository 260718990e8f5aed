set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc find_instance {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master matching $pattern, found [llength $found]: $found"
  }
  return [lindex $found 0]
}

# TILE CLUSTER
# The west tiles stay R0 and the east tiles are mirrored, so every tile's pin edge faces its strip. The channel between
# the columns is at least 36 um once the tiles stand on the site grid, room for one group of the strips' TopMetal1
# straps. The channel between the rows carries every wire
# from the west strip to the east strip that does not take the south strip, so it gets the largest whole number of
# rows within the 40 um that the requirements allow.
set channel 36.0
set row_channel 40.0
lassign [master_size ifp_tile] tile_width tile_height
set cluster_left [snap [expr {($core_left + $core_right - 2 * $tile_width - $channel) / 2}] $core_left $site_width]
set east_left [expr {$core_left + ceil(($cluster_left + $tile_width + $channel - $core_left) / $site_width) * $site_width}]
set north_bottom [expr {$core_bottom + floor(($core_top - $tile_height - $core_bottom) / $row_height) * $row_height}]
set south_bottom [expr {$core_bottom + ceil(($north_bottom - $row_channel - $tile_height - $core_bottom) / $row_height) * $row_height}]

place_macro -macro_name [find_instance ifp_tile {^u_tile0$}] -location [list $cluster_left $north_bottom] -orientation R0 -exact
place_macro -macro_name [find_instance ifp_tile {^u_tile1$}] -location [list $east_left $north_bottom] -orientation MY -exact
place_macro -macro_name [find_instance ifp_tile {^u_tile2$}] -location [list $cluster_left $south_bottom] -orientation R0 -exact
place_macro -macro_name [find_instance ifp_tile {^u_tile3$}] -location [list $east_left $south_bottom] -orientation MY -exact

# SOUTH SRAM ROW
# All four SRAMs stand on the core's south edge, mirrored so that their pin edge faces the logic band above them.
# The coefficient pair is centred, so the broadcast legs to the west and east strips have the same length.
set gap 20.0
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] coefficient_width coefficient_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] turn_width turn_height
set centre [expr {($core_left + $core_right) / 2}]
set twiddle_left [snap [expr {$centre - $gap / 2 - $coefficient_width}] $core_left $site_width]
set reference_left [snap [expr {$centre + $gap / 2}] $core_left $site_width]
set turn0_left [snap [expr {$twiddle_left - $gap - $turn_width}] $core_left $site_width]
set turn1_left [snap [expr {$reference_left + $coefficient_width + $gap}] $core_left $site_width]
set row_bottom $core_bottom

place_macro -macro_name [find_instance RM_IHPSG13_2P_512x32_c2_bm_bist {^u_corner_turn\..*\[0}] -location [list $turn0_left $row_bottom] -orientation MX -exact
place_macro -macro_name [find_instance RM_IHPSG13_1P_512x64_c2_bm_bist {^u_coef_store\..*\[0}] -location [list $twiddle_left $row_bottom] -orientation MX -exact
place_macro -macro_name [find_instance RM_IHPSG13_1P_512x64_c2_bm_bist {^u_coef_store\..*\[1}] -location [list $reference_left $row_bottom] -orientation MX -exact
place_macro -macro_name [find_instance RM_IHPSG13_2P_512x32_c2_bm_bist {^u_corner_turn\..*\[1}] -location [list $turn1_left $row_bottom] -orientation MX -exact

# LOCK
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-32s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
