# REPAIR ON GLOBAL-ROUTE PARASITICS
# The flow's own repair after global routing is skipped (see the configuration), and without a repair here the
# router started from whatever the global route made of the placement: top-21 read -8.79 ns at slow on its global
# route, against no miss at placement. The global route's parasitics are written out and read back over placement
# estimates, so that the nets that the repair adds or moves are estimated from placement while every other net keeps
# its global-route figure. Design repair under the drive limit (test_mode freed, as in the ECO) and setup repair
# (scan_en low, as the functional mode times it) follow, then legalization with the top's reach and a new global
# route of the whole top with the flow's arguments. The legalization with the top's reach is the one that
# array_pre_global_route.tcl read; the drive limit is read again.
source $::env(CONSTRAINTS_DIR)/ifp_array_drive.sdc
proc grt_report {stage} {
  set_case_analysis 0 [get_ports scan_en]
  puts [format "grt %-12s setup %.3f ns (TNS %.3f), slew %d, capacitance %d" $stage [worst_slack -max] \
    [total_negative_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  unset_case_analysis [get_ports scan_en]
}
# The estimator writes one file a corner, named after the corner. Their internal nodes are not the design's pins,
# and the reader's warnings about them (STA-1652) are left out.
set grt_spef $::env(RESULTS_DIR)/5_1_grt_estimate
estimate_parasitics -global_routing -spef_file $grt_spef.spef
grt_report routed
estimate_parasitics -placement
suppress_message STA 1652
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${grt_spef}_$corner.spef
  file delete ${grt_spef}_$corner.spef
}
unsuppress_message STA 1652
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
grt_report design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
grt_report setup
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
grt_report rerouted

# ANTENNAS
# Antennas are left to the scripted ECO on the routed top, which repairs them with diodes after detailed routing.
# Jumpers, the flow's only antenna repair here before, need a route without overflow: on one with overflow left they
# take the route from the estimator (EST-0005) and from the database, and detailed routing stops at once (top-22).
# In top-13 a diode round at this point stopped on a diode that no row reached (DPL-0036); legalized with the top's
# reach it moved 1.1 mm, and the incremental route after it ran for over twenty minutes without an end.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
