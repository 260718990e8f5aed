source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)

# TRIAL GLOBAL ROUTE
# The top's layer settings and a fixed number of rounds against overflow, so that placements compare at equal
# effort. Nothing is written back.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_FLOW)/array_route_layers.tcl
set report_file $::env(REPORTS_DIR)/trial_route_$::env(REPORT_DATABASE).rpt
file delete -force $report_file
global_route -allow_congestion -congestion_iterations $::env(TRIAL_ROUTE_ROUNDS) -verbose \
  -congestion_report_file $report_file

# OVERFLOW BY REGION
# Side strips west and east of the tiles, the south strip below them, the channels between the tiles, and the
# tiles themselves, where the top has no tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left 1e12
set right 0
set bottom 1e12
set channel_low 1e12
set channel_high 0
set column_low 1e12
set column_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifp_tile"} continue
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin] / double($dbu))}]
  set right [expr {max($right, [$box xMax] / double($dbu))}]
  set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
  set channel_low [expr {min($channel_low, [$box yMax] / double($dbu))}]
  set channel_high [expr {max($channel_high, [$box yMin] / double($dbu))}]
  set column_low [expr {min($column_low, [$box xMax] / double($dbu))}]
  set column_high [expr {max($column_high, [$box xMin] / double($dbu))}]
}
# The router writes its congestion report only when overflow is left.
set text {}
if {[file exists $report_file]} {
  set report [open $report_file]
  set text [read $report]
  close $report
}
set overflow {}
foreach {match direction amount x y} [regexp -all -inline \
    {violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:\d+ usage:\d+ overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)} $text] {
  if {$x < $left} {
    set region west
  } elseif {$x >= $right} {
    set region east
  } elseif {$y < $bottom} {
    set region south
  } elseif {$y >= $channel_low && $y < $channel_high} {
    set region row_channel
  } elseif {$x >= $column_low && $x < $column_high} {
    set region column_channel
  } else {
    set region over_tiles
  }
  dict incr overflow "$region [string tolower $direction]" $amount
}
foreach key [lsort [dict keys $overflow]] {
  utl::info FLW 940 "Trial route overflow, $key: [dict get $overflow $key]"
}
utl::info FLW 941 "Trial route overflow in all: [tcl::mathop::+ 0 {*}[dict values $overflow]]"
