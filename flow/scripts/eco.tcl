source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_eco_timing { stage } {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max 0]
      set worst [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
      puts [format "eco %-10s %-5s %-3s worst %7.3f ns, %d endpoints below 0" $stage $corner $delay \
        [get_property [lindex $worst 0] slack] [llength $paths]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts [format "eco %-10s slew %d, capacitance %d, fanout %d" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# STARTING STATE
remove_fillers
source $::env(ECO_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set connections [$net getName] [lsort $pins]
}

proc is_unchanged { placed inst } {
  set name [$inst getName]
  return [expr { [dict exists $placed $name] &&
                 [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] }]
}

# Nets with a new, moved or resized pin, or with pins added or taken away.
proc changed_nets { placed connections } {
  set changed [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [is_unchanged $placed $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if { ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins] } {
      dict set changed $name $net
    }
  }
  return $changed
}

# Legalization and odb edits bypass the estimator, so each changed net is estimated again where it now lies.
proc estimate_changed_nets { placed connections } {
  set changed [changed_nets $placed $connections]
  dict for {name net} $changed {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  return $changed
}

# Cells that the ECO did not touch are locked, so that only new and resized cells move.
proc legalize_changes { placed } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [is_unchanged $placed $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# CLOCK FANOUT
# repair_design leaves clock nets alone. A clock buffer over the fanout limit gets clones beside it, which share
# its input wire, and its loads are divided among them by position, so that every sink keeps nearly its arrival.
# The clones are made before any net is estimated, because odb edits under placement estimates stop the next
# repair_design with EST-0104.
set fanout_limit [expr { int([sta::max_fanout_check_limit]) }]
set clone_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  set source [$driver getInst]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if { [llength $loads] <= $fanout_limit } {
    continue
  }
  set inputs [lmap iterm [$source getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set iterm
  }]
  if { [llength $inputs] != 1 } {
    puts "eco: [$source getName] drives [llength $loads] clock sinks and has more than one input, not cloned"
    continue
  }
  set input [lindex $inputs 0]

  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set ordered [lsort -integer -index 0 [lmap iterm $loads {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]]
  set groups [expr { ([llength $loads] + $fanout_limit - 1) / $fanout_limit }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]

  for { set group 1 } { $group < $groups } { incr group } {
    incr clone_count
    set clone [odb::dbInst_create $block [$source getMaster] eco_clock_clone_$clone_count]
    $clone setOrient [$source getOrient]
    $clone setLocation {*}[$source getLocation]
    $clone setPlacementStatus PLACED
    [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set clone_net [odb::dbNet_create $block eco_clock_clone_net_$clone_count]
    $clone_net setSigType CLOCK
    $clone_net setNonDefaultRule [$net getNonDefaultRule]
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    foreach pair [lrange $ordered [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]] {
      set load [lindex $pair 1]
      $load disconnect
      $load connect $clone_net
    }
  }
  puts "eco: [$source getName] drove [llength $loads] clock sinks, now shared with [expr { $groups - 1 }] clones"
}

# PARASITICS
# Placement estimates are made first, with the capacitance scale of each corner's extraction, and the extracted
# parasitics are read over them. The resizer then estimates every net that it changes from placement, where such a
# net would otherwise have no wire at all (EST-0027) and its new buffers would be sized too small.
foreach {corner scale} $::env(ECO_CAPACITANCE_SCALE) {
  set scene [sta::find_scene $corner]
  set signal_resistance [est::wire_signal_resistance $scene]
  set signal_capacitance [expr { [est::wire_signal_capacitance $scene] * $scale }]
  set clock_resistance [est::wire_clk_resistance $scene]
  set clock_capacitance [expr { [est::wire_clk_capacitance $scene] * $scale }]
  est::set_h_wire_signal_rc_cmd $scene $signal_resistance $signal_capacitance
  est::set_v_wire_signal_rc_cmd $scene $signal_resistance $signal_capacitance
  est::set_h_wire_clk_rc_cmd $scene $clock_resistance $clock_capacitance
  est::set_v_wire_clk_rc_cmd $scene $clock_resistance $clock_capacitance
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_routed_$corner.spef
}
estimate_changed_nets $placed $connections
report_eco_timing start

# PORT BUFFERS
# The scan chains are stitched after the flow has buffered the ports, so a scan output leaves straight from its last
# flop. Every output port that no buffer drives gets one of its own.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial] || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set cell [lindex [get_lib_cells */[[[[$net getFirstOutput] getInst] getMaster] getName]] 0]
  if { [get_property $cell is_buffer] } {
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_DRIVE_CELL) -load_pins [get_ports [$bterm getName]] -buffer_name eco_port \
    -net_name eco_port_net
  puts "eco: [$bterm getName] gets a buffer of its own"
}

# NAMED PINS
# ECO_BUFFER_PINS names driver pins, by patterns that match one pin each, that sign-off found over a limit while the
# ECO's own figures stayed under it. Each gets a buffer at the pin, which takes the routed wire.
if { [env_var_exists_and_non_empty ECO_BUFFER_PINS] } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach pattern $::env(ECO_BUFFER_PINS) {
    set pin [get_pins $pattern]
    if { [llength $pin] != 1 } {
      error "eco: ECO_BUFFER_PINS pattern $pattern matches [llength $pin] pins"
    }
    set name [get_full_name $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(ECO_DRIVE_CELL) -net [get_nets -of_objects $pin] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] -buffer_name eco_named \
      -net_name eco_named_net
    puts "eco: named driver $name gets a buffer at its pin"
  }
}

# SLOW DRIVERS
# repair_timing cannot rebuffer a routed net (RSZ-0075 makeBufferedNet failed), so a small gate that drives a long
# routed wire stays on its path. On the worst path of every endpoint still under the setup margin, the driver with
# the slowest transition above the given limit gets a buffer at its pin. insert_buffer leaves the load side without
# a wire, so both nets of the buffer are estimated again at once.
proc buffer_slow_drivers { slew_limit } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_SETUP_MARGIN)] {
    set slowest ""
    set slowest_slew $slew_limit
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $slowest_slew } {
        set slowest $pin
        set slowest_slew $slew
      }
    }
    if { $slowest ne "" && [[[sta::sta_to_db_pin $slowest] getNet] getSigType] ne "CLOCK" } {
      dict set drivers [get_full_name $slowest] $slowest
    }
  }

  dict for {name pin} $drivers {
    set slew [get_property $pin slew_max]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    insert_buffer -buffer_cell $::env(ECO_DRIVE_CELL) -net [get_nets -of_objects $pin] -location $location \
      -buffer_name eco_setup -net_name eco_setup_net
    set driver_net [[sta::sta_to_db_pin $pin] getNet]
    set nets [list $driver_net]
    foreach iterm [$driver_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    foreach net $nets {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    puts [format "eco: driver %s (transition %.3f ns) gets a buffer at its pin" $name $slew]
  }
}

# REPAIR PASS
# The repairs run twice, before the first legalization and after it.
proc repair_pass { placed } {
  # repair_design buffers a net along its global route, and a route that misses a resized or moved pin stops it
  # (RSZ-0074). The run then goes on, and the pin buffers below take any net still over its limit.
  if { [catch { repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose } \
          message] } {
    puts "eco: repair_design stopped ($message)"
  }

  # repair_design judges a net by its own wire estimate, which falls short of the routed figure on a detoured net,
  # and then leaves the violation (bank pins). Such a pin gets a buffer right beside it: a driver's buffer takes
  # the routed wire, and a load's buffer leaves the routed wire ending at a buffer input.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [dict create]
  foreach line [split $violators "\n"] {
    set name [lindex $line 0]
    if { [string match "*VIOLATED*" $line] && [string match "*/*" $name] } {
      dict set pins $name [get_pins $name]
    }
  }
  dict for {name pin} $pins {
    if { [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK" } {
      puts "eco: $name is on a clock net, not buffered"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    if { [get_property $pin direction] eq "output" } {
      insert_buffer -buffer_cell $::env(ECO_DRIVE_CELL) -net [get_nets -of_objects $pin] -location $location \
        -buffer_name eco_drive -net_name eco_drive_net
      puts "eco: driver $name gets a buffer at its pin"
    } else {
      insert_buffer -buffer_cell $::env(ECO_DRIVE_CELL) -load_pins $pin -location $location -buffer_name eco_load \
        -net_name eco_load_net
      puts "eco: load $name gets a buffer at its pin"
    }
  }

  # A new buffer with more than ECO_WIDE_NET_LOADS loads is sized at least as ECO_DRIVE_CELL, because its
  # net is routed only after the repair and tends to run longer than its estimate. Hold buffers keep
  # their size.
  set drive_cell [lindex [get_lib_cells */$::env(ECO_DRIVE_CELL)] 0]
  set drive_area [get_property $drive_cell area]
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] || [string match "*hold*" $name] } {
      continue
    }
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if { ![get_property $cell is_buffer] || [get_property $cell area] >= $drive_area } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK" } {
      continue
    }
    if { [[$output getNet] getITermCount] - 1 > $::env(ECO_WIDE_NET_LOADS) } {
      replace_cell [get_cells $name] $drive_cell
      incr upsized
    }
  }
  puts "eco: $upsized new buffers on wide nets sized up to $::env(ECO_DRIVE_CELL)"

  # Setup repair runs first and removes no buffer, so that the hold buffers that follow stay in place.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  if { [env_var_exists_and_non_empty ECO_SETUP_BUFFER_SLEW] } {
    buffer_slow_drivers $::env(ECO_SETUP_BUFFER_SLEW)
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # repair_timing can leave a few hold endpoints behind (RSZ-0064). Each gets a delay cell right at its pin.
  set hold_count 0
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
  dict for {name pin} $ends {
    if { [get_property $pin is_port] } {
      puts "eco: hold endpoint $name is a port, not buffered"
      continue
    }
    incr hold_count
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
  }
  puts "eco: $hold_count delay cells at hold endpoints"
}

# FIRST PASS
repair_pass $placed
report_eco_timing first
legalize_changes $placed

# SECOND PASS
# The repairs run once more on estimates at the legalized places, before the changed nets lose their wires.
set changed [estimate_changed_nets $placed $connections]
puts "eco: [dict size $changed] changed nets estimated again after legalization"
report_eco_timing legalized
repair_pass $placed
legalize_changes $placed
set changed [estimate_changed_nets $placed $connections]
report_eco_timing second

# CHANGED NETS
# Every net with a new, moved or resized pin loses its wires, and the router lays them again.
dict for {name net} $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# DETAILED ROUTE
# The router can stop at pin access on nets that the ECO did not touch (DRT-1231). The ECO then routes every
# signal net again along its kept guides.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if { [catch { detailed_route {*}$route_arguments } message] } {
  puts "eco: detailed_route stopped ($message), every signal net is routed again"
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_arguments
}

# ANTENNAS
# Every round costs a whole detailed route, so it runs only while a violation is left.
for { set round 0 } { $round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0 } { incr round } {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
