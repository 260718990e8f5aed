read_db $::env(RESULTS_DIR)/6_routed.odb

# CUT RESISTANCE
# The platform's RC script leaves a tenth of the LEF's via resistance in the database. The LEF figures are put back
# before extraction, as sign-off does, so that long nets keep the resistance of their vias.
set lef_database [odb::dbDatabase_create]
odb::read_lef $lef_database $::env(TECH_LEF)
foreach layer [[$lef_database getTech] getLayers] {
  if { [$layer getType] eq "CUT" } {
    [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
  }
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/6_routed.spef
write_spef $nominal

# CORNER SCALING
# Sign-off times the slow corner with maximum and the fast corner with minimum capacitance, a fixed factor either
# side of the rules' figure. The factor goes into the capacitance unit of each corner's copy.
set channel [open $nominal]
set parasitics [read $channel]
close $channel
foreach {corner scale} $::env(ECO_CAPACITANCE_SCALE) {
  set channel [open $::env(RESULTS_DIR)/6_routed_$corner.spef w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $parasitics]
  close $channel
}
