source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return "(port)"
  }
  return "(top)"
}

# SUMMARY
report_tns -digits 3
report_wns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS
# The worst setup path of each pair of launching and capturing units, met or not. Stages are all cells between
# the registers, levels leave out buffers and inverters.
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set pair "[unit_of $start] -> [unit_of $end]"
  if {[dict exists $pairs $pair] || [dict size $pairs] >= $::env(REPORT_PATHS)} continue
  dict set pairs $pair 1
  set stages 0
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    if {[$pin instance] eq [$start instance]} continue
    incr stages
    if {![regexp {_(buf|inv|dlygate)} [get_property [$pin instance] ref_name]]} {
      incr levels
    }
  }
  puts [format "%8.3f %6d %6d  %-34s %s -> %s" [get_property $path slack] $stages $levels $pair \
    [get_full_name $start] [get_full_name $end]]
}
