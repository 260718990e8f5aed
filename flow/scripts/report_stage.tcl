source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # The database holds the global route. read_guides would leave the estimator without it (GRT-0008), and the
    # figures would silently be placement's.
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/report_stage.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# SLACK BY CORNER
# Every endpoint counts once, at its worst path.
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $ends {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst_slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    puts [format "corner %-5s %-5s worst %8.3f  total %10.3f  failing endpoints %d" $corner $check \
      $worst_slack $total [llength $ends]]
  }
}

# CLOCK TREE
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_clock_latency -scenes $corner -digits 3
  report_clock_skew -setup -scenes $corner -digits 3
}
