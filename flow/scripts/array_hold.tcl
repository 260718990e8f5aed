source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW)/array_legalize.tcl

# HOLD REPAIR
# This session holds one corner only. With both loaded, clk_axil takes the slow corner's latency up to its divider
# at the fast corner as well, and the repair pads paths into the clk_axil registers that meet hold there.
estimate_parasitics -placement
utl::info FLW 932 "Hold at $::env(CORNERS) before repair: [format %.3f [worst_slack -min]] ns."
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -verbose
detailed_placement
utl::info FLW 933 "Placement violations after hold repair: [check_placement -verbose]."
estimate_parasitics -placement
utl::info FLW 934 "Hold at $::env(CORNERS) after repair: [format %.3f [worst_slack -min]] ns,\
  setup [format %.3f [worst_slack -max]] ns."
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
