source $::env(PROJECT_FLOW)/array_scan_stitch.tcl

# CHANNEL FENCE
# Repair buffers of later stages may use the channel between the tile rows, so the fence is opened to other cells
# before the tree is built. They are few.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}

source $::env(PROJECT_FLOW)/array_legalize.tcl
source $::env(PROJECT_FLOW)/array_clock_trunk.tcl
