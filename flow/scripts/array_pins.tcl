set block [ord::get_db_block]
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_along {names edge start pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      west {place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -pin_size {1.0 0.3} -force_to_die_boundary}
      east {place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] $position] -pin_size {1.0 0.3} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer Metal2 -location [list $position 0] -pin_size {0.3 1.0} -force_to_die_boundary}
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc macro_box {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# CLOCK, RESET AND POWER CONTROL
# These enter at the southwest corner, below the AXI4-Lite group, next to the clock root and the power sequencer.
place_along [ports clk rst_n pwr_off_req pwr_off_ack] west 20.0 4.0

# AXI4-LITE
# The register file sits in the lower west strip, between the coefficient window in the south and the tile commands.
place_along [ports axil_aclk s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_irq] west 250.0 2.0

# INPUT STREAM
# Centred on the channel between u_tile2 and u_tile0, halfway between the load ports of the two west tiles.
lassign [macro_box u_tile2] - - - south_tile_top
lassign [macro_box u_tile0] - north_tile_bottom - -
set stream_in [ports s_axis_*]
set channel_centre [expr {($south_tile_top + $north_tile_bottom) / 2}]
place_along $stream_in west [expr {$channel_centre - [llength $stream_in] * 1.0}] 2.0

# OUTPUT STREAM
# In the lower east strip, beside corner turn 1 and above the end of the SRAM row.
set stream_out [ports m_axis_*]
place_along $stream_out east 240.0 2.0

# TEST
# Scan and test controls use the south edge west of corner turn 0.
place_along [ports test_mode scan_en scan_in* scan_out*] south 20.0 4.0

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 902 "ports without a place on the die edge: $unplaced"
}
