# The last round on the routed tile: a clock buffer beside clock sinks whose slew is over a limit, and an antenna diode
# beside the first gate of each tile input. Only the new cells are placed, every other cell is locked, and only the
# nets that they change are routed again.
#
# Clock sinks. The tree can leave a few registers far from the buffer that drives them (one leaf net of about 1 mm to
# four output registers, 0.200 ns of slew at slow and 0.178 ns at typical against sign-off's 0.150). Each such leaf net
# gets one buffer at the centre of its slow sinks, which then drives them alone.
#
# Input diodes. The tile's abstract carries no antenna values, so the top's router joins its long wires to a tile input
# without seeing the gate behind it. A diode next to that gate, joined to it inside the tile, covers the net however
# the top routes it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set_propagated_clock [all_clocks]

remove_fillers
source $::env(ECO_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set changed {}

# CLOCK SINKS
estimate_parasitics -placement
set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin slew_max] > $::env(TILE_CLOCK_SLEW) } {
    set net [get_nets -of_objects $pin]
    dict lappend slow_sinks [get_full_name $net] $pin
  }
}
set clock_master [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)]
if { $clock_master eq "NULL" } {
  error "last round: no master $::env(TILE_CLOCK_BUFFER)"
}
set clock_buffers {}
foreach net_name [lsort [dict keys $slow_sinks]] {
  set pins [dict get $slow_sinks $net_name]
  set x 0
  set y 0
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set units [$block getDbUnitsPerMicron]
  set location [list [expr { $x / [llength $pins] / $units }] [expr { $y / [llength $pins] / $units }]]
  set name "clock_sink_buffer_[llength $clock_buffers]"
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(TILE_CLOCK_BUFFER) -load_pins $pins \
    -location $location -buffer_name $name -net_name "${name}_net"]]
  set source_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  if { $buffer eq "NULL" || $source_net eq "NULL" } {
    error "last round: the buffer $name was not inserted"
  }
  lappend clock_buffers $buffer
  lappend changed $source_net [[$buffer findITerm A] getNet]
  puts "last round: [$buffer getName] drives [llength $pins] sinks of $net_name at $location um"
}
puts "last round: [llength $clock_buffers] clock buffers"

# INPUT DIODES
lassign $::env(TILE_DIODE) diode_cell diode_pin
set diode_master [[ord::get_db] findMaster $diode_cell]
if { $diode_master eq "NULL" } {
  error "last round: no master $diode_cell"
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
    error "last round: input [$bterm getName] reaches no gate"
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
puts "last round: [llength $diodes] diodes on [llength $nets] input nets"

# Every cell but the new ones is locked while they are legalized.
set new_cells [concat $clock_buffers $diodes]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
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
puts "last round: $moved diodes legalized more than 10 um from their gate"

foreach net [concat $changed $nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_last_congestion.rpt

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_last_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/last_maze.log -verbose 1]
detailed_route {*}$route_arguments

for { set round 0 } { $round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0 } { incr round } {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/6_last_antennas.log

estimate_parasitics -placement
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin slew_max] > $::env(TILE_CLOCK_SLEW) } {
    incr over
  }
}
puts "last round: $over clock sinks over $::env(TILE_CLOCK_SLEW) ns after the round (global-route estimate)"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
