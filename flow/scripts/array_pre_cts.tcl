source $::env(PROJECT_FLOW)/array_scan_stitch.tcl

# CHANNEL FENCE
# The fence between the tile rows becomes INCLUSIVE before the tree is built, meant to let the later stages' repair
# buffers into the channel. The legalizer still keeps other cells out of an INCLUSIVE region (seen in the top's ECO,
# see array_eco_repair.tcl), so in effect the channel stays closed to them until the ECO takes the region off.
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
