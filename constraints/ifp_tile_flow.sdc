source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_tile.sdc

# TEST CONTROLS
# The flow times all modes at once: with the test controls free, shift paths get hold repair at the mission
# period and the clock gates' test enables are timed as well.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
