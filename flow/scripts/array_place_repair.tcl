# SETUP REPAIR
# Setup is repaired on the legal placement, so that the placed top meets the clock before the tree is built. Hold
# waits for the tree, because with ideal clocks it would pad every SRAM input for nothing.
# Repair may put new buffers over the tiles, so the legalization after it takes the reach of placement.
source $::env(PROJECT_FLOW)/array_legalize.tcl
source $::env(CONSTRAINTS_DIR)/ifp_array_drive.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Setup repair may take the buffers off a long net and leave its driver with the whole wire (an o21ai_1 across the
# die at 9.3 ns of slew in top-10), which only a design repair puts right.
repair_design
detailed_placement
optimize_mirroring
utl::info FLW 903 "Placement violations after setup repair: [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
