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

# TILE OUTLINES
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set west_edge 0.0
set east_edge 1e9
set south_bottom 1e9
foreach tile $tiles {
  set box [[[ord::get_db_block] findInst $tile] getBBox]
  if {[[[ord::get_db_block] findInst $tile] getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
  set south_bottom [expr {min($south_bottom, [$box yMin] / double($dbu))}]
}
set south_top 0.0
set north_bottom 1e9
foreach tile $tiles {
  set box [[[ord::get_db_block] findInst $tile] getBBox]
  if {[$box yMin] / double($dbu) == $south_bottom} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
}

# TOPMETAL1 STRAPS
# Three rails share each TopMetal1 pitch. TopMetal1 stops at the tiles, whose own TopMetal1 straps are their supply
# pins, so the strips carry the north-south current on their own and get a 40 um pitch. The group of three is centred
# in the 36 um channel between the tile columns, where it fits exactly once. The rails stay in one stripe command:
# given VSS in a command of its own, wider than VDD_AON, the grid builder dropped every VSS strap but the row
# channel's (top-8).
set tm1_width 10.0
set tm1_spacing 2.0
set tm1_pitch 40.0
set group_width [expr {3 * $tm1_width + 2 * $tm1_spacing}]
set tm1_offset [expr {fmod(($west_edge + $east_edge - $group_width + $tm1_width) / 2 - $core_left, $tm1_pitch)}]

# TOPMETAL2 STRAPS
# Only TopMetal2 crosses into the tiles, so a strap must straddle a tile edge to join the strips' TopMetal1 to the tile
# pins. A VSS strap is centred on the south tiles' lower edge, and the pitch (about 92 um) is set so that another VSS
# strap overlaps their upper edge, with VDD_AON in the middle of the row channel and VDD_ARRAY on the north tiles'
# pins. The row channel's cells reach VSS and VDD_AON through short TopMetal1 straps under them.
set vss_width 28.0
set aon_width 6.0
set array_width 28.0
set tm2_spacing 5.0
set aon_channel [expr {($south_top + $north_bottom) / 2}]
set vss_channel [expr {$aon_channel - $aon_width / 2 - $tm2_spacing - $vss_width / 2}]
set steps [expr {round(($vss_channel - $south_bottom) / 90.0)}]
set tm2_pitch [expr {round(($vss_channel - $south_bottom) / $steps * 100) / 100.0}]
set vss_offset [expr {fmod($south_bottom - $core_bottom, $tm2_pitch)}]
set aon_offset [expr {fmod($vss_offset + $vss_width / 2 + $tm2_spacing + $aon_width / 2, $tm2_pitch)}]
set array_offset [expr {fmod($aon_offset + $aon_width / 2 + $tm2_spacing + $array_width / 2, $tm2_pitch)}]

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset \
  -nets {VDD_AON VSS VDD_ARRAY} -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $vss_width -pitch $tm2_pitch -offset $vss_offset -nets {VSS} \
  -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $aon_width -pitch $tm2_pitch -offset $aon_offset -nets {VDD_AON} \
  -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $array_width -pitch $tm2_pitch -offset $array_offset -nets {VDD_ARRAY} \
  -extend_to_boundary

# Each Metal1 to TopMetal1 stack is six cuts wide (about 2.3 um), to keep it off most of the Metal2 to Metal5 tracks
# under the straps.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 6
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
