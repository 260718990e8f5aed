# Retired: no make target runs this script and CI does not read it. It is the tile's first last round, run by
# 'make tile-input-diodes' (variant eco4 from eco3) at commit 1cb8449; the tile's last round replaced it, placing the same
# diodes after one clock buffer beside clock sinks over the slew limit, and flow/scripts/tile_diode_round.tcl now places
# diodes on every gate of each input and on the banks' pins. Kept as it ran, below.
#
# An antenna diode beside the first gate of each tile input, on the routed tile.
# The tile's abstract carries no antenna values, so the top's router joins its long wires to a tile input without
# seeing the gate behind it. A diode next to that gate, joined to it inside the tile, covers the net however the top
# routes it. Only the diodes are placed, every other cell is locked, and only the input nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set_propagated_clock [all_clocks]

remove_fillers
source $::env(ECO_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
lassign $::env(TILE_DIODE) diode_cell diode_pin
set diode_master [[ord::get_db] findMaster $diode_cell]
if { $diode_master eq "NULL" } {
  error "input diodes: no master $diode_cell"
}

# Each input's gate nearest to its pin: the first that the top's wire reaches.
set diodes {}
set nets {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pin_box [$bterm getBBox]
  set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set py [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set nearest ""
  set nearest_distance 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    error "input diodes: input [$bterm getName] reaches no gate"
  }
  set gate [$nearest getInst]
  set name "input_diode_[llength $diodes]"
  set diode [odb::dbInst_create $block $diode_master $name]
  set location [$gate getLocation]
  $diode setLocation [lindex $location 0] [lindex $location 1]
  $diode setOrient [$gate getOrient]
  $diode setPlacementStatus PLACED
  [$diode findITerm $diode_pin] connect $net
  lappend diodes $diode
  lappend nets $net
}
puts "input diodes: [llength $diodes] diodes on [llength $nets] input nets"

# Every cell but the diodes is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set far [expr { 10 * [$block getDbUnitsPerMicron] }]
set moved 0
foreach diode $diodes net $nets {
  set gate_box ""
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $diode && [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      set d [expr { abs([$box xMin] - [[$diode getBBox] xMin]) + abs([$box yMin] - [[$diode getBBox] yMin]) }]
      if { $gate_box eq "" || $d < $gate_box } {
        set gate_box $d
      }
    }
  }
  if { $gate_box > $far } {
    incr moved
  }
}
puts "input diodes: $moved diodes legalized more than 10 um from their gate"

foreach net $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_diodes_congestion.rpt

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_diodes_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/diodes_maze.log -verbose 1]
detailed_route {*}$route_arguments

for { set round 0 } { $round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0 } { incr round } {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/6_diodes_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
