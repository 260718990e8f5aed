source $::env(PROJECT_FLOW)/array_scan_stitch.tcl

# CHANNEL FENCE
# Repair buffers of later stages may use the channel between the tile rows, so the fence is opened to other cells
# before the tree is built. They are few.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}

source $::env(PROJECT_FLOW)/array_legalize.tcl
source $::env(PROJECT_FLOW)/array_clock_trunk.tcl

# TEST MODE AND COPIED ENABLES
# The gate copies share their originals' enable and test enable nets, which then reach across regions. test_mode is
# held low by the flow's constraints, so the placement repair never sees its nets: it is freed for one more repair,
# ahead of the tree, and held again.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
