source $::env(PROJECT_FLOW)/array_scan_stitch.tcl

# CHANNEL FENCE
# The tree builder puts some buffers of the branches that cross the tiles into the channel between the tile rows.
# Clock buffers join no group, so the fence is opened to other cells before the tree is built. Repair buffers of
# later stages may then use the channel too, but they are few.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}

source $::env(PROJECT_FLOW)/array_legalize.tcl
