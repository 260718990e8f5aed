# TEST MODE NET
# The flow's constraints hold test_mode low, and the repair skips a constant net, which would leave the port driving
# every clock gate's test enable across the die unbuffered. It is freed for this repair only, so that the net gets
# its buffer tree like any other.
unset_case_analysis [get_ports test_mode]

# The flow's drive limit (the constraints' ifp_array_drive.sdc) holds from this repair on.
source $::env(CONSTRAINTS_DIR)/ifp_array_drive.sdc
