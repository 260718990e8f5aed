source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_routed.sdc
source $::env(PROJECT_FLOW)/array_eco_common.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
# The earlier sessions left the changed nets without wires, and a full global route lays the guides. The router can
# stop at pin access on nets that the ECO did not touch (DRT-1231), and every signal net is then routed again along
# its guides.
set ::route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
proc route_changed_nets {} {
  if {[catch {detailed_route {*}$::route_arguments} message]} {
    puts "eco: detailed_route stopped ($message), every signal net is routed again"
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$::route_arguments
  }
}

# ANTENNA VIOLATIONS
# Nets over an antenna ratio, each with its violating pins, read from check_antennas' report.
proc antenna_violations {report} {
  check_antennas -report_file $report
  set violations [dict create]
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set current_net $net
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      set current_pin $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      dict lappend violations $current_net $current_pin
    }
  }
  close $channel
  dict for {net pins} $violations {
    dict set violations $net [lsort -unique $pins]
  }
  return $violations
}

# Lifts the dont_touch flag of a clamp input for a diode's connection only, since a diode is no buffer.
proc connect_diode {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# ANTENNA ROUNDS
# Each round puts a diode beside every violating pin and routes the changed nets again, and runs only while a
# violation is left. The first round runs before the first detailed route: the nets that the ECO left routed keep
# the routed base's antenna violations (457 nets on top-14, which cost a detailed route of their own after the
# first), so their diodes go in with the ECO's edits and one detailed route lays both. repair_antennas is not used,
# because it routes the diodes' nets by the incremental global route, which ran over twenty minutes on top-13. The
# new route of a net can move its violation to another of its gates: on top-14, 25 of the 86 nets over the ratio
# after the first route had a diode beside the gate that violated before and violated at another. So every gate of
# a violating net gets a diode, unless that takes the net over ECO_MAX_FANOUT loads (each diode counts one), when
# only the violating gates get one. A net that violates again also has its driver, if a buffer, sized up to
# ECO_DRIVE_CELL for the diodes' load.
lassign $::env(ARRAY_DIODE) diode_cell diode_pin
set diode_master [[ord::get_db] findMaster $diode_cell]
set drive_cell [lindex [get_lib_cells */$::env(ECO_DRIVE_CELL)] 0]
# Diodes of an earlier round keep their names, so the count goes on from the highest.
set scripted 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_antenna_([0-9]+)$} [$inst getName] -> index]} {
    set scripted [expr {max($scripted, $index)}]
  }
}
set violated {}
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set violations [antenna_violations $::env(REPORTS_DIR)/6_eco_antennas_$round.log]
  puts "eco antenna round $round: [dict size $violations] nets over the ratio"
  if {[dict size $violations] == 0 && $round > 1} break

  eco_snapshot
  set placed $scripted
  dict for {name pins} $violations {
    set net [$block findNet $name]
    set loads 0
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getName] ne $diode_cell} {
          lappend gates $iterm
        }
      }
    }
    if {$loads + [llength $gates] > $::env(ECO_MAX_FANOUT)} {
      set gates {}
      foreach pin $pins {
        set slash [string last / $pin]
        lappend gates [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm \
          [string range $pin [expr {$slash + 1}] end]]
      }
      puts "eco: $name has $loads loads, so only its [llength $gates] violating gates get a diode"
    }
    if {$name in $violated} {
      puts "eco: $name violates again, [llength $gates] diodes placed beside its gates"
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
        if {[get_property $cell is_buffer] && [get_property $cell area] < [get_property $drive_cell area]} {
          replace_cell [get_cells [[$driver getInst] getName]] $drive_cell
          puts "eco: [[$driver getInst] getName] sized up to $::env(ECO_DRIVE_CELL) for the diodes' load"
        }
      }
    }
    foreach iterm $gates {
      lassign [$iterm getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master eco_antenna_[incr scripted]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      connect_diode [$diode findITerm $diode_pin] $net
    }
    lappend violated $name
  }
  puts "eco antenna round $round: [expr {$scripted - $placed}] diodes"

  eco_legalize
  eco_reroute antenna_$round
  eco_global_route antenna_$round
  route_changed_nets
}
set left [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
puts [format "eco %-14s antennas %d" routed $left]

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
