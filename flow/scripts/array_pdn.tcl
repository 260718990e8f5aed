# SUPPLY NETS
# Top cells and the top SRAMs run on VDD_AON. The tiles' own supply pin goes to VDD_ARRAY, which the payload switches.
set tiles {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ifp_tile"} {
    lappend tiles [$inst getName]
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend srams $master
  }
}
set srams [lsort -unique $srams]

foreach tile $tiles {
  add_global_connection -net VDD_ARRAY -inst_pattern "^[string map {[ \\[ ] \\] . \\.} $tile]\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_AON -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_ARRAY

# TOP GRID
# Three rails share each TopMetal1 and TopMetal2 pitch. TopMetal1 stops at the tiles, whose own TopMetal1 straps are
# their supply pins, so only TopMetal2 crosses them. The TopMetal1 pitch is aligned so that one group of all three
# rails fits the 30 um channel between the tile columns; at another offset the tiles would cut it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set west_edge 0.0
set east_edge 1e9
foreach tile $tiles {
  set box [[[ord::get_db_block] findInst $tile] getBBox]
  if {[[[ord::get_db_block] findInst $tile] getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
set group_width [expr {3 * 5.0 + 2 * 4.0}]
set channel_offset [expr {fmod(($west_edge + $east_edge - $group_width) / 2 - $core_left, 90.0)}]

define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -spacing 4.0 -pitch 90.0 -offset $channel_offset \
  -nets {VDD_AON VSS VDD_ARRAY} -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -spacing 22.0 -pitch 90.0 -offset 0.0 \
  -nets {VDD_AON VSS VDD_ARRAY} -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# TILE SUPPLY PINS
# VDD_ARRAY and VSS drop from TopMetal2 onto the tiles' TopMetal1 pins wherever they cross, and VDD_AON passes over.
define_pdn_grid -macro -name tile -instances $tiles -grid_over_boundary
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

# SRAM STRAPS
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -macro -name sram -cells $srams -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0 -nets {VDD_AON VSS}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
