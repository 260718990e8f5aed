# CLOCK BALANCE
# Port budgets count from the mean clock arrival at the registers, which settles only once the taps are balanced, so
# the constraints are read again after that, before timing repair.
set ::clock_tree_built 1
source $::env(PROJECT_FLOW)/array_clock_balance.tcl
read_sdc $::env(ARRAY_SDC)
source $::env(CONSTRAINTS_DIR)/ifp_array_drive.sdc
estimate_parasitics -placement
report_clock_latency -digits 3

# SETUP REPAIR
# Hold waits for the sessions of one corner each that follow this step (array_hold.tcl).
repair_timing_helper -setup
detailed_placement
check_placement -verbose
