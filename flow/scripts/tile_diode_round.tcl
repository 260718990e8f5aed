# A round on the routed tile: a clock buffer in front of clock sinks far ahead of the others, a clock buffer beside
# clock sinks whose slew is over a limit, and antenna diodes on the tile inputs and the banks' pins. Only the new cells
# are placed, every other cell is locked, and only the nets that they change are routed again.
#
# Early sinks. The tree builder can hang a register on a branch buffer above the leaves, where it takes the clock a
# leaf level (about 0.1 ns) before the others and widens the tile's skew, which the top's flat skew includes in full.
# Every register or SRAM clock pin more than TILE_CLOCK_WINDOW ahead of the latest one, on the routed parasitics at
# the slow corner, gets a buffer in front of it, shared by the early pins of one net.
#
# Clock sinks. The tree can leave a few registers far from the buffer that drives them (one leaf net of about 1 mm to
# four output registers, 0.200 ns of slew at slow and 0.178 ns at typical against sign-off's 0.150). Each such leaf net
# gets one buffer at the centre of its slow sinks, which then drives them alone.
#
# Input diodes. The tile's abstract carries no antenna values, so the top's router joins its long wires to a tile input
# without seeing the gate behind it. A diode next to each gate of the input, joined to it inside the tile, covers the
# net however the top routes it.
#
# Bank diodes. The SRAM's own wire from each input pin to its gates takes a large share of the antenna limit, which
# the router's check does not count in full, so every bank input has a diode in the first row in front of it. Pins of
# one net close together share one diode, since the diodes cost utilization.
# The SRAM's output drivers are joined to its pins through the macro's own metal, so each gate that a bank output
# drives gets a diode beside it as well.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set_propagated_clock [all_clocks]

remove_fillers
source $::env(ECO_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set changed {}
set clock_master [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)]
if { $clock_master eq "NULL" } {
  error "diode round: no master $::env(TILE_CLOCK_BUFFER)"
}
set clock_buffers {}

# Inserts a clock buffer at the centre of the given sinks, which it then drives alone.
proc clock_buffer { block pins name } {
  upvar clock_buffers clock_buffers changed changed
  set x 0
  set y 0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set units [$block getDbUnitsPerMicron]
  set location [list [expr { $x / [llength $pins] / $units }] [expr { $y / [llength $pins] / $units }]]
  set source_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(TILE_CLOCK_BUFFER) -load_pins $pins \
    -location $location -buffer_name $name -net_name "${name}_net"]]
  if { $buffer eq "NULL" || $source_net eq "NULL" } {
    error "diode round: the buffer $name was not inserted"
  }
  lappend clock_buffers $buffer
  lappend changed $source_net [[$buffer findITerm A] getNet]
  puts "diode round: [$buffer getName] drives [llength $pins] sinks of [$source_net getName] at $location um"
}

# EARLY SINKS
# Read with the constraints' derates, 5% late at the slow corner.
read_spef $::env(RESULTS_DIR)/6_routed.spef
set latest 0
foreach pin [all_registers -clock_pins] {
  set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
}
set early_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival < $latest - $::env(TILE_CLOCK_WINDOW) } {
    dict lappend early_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    puts [format "diode round: %s takes the clock at %.3f ns, %.3f ns before the latest sink" [get_full_name $pin] \
      $arrival [expr { $latest - $arrival }]]
  }
}
foreach net_name [lsort [dict keys $early_sinks]] {
  clock_buffer $block [dict get $early_sinks $net_name] "clock_early_buffer_[llength $clock_buffers]"
}
puts "diode round: [llength $clock_buffers] clock buffers in front of early sinks"

# CLOCK SINKS
estimate_parasitics -placement
set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin slew_max] > $::env(TILE_CLOCK_SLEW) } {
    set net [get_nets -of_objects $pin]
    dict lappend slow_sinks [get_full_name $net] $pin
  }
}
set early_buffers [llength $clock_buffers]
foreach net_name [lsort [dict keys $slow_sinks]] {
  clock_buffer $block [dict get $slow_sinks $net_name] "clock_sink_buffer_[expr { [llength $clock_buffers] - $early_buffers }]"
}
puts "diode round: [expr { [llength $clock_buffers] - $early_buffers }] clock buffers beside slow sinks"

# INPUT DIODES
lassign $::env(TILE_DIODE) diode_cell diode_pin
set diode_master [[ord::get_db] findMaster $diode_cell]
if { $diode_master eq "NULL" } {
  error "diode round: no master $diode_cell"
}

set units [$block getDbUnitsPerMicron]
set diodes {}
set nets {}
set diode_targets {}
proc add_diode { block master pin net target x y } {
  upvar diodes diodes nets nets diode_targets diode_targets
  set diode [odb::dbInst_create $block $master "input_diode_[llength $diodes]"]
  $diode setLocation [expr { int($x) }] [expr { int($y) }]
  $diode setOrient R0
  $diode setPlacementStatus PLACED
  [$diode findITerm $pin] connect $net
  lappend diodes $diode
  lappend nets $net
  lappend diode_targets $target
}

# TILE INPUTS
set input_diodes 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set gates 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set location [[$iterm getInst] getLocation]
    add_diode $block $diode_master $diode_pin $net $iterm [lindex $location 0] [lindex $location 1]
    incr gates
    incr input_diodes
  }
  if { $gates == 0 } {
    error "diode round: input [$bterm getName] reaches no gate"
  }
}
puts "diode round: $input_diodes diodes beside the gates of the tile inputs"

# NAMED GATES
# TILE_DIODE_GATES names gate pins, by patterns that match one pin each, that the strict antenna deck found over the
# limit although the router's check passed them, where the driver is joined only through a higher metal.
if { [env_var_exists_and_non_empty TILE_DIODE_GATES] } {
  foreach pattern $::env(TILE_DIODE_GATES) {
    set pin [get_pins $pattern]
    if { [llength $pin] != 1 } {
      error "diode round: TILE_DIODE_GATES pattern $pattern matches [llength $pin] pins"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    add_diode $block $diode_master $diode_pin [$iterm getNet] $iterm [lindex $location 0] [lindex $location 1]
    puts "diode round: named gate [get_full_name $pin] gets a diode"
  }
}

# BANK INPUTS
# The diode starts just outside the halo, straight in front of the pin, on the macro side that the pin faces. Pins of
# one net within TILE_BANK_DIODE_SHARE um of a diode's pin share that diode.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set share [expr { $::env(TILE_BANK_DIODE_SHARE) * $units }]
set bank_diode_pins [dict create]
set shared_pins 0
set bank_diodes 0
set output_diodes 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] } {
          set location [[$sink getInst] getLocation]
          add_diode $block $diode_master $diode_pin $net $sink [lindex $location 0] [lindex $location 1]
          incr output_diodes
        }
      }
      continue
    }
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin_box [$iterm getBBox]
    set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set py [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set key [list [$inst getName] [$net getName]]
    set near 0
    if { [dict exists $bank_diode_pins $key] } {
      foreach {dx dy} [dict get $bank_diode_pins $key] {
        if { abs($dx - $px) + abs($dy - $py) <= $share } {
          set near 1
        }
      }
    }
    if { $near } {
      incr shared_pins
      continue
    }
    dict lappend bank_diode_pins $key $px $py
    set gaps [list [expr { $py - [$macro_box yMin] }] [expr { [$macro_box yMax] - $py }] \
      [expr { $px - [$macro_box xMin] }] [expr { [$macro_box xMax] - $px }]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set diode_width [$diode_master getWidth]
    set diode_height [$diode_master getHeight]
    set x [expr { $px - $diode_width / 2 }]
    set y [expr { $py - $diode_height / 2 }]
    switch $side {
      0 { set y [expr { [$macro_box yMin] - ($halo_y + 1.0) * $units - $diode_height }] }
      1 { set y [expr { [$macro_box yMax] + ($halo_y + 1.0) * $units }] }
      2 { set x [expr { [$macro_box xMin] - ($halo_x + 1.0) * $units - $diode_width }] }
      3 { set x [expr { [$macro_box xMax] + ($halo_x + 1.0) * $units }] }
    }
    add_diode $block $diode_master $diode_pin $net $iterm $x $y
    incr bank_diodes
  }
}
if { $bank_diodes == 0 } {
  error "diode round: no bank input found"
}
puts "diode round: $bank_diodes diodes in front of the bank inputs, $shared_pins more inputs share one"
puts "diode round: $output_diodes diodes beside the gates of the bank outputs"
puts "diode round: [llength $diodes] diodes on [llength [lsort -unique $nets]] nets"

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

# The new cells take the orientation of the row they landed in.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach inst $new_cells {
  set y [[$inst getBBox] yMin]
  if { ![dict exists $row_orient $y] } {
    error "diode round: [$inst getName] lies in no row"
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation {*}[$inst getLocation]
}
check_placement -verbose

set far [expr { 10 * $units }]
set moved 0
set farthest 0
foreach diode $diodes target $diode_targets {
  set diode_box [$diode getBBox]
  if { [[[$target getInst] getMaster] isBlock] } {
    set target_box [$target getBBox]
    set allowed [expr { ($halo_y + 3.78) * $units }]
  } else {
    set target_box [[$target getInst] getBBox]
    set allowed 0
  }
  set dx [expr { max(0, max([$target_box xMin] - [$diode_box xMax], [$diode_box xMin] - [$target_box xMax])) }]
  set dy [expr { max(0, max([$target_box yMin] - [$diode_box yMax], [$diode_box yMin] - [$target_box yMax])) }]
  set distance [expr { max(0, $dx + $dy - $allowed) }]
  set farthest [expr { max($farthest, $distance) }]
  if { $distance > $far } {
    incr moved
    puts "diode round: [$diode getName] on [[[$diode findITerm $diode_pin] getNet] getName] lies\
      [format %.1f [expr { $distance / double($units) }]] um beyond [[$target getInst] getName]/[[$target getMTerm] getName]"
  }
}
puts "diode round: farthest diode [format %.1f [expr { $farthest / double($units) }]] um from its gate or beyond its bank's halo"
puts "diode round: $moved diodes legalized more than 10 um from their gate or beyond their bank's halo"

foreach net [lsort -unique [concat $changed $nets]] {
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

estimate_parasitics -placement
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin slew_max] > $::env(TILE_CLOCK_SLEW) } {
    incr over
  }
}
puts "diode round: $over clock sinks over $::env(TILE_CLOCK_SLEW) ns after the round (global-route estimate)"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
