set_propagated_clock [all_clocks]
source $::env(CONSTRAINTS_DIR)/ifp_array_drive.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_FLOW)/array_legalize.tcl

# GLOBAL ROUTING LAYERS
# The incremental routes get the layer adjustments of the flow's global route. The clock nets' non-default rules
# are taken off first: on top-13 the incremental route after the repair gave them up one net at a time, rerouting
# after each (three in 17 minutes of 418), and did not end within the session. Routed clock nets keep their wires.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_FLOW)/array_route_layers.tcl
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# STARTING STATE
proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set ::eco_placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::eco_connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set ::eco_connections [$net getName] [eco_pins $net]
  }
}

proc eco_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::eco_placed $name] &&
                [dict get $::eco_placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# CHANGED NETS
# A net changed in this session has a new, moved or resized pin, or pins added or taken away. A net that an earlier
# session changed has lost its wire, and only its guides are left.
proc eco_changed_nets {} {
  set changed [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[eco_unchanged $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set unrouted [expr {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1}]
    if {$unrouted || ![dict exists $::eco_connections $name] || [dict get $::eco_connections $name] ne [eco_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Legalization and odb edits bypass the estimator, and the SPEF still holds the old wires of the changed nets, so
# each of them is estimated again where its pins now lie.
proc eco_estimate_changed {} {
  set changed [eco_changed_nets]
  dict for {name net} $changed {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  return $changed
}

# PARASITICS
# Placement estimates come first, scaled as sign-off scales each corner's extraction, and the routed top's SPEF of
# each loaded corner is read over them.
proc eco_parasitics {} {
  foreach {corner scale} $::env(ECO_CAPACITANCE_SCALE) {
    if {$corner ni $::env(CORNERS)} continue
    set scene [sta::find_scene $corner]
    set signal_resistance [est::wire_signal_resistance $scene]
    set signal_capacitance [expr {[est::wire_signal_capacitance $scene] * $scale}]
    set clock_resistance [est::wire_clk_resistance $scene]
    set clock_capacitance [expr {[est::wire_clk_capacitance $scene] * $scale}]
    est::set_h_wire_signal_rc_cmd $scene $signal_resistance $signal_capacitance
    est::set_v_wire_signal_rc_cmd $scene $signal_resistance $signal_capacitance
    est::set_h_wire_clk_rc_cmd $scene $clock_resistance $clock_capacitance
    est::set_v_wire_clk_rc_cmd $scene $clock_resistance $clock_capacitance
  }
  estimate_parasitics -placement

  # The SPEF belongs to the routed top, so it names nets and pins that an earlier session has changed or taken out.
  # Those nets are estimated below, and the reader's warnings about them are left out.
  suppress_message STA 1648
  suppress_message STA 1650
  suppress_message STA 1651
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_routed_$corner.spef
  }
  unsuppress_message STA 1648
  unsuppress_message STA 1650
  unsuppress_message STA 1651
  set changed [eco_estimate_changed]
  puts "eco: [dict size $changed] nets without their routed parasitics are estimated from placement"
}

# FIGURES
# Setup and recovery are read with scan_en low, as in the functional mode. Hold keeps scan_en free, so that it
# covers the shift paths too.
proc eco_report {stage} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst_setup [worst_slack -max]
  set setup_total [total_negative_slack -max]
  unset_case_analysis [get_ports scan_en]
  set hold [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts [format "eco %-14s %-4s setup %7.3f ns (TNS %8.3f, %d endpoints), hold %7.3f ns (%d endpoints)" $stage \
    $::env(CORNERS) $worst_setup $setup_total [llength $setup] [worst_slack -min] [llength $hold]]
  sta::redirect_file_begin $::env(REPORTS_DIR)/6_eco_[join $::env(CORNERS) _]_$stage.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [format "eco %-14s slew %d, capacitance %d, fanout %d" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# LEGALIZATION
# Cells that this session did not touch are locked, so that only new and resized cells move. A resized cell that the
# flow fixed in place (tile drivers, clamp registers) is freed for the legalization, or it would overlap its
# neighbours.
proc eco_legalize {} {
  set locked {}
  set freed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED" && [eco_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {$status eq "FIRM" && ![[$inst getMaster] isBlock] && ![eco_unchanged $inst]} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setPlacementStatus FIRM
  }
  if {$failed} {
    error $message
  }
  check_placement -verbose
}

# REROUTE
# Every changed net loses its wires and is left for the route session. On top-13 the incremental global route of
# 421 changed nets had not ended after 23 minutes, so the route session runs a full global route instead, and the
# detailed router keeps the wires of the nets that still have them.
proc eco_reroute {stage} {
  set changed [eco_changed_nets]
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $changed] nets to route again after $stage"
  global_connect
}

# The full route takes the routed nets' wires as blockages and lays only the nets without wires. Their capacity is
# then counted from the tracks that are really left, so the flow's layer adjustments come off. Its rounds against
# overflow send nets round the die: with sixty, 46 nets of top-13's ECO were routed 5 to 9 mm long between pins
# less than 2 mm apart, up to 2.2 pF, and sign-off read 32 ns of slew. With ECO_GLOBAL_ROUTE_ROUNDS the overflow
# stays local (196 gcells, the longest detour 1 mm) and is left to the detailed router.
proc eco_global_route {stage} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0
  }
  global_route -congestion_iterations $::env(ECO_GLOBAL_ROUTE_ROUNDS) -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/6_eco_${stage}_congestion.rpt
}

# PINS OVER LIMITS
# Pins over their slew or capacitance limit that the ECO may repair. Clock nets, the clamp inputs (dont_touch) and
# the diodes are left out.
proc eco_pins_over_limits {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $violators "\n"] {
    set name [lindex $line 0]
    if {![string match "*VIOLATED*" $line] || ![string match "*/*" $name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      puts "eco: $name is on a clock or dont_touch net, not repaired"
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      dict set pins $name [get_pins $name]
    }
  }
  return $pins
}

# PIN BUFFERS
# repair_design judges a net by its own wire estimate, which falls short of the routed figure on a detoured net. A
# pin still over its limit gets a buffer right beside it: a driver's buffer takes the routed wire, and a load's
# buffer leaves the routed wire ending at a buffer input. A buffer that drives a pin over its limit is sized up
# instead, since a second buffer beside it would drive the same wire.
set ::eco_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc eco_pin_buffers {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [eco_pins_over_limits]
  set upsized 0
  dict for {name pin} $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set size [lsearch $::eco_buffer_sizes [get_property [$pin instance] ref_name]]
    if {[get_property $pin direction] eq "output" && $size >= 0 && $size < [llength $::eco_buffer_sizes] - 1} {
      replace_cell [$pin instance] [lindex [get_lib_cells */[lindex $::eco_buffer_sizes [expr {$size + 1}]]] 0]
      incr upsized
    } elseif {[get_property $pin direction] eq "output"} {
      insert_buffer -buffer_cell $::env(ECO_DRIVE_CELL) -net [get_nets -of_objects $pin] -location $location \
        -buffer_name eco_drive -net_name eco_drive_net
    } else {
      insert_buffer -buffer_cell $::env(ECO_DRIVE_CELL) -load_pins $pin -location $location -buffer_name eco_load \
        -net_name eco_load_net
    }
  }
  puts "eco: [dict size $pins] pins still over their limit: $upsized buffers sized up, the others get a buffer beside them"
}

# HOLD CELLS
# repair_timing can leave a few hold endpoints behind (RSZ-0064). Each gets a delay cell right at its pin.
proc eco_hold_cells {} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
  set count 0
  dict for {name pin} $ends {
    if {[get_property $pin is_port] || [[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch]} {
      puts "eco: hold endpoint $name is a port or on a dont_touch net, not delayed"
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    incr count
  }
  puts "eco: $count delay cells at hold endpoints"
}
