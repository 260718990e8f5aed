source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first . $name] < 0} {
    return "(port)"
  }
  return [lindex [split $name .] 0]
}

# SUMMARY
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts "violating setup endpoints: [llength $failing]"
set worst [find_timing_paths -path_delay max -sort_by_slack -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1]
set worst [lrange [lsort -real -index 0 [lmap path $worst {list [get_property $path slack] $path}]] 0 $::env(REPORT_PATHS)-1]

# UNITS
# The worst endpoints by the units that launch and capture them.
set pairs {}
foreach path [lmap entry $worst {lindex $entry 1}] {
  dict incr pairs "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
}
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts [format "%6d  %s" $count $pair]
}

# WORST PATHS
# Stages are all cells between the registers, levels leave out buffers and inverters.
puts [format "%8s %6s %6s  %s" slack stages levels "startpoint -> endpoint"]
foreach path $worst {
  lassign $path slack path
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name]
  }
  set stages [expr {[dict size $cells] - 2}]
  set levels 0
  dict for {cell master} [lrange $cells 2 end-2] {
    if {![regexp {_(buf|inv|dlygate)} $master]} {
      incr levels
    }
  }
  puts [format "%8.3f %6d %6d  %s -> %s" $slack $stages $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
