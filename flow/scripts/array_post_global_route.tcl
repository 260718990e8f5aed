# ANTENNAS
# repair_antennas legalizes its diodes with the stock reach, and two diodes that no row reached stopped the stage
# (DPL-0036) after its first round. Jumpers need no placement, so they go first. If the diode round stops, its
# diodes are legalized as every other cell of the top is, and their nets are routed again.
repair_antennas -jumper_only
if {[catch {repair_antennas -diode_only -iterations 1} message]} {
  utl::warn FLW 929 "Diode repair stopped: $message"
  global_route -start_incremental
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ANTENNA_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      $iterm disconnect
      $iterm connect $net
    }
  }
  detailed_placement
  global_route -end_incremental
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
