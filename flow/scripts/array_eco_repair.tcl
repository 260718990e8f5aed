source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
source $::env(PROJECT_FLOW)/array_eco_common.tcl

# STARTING STATE
# This session holds the slow corner only, which sets the electrical limits and setup.
puts [format "eco %-14s antennas %d" start [check_antennas]]
remove_fillers

# The channel between the tile rows is a region whose group holds the flow's buffers there. The legalizer keeps every
# other cell out of a region, INCLUSIVE or not, so an ECO buffer on a wire along the channel would land at one of its
# ends, up to 3 mm away. The region is taken off.
foreach region [[ord::get_db_block] getRegions] {
  puts "eco: region [$region getName] taken off"
  odb::dbRegion_destroy $region
}
global_route -start_incremental
eco_snapshot
eco_parasitics
eco_report start

# PORT BUFFERS
# The top's own scan chains are stitched after the flow has buffered the ports, so scan_out[16] and [17] leave
# straight from their last flop and scan_in[18] reaches its first. Every port that switches and meets other logic
# than a buffer (the diodes aside) gets a buffer of its own. A port driven by a tie cell does not switch.
proc is_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master getType] eq "CORE_ANTENNACELL" ||
                [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]}]
}
proc is_tie {iterm} {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isInputSignal]} {
      return 0
    }
  }
  return 1
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie $iterm]} {
      set unbuffered 0
      break
    }
    if {![is_buffer $iterm]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $::env(ECO_DRIVE_CELL) -load_pins [get_ports [$bterm getName]] -buffer_name eco_port \
      -net_name eco_port_net
  } elseif {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $::env(ECO_DRIVE_CELL) -net [get_nets [$net getName]] -buffer_name eco_port \
      -net_name eco_port_net
  } else {
    continue
  }
  puts "eco: [$bterm getName] gets a buffer of its own"
}
eco_estimate_changed

# SCAN ENABLE TREE
# With no setup check on scan_en in the flow's constraints, design repair laid it out as a chain of 173 buffers
# from the southwest corner to the north-east tile, 79 ns long at the slow corner on top-13. The chain and its hold
# cells give way to a clustered tree, and the hold sessions put back the delay that hold needs.
# A later round finds the tree in place and keeps it.
source $::env(PROJECT_FLOW)/array_buffer_tree.tcl
if {[[ord::get_db_block] findInst eco_scan_enable_0_1] eq "NULL"} {
  buffer_tree scan_en {*}$::env(ECO_SCAN_ENABLE_TREE) eco_scan_enable
  eco_estimate_changed
  eco_report scan_enable_tree
} else {
  puts "eco: scan_en keeps the tree of an earlier round"
}

# CLK_AXIL PORT REGISTERS
# The flow balances the clk_axil taps at the taps, but the gated registers stand a clock gate and its tree deeper
# than the ungated ones on clk_tap_axil_registers, which reached their clock pins 0.6 to 1.3 ns earlier on top-13
# and set the port skew. Delay cells go between that tap and its tree until the two groups' mean arrivals at the
# slow corner are closer than the smallest cell's delay.
proc axil_tap {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match clk_tap_axil_* [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc axil_tap_gap {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk_axil -clock_pins] {
    dict lappend arrivals [axil_tap $pin] [get_property $pin arrival_max_rise]
  }
  foreach tap {clk_tap_axil_registers clk_tap_axil_gates} {
    set values [dict get $arrivals $tap]
    set mean($tap) [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
  }
  return [expr {$mean(clk_tap_axil_gates) - $mean(clk_tap_axil_registers)}]
}

set tap [get_cells clk_tap_axil_registers]
set tap_location [lmap value [lrange [[sta::sta_to_db_inst $tap] getLocation] 0 1] {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}]
set gap [axil_tap_gap]
puts [format "eco: clk_axil registers %.3f ns ahead of the gated ones" $gap]
set added 0
foreach {cell least} $::env(ECO_AXIL_TAP_DELAYS) {
  while {$gap > $least && $added < 6} {
    incr added
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins clk_tap_axil_registers/X]] \
      -location $tap_location -buffer_name eco_axil_tap -net_name eco_axil_tap_net
    eco_estimate_changed
    set gap [axil_tap_gap]
    puts [format "eco: %s added, clk_axil registers %.3f ns ahead of the gated ones" $cell $gap]
  }
}

# CLOCK GROUPS
# The balance after the tree sets the groups of clk sinks to the latest one at placement parasitics: each region tap
# and SRAM tap with the clock gates below it, and each tile from its clk pin and its own tree, which the tile's view
# gives. Routed, they drift apart, and the flat skew counts every sink. So each group's latest sink is measured here
# on the routed parasitics at the slow corner, and delay cells go in front of each group while its latest sink is
# more than about a cell's delay ahead of the latest sink of all: in front of a tap first, then in front of each clock
# gate below it, and in front of a tile's clock gate, a light load, so that the cells do not add to the slew. The
# latest sink stays where it is, so the insertion delay does not grow, and the sinks then span no more than the
# widest group and the last cell's step.
source $::env(PROJECT_FLOW)/array_clock_groups.tcl
set gate_master [lindex $::env(CLOCK_GATE_CELL) 0]
set tile_tree [tile_tree_range]
set ::eco_tile_late [dict get $tile_tree max_clock_tree_path]
set ::eco_tile_gates [dict create]
set clock_tops {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "ifp_tile"} {
    set gate_pin [[tile_clock_gate $inst $gate_master] findITerm CLK]
    dict set ::eco_tile_gates [$gate_pin getName] [$inst findITerm clk]
    lappend clock_tops $gate_pin
  } elseif {[string match clk_sram_* $name] || ([string match clk_tap_* $name] && ![string match clk_tap_axil_* $name])} {
    lappend clock_tops [$inst findITerm A]
  }
}

# A group's figure: the latest arrival of its own registers and of the groups below it.
proc eco_clock_figure {pin gate_master} {
  if {[dict exists $::eco_tile_gates [$pin getName]]} {
    set tile_pin [dict get $::eco_tile_gates [$pin getName]]
    return [expr {[get_property [sta::find_pin [$tile_pin getName]] arrival_max_rise] + $::eco_tile_late}]
  }
  set inst [$pin getInst]
  set output [expr {[[$inst getMaster] getName] eq $gate_master ? "GCLK" : "X"}]
  lassign [clock_below [[$inst findITerm $output] getNet] $gate_master] registers points
  set latest -1e9
  if {[llength $registers]} {
    lassign [clock_spread $registers] early latest
  }
  foreach point $points {
    set latest [expr {max($latest, [eco_clock_figure $point $gate_master])}]
  }
  return $latest
}

# The earliest and latest sink of a group, a tile's from its view.
proc eco_clock_window {pin gate_master tile_tree} {
  if {[dict exists $::eco_tile_gates [$pin getName]]} {
    set arrival [get_property [sta::find_pin [[dict get $::eco_tile_gates [$pin getName]] getName]] arrival_max_rise]
    return [list [expr {$arrival + [dict get $tile_tree min_clock_tree_path]}] \
                 [expr {$arrival + [dict get $tile_tree max_clock_tree_path]}]]
  }
  set inst [$pin getInst]
  set output [expr {[[$inst getMaster] getName] eq $gate_master ? "GCLK" : "X"}]
  lassign [clock_below [[$inst findITerm $output] getNet] $gate_master] registers points
  lassign [concat [clock_spread $registers] 1e9 -1e9] early late
  foreach point $points {
    lassign [eco_clock_window $point $gate_master $tile_tree] point_early point_late
    set early [expr {min($early, $point_early)}]
    set late [expr {max($late, $point_late)}]
  }
  return [list $early $late]
}

proc eco_clock_report {tops gate_master tile_tree stage} {
  set early 1e9
  set late -1e9
  foreach pin $tops {
    lassign [eco_clock_window $pin $gate_master $tile_tree] pin_early pin_late
    if {$pin_early < $early} {
      set early $pin_early
      set early_group [[$pin getInst] getName]
    }
    if {$pin_late > $late} {
      set late $pin_late
      set late_group [[$pin getInst] getName]
    }
  }
  puts [format "eco: clk sinks %s from %.3f ns (below %s) to %.3f ns (below %s) at slow, tiles from their view, %.3f ns\
    apart" $stage $early $early_group $late $late_group [expr {$late - $early}]]
}

proc eco_clock_settle {pin target gate_master} {
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set added 0
  foreach {cell least} $::env(ECO_CLOCK_GROUP_DELAYS) {
    set count 0
    while {$count < 4 && [set figure [eco_clock_figure $pin $gate_master]] > -1e8 && $target - $figure > $least} {
      insert_buffer -buffer_cell $cell -load_pins [sta::find_pin [$pin getName]] -location $location \
        -buffer_name eco_clock_delay -net_name eco_clock_delay_net
      eco_estimate_changed
      incr count
      incr added
    }
  }
  if {![dict exists $::eco_tile_gates [$pin getName]]} {
    set output [expr {[[$inst getMaster] getName] eq $gate_master ? "GCLK" : "X"}]
    lassign [clock_below [[$inst findITerm $output] getNet] $gate_master] registers points
    foreach point $points {
      incr added [eco_clock_settle $point $target $gate_master]
    }
  }
  return $added
}

eco_clock_report $clock_tops $gate_master $tile_tree before
set target -1e9
foreach pin $clock_tops {
  set target [expr {max($target, [eco_clock_figure $pin $gate_master])}]
}
set added 0
foreach pin $clock_tops {
  incr added [eco_clock_settle $pin $target $gate_master]
}
puts [format "eco: %d delay cells bring the clk groups towards %.3f ns at slow" $added $target]
eco_clock_report $clock_tops $gate_master $tile_tree after
eco_report clock_groups

# CLOCK GATE LEAVES
# The tree builder gives a clock gate with only a few registers no buffer, and on top-13 the gate of m_axis_tlast
# drove 240 um of wire, 220 ps of slew at the typical corner against 150. A gate whose registers see more than
# ECO_CLOCK_SLEW at the slow corner gets a buffer beside it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} continue
  set net [[$inst findITerm GCLK] getNet]
  set slew 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max_rise])}]
    }
  }
  if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_LEAF_CELL) -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_gate_leaf \
    -net_name eco_gate_leaf_net
  puts [format "eco: [$inst getName] drives registers at %.3f ns of slew, buffer added" $slew]
}
eco_estimate_changed
eco_report clock_leaves

# FLOW HOLD CELLS
# The flow's hold repair held both corners, where clk_axil takes the slow corner's clock latency at the fast corner
# too, and padded paths that meet hold. Its delay cells on paths that miss setup are taken out, and the session at
# the fast corner puts back what hold needs. remove_buffers merges the two nets, which stops the incremental global
# route (GRT-0703), so the loads are moved onto the input net by odb instead.
set_case_analysis 0 [get_ports scan_en]
set padding {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[string match hold* $name]} {
      lappend padding $name
    }
  }
}
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set removed 0
foreach name [lsort -unique $padding] {
  set cell [$block findInst $name]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set output [[$cell getFirstOutput] getNet]
  if {[$output getBTermCount] > 0 || [$input isDoNotTouch] || [$output isDoNotTouch]} continue
  foreach load [$output getITerms] {
    if {[$load getInst] ne $cell} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  incr removed
}
puts "eco: $removed of the flow's hold cells on paths that miss setup are taken out"
eco_estimate_changed
eco_report unpadded

# ELECTRICAL LIMITS
# The flow's constraints hold test_mode low and repair_design skips a constant net, so the test_mode net to the
# clock gates' test enables is freed for this repair. repair_design buffers along the global route, and a route
# that misses a moved pin stops it (RSZ-0074), after which the pin buffers take what is left. A new buffer with more
# than ECO_WIDE_NET_LOADS loads is sized at least as ECO_DRIVE_CELL, because its net is routed only after the repair
# and tends to run longer than its estimate.
proc repair_limits {stage} {
  unset_case_analysis [get_ports test_mode]
  if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose} \
         message]} {
    puts "eco: repair_design stopped ($message)"
  }

  set drive_cell [lindex [get_lib_cells */$::env(ECO_DRIVE_CELL)] 0]
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::eco_placed [$inst getName]]} continue
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer] || [get_property $cell area] >= [get_property $drive_cell area]} continue
    set net [[$inst getFirstOutput] getNet]
    if {[$net getSigType] ne "CLOCK" && [$net getITermCount] - 1 > $::env(ECO_WIDE_NET_LOADS)} {
      replace_cell [get_cells [$inst getName]] $drive_cell
      incr upsized
    }
  }
  puts "eco: $upsized new buffers on wide nets sized up to $::env(ECO_DRIVE_CELL)"
  eco_pin_buffers
  set_case_analysis 0 [get_ports test_mode]
  eco_report ${stage}_limits
}

# SETUP AND RECOVERY
# Repaired as the functional mode times them. The flow's constraints leave scan_en free and would also hold the
# shift paths to the mission period, where the tester shifts at 40 ns. Buffer removal stays off, because merging
# two routed nets stops the incremental global route (GRT-0703).
proc repair_setup {stage} {
  set_case_analysis 0 [get_ports scan_en]
  if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal \
         -verbose} message]} {
    puts "eco: repair_timing stopped ($message)"
  }
  unset_case_analysis [get_ports scan_en]
  eco_report ${stage}_setup
}

# PASSES
# Each pass ends in a legalization, which moves new buffers that landed over the tiles out to a strip, and the next
# pass repairs on the estimates at the legal places. The passes stop once no pin is left over its limit.
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_limits pass_$pass
  repair_setup pass_$pass
  eco_legalize
  eco_estimate_changed
  eco_report legalized_$pass
  if {$pass > 1 && [dict size [eco_pins_over_limits]] == 0} break
}

# OUTPUT
eco_reroute repair
write_db $::env(RESULTS_DIR)/6_eco_1_repair.odb
