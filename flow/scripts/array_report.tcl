source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ARRAY_STAGE).odb 3_place.sdc
estimate_parasitics -placement

# SETUP
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 40 -format end

# WORST PATHS
# Each of the worst paths with the unit of its start and end register and its logic depth, counted with and
# without buffers and inverters.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> unit]} {
    return $unit
  }
  return [lindex [split $name /] 0]
}

set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set key "[unit_of $start] [unit_of $end]"
  if {[dict exists $seen $key] || [dict size $seen] >= 12} continue
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    if {[$pin instance] eq [$start instance]} continue
    lappend cells [get_property [$pin instance] ref_name]
  }
  set logic [llength [lsearch -all -inline -not -regexp $cells {^sg13g2_(buf|inv)_}]]
  dict set seen $key 1
  puts [format "PATH %8s  %-16s -> %-16s depth %2d (%2d without buffers)  %s -> %s" [sta::format_time [$path_end slack] 3] \
    [unit_of $start] [unit_of $end] [llength $cells] $logic [get_full_name $start] [get_full_name $end]]
}
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3

# CONGESTION
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/array_place_congestion.rpt
