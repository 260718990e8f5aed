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

# CLOCK, RESET AND POWER CONTROL
# These enter at the southwest corner, next to the clock root and the power sequencer.
place_along [ports clk rst_n pwr_off_req pwr_off_ack] west 20.0 4.0

# INPUT STREAM
# Centred on the west mouth of the channel between the tile rows, where the load queues' west and east copies stand:
# the beats for the east tiles cross the die through that channel, and those for the west tiles run from there
# straight up to tile 0 and down to tile 2. Lower on the edge, the beats ran up the west strip beside tile 2 first,
# 64 to 72 of the wires that overflowed it in the global route of top-8.
set channel_low 1e12
set channel_high 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ifp_tile"} continue
  set box [$tile getBBox]
  set channel_low [expr {min($channel_low, [$box yMax])}]
  set channel_high [expr {max($channel_high, [$box yMin])}]
}
set stream [ports s_axis_*]
set dbu [$block getDbUnitsPerMicron]
set stream_start [expr {round(($channel_low + $channel_high) / 2.0 / $dbu - [llength $stream] + 1.0)}]
place_along $stream west $stream_start 2.0

# AXI4-LITE
# Above the clock and reset pins, beside the register file, whose largest loads (the sequencer and the coefficient
# window) lie in the southwest. The read-address pattern is spelt out, because s_axil_ar* also matches
# s_axil_aresetn.
# The pins end below the south-west corner of tile 2, where every wire between the south strip and the west strip
# crosses the 190 um of the west strip. From y = 250 um they reached to y = 476 um: the hold buffers of the input
# ports then stood in the corner beside the crossing (about 250 of 2,081), the corner's cells came to 80 to 100% of
# the area, and the global route of top-17 after the tree stayed 56 to 300 tracks over there and gave up the clock
# nets' non-default rules one at a time. From y = 60 um the hold buffers stand in the empty corner square below
# and a trial route of the same effort (ten rounds) after the tree ended with no overflow.
place_along [ports axil_aclk s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_araddr* s_axil_arprot* \
  s_axil_arvalid s_axil_arready s_axil_r* s_axil_irq] west 60.0 2.0

# OUTPUT STREAM
# In the lower east strip, beside corner turn 1 and above the end of the SRAM row.
place_along [ports m_axis_*] east 240.0 2.0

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
