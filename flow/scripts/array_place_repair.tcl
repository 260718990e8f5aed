# SETUP REPAIR
# Setup is repaired on the legal placement, so that the placed top meets the clock before the tree is built. Hold
# waits for the tree, because with ideal clocks it would pad every SRAM input for nothing.
# Repair may put new buffers over the tiles, so the legalization after it takes the reach of placement.
source $::env(PROJECT_FLOW)/array_legalize.tcl

# CHANNEL FENCE
# The fence between the tile rows kept the placer's buffers of south-to-east nets out of that channel. Repair
# buffers join no group, so with the fence in place the legalizer moved every later buffer of a net that runs along
# the channel to its ends, and one such net crossed the die from a single gate (-4.3 ns in top-10).
foreach region [[ord::get_db_block] getRegions] {
  if {[$region getName] eq "channel_between_tile_rows"} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 903 "Placement violations after setup repair: [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
