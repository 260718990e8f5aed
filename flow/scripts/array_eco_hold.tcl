source $::env(SCRIPTS_DIR)/load.tcl
# The shift session reads the shift mode's own constraints, whose port delays refer to a register at the tree's mean
# arrival, so the tree counts as built.
set ::clock_tree_built 1
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source $::env(PROJECT_FLOW)/array_eco_common.tcl

# STARTING STATE
# This session holds one corner only. With both loaded, clk_axil takes the slow corner's latency up to its divider
# at the fast corner as well, and the repair would pad paths into the clk_axil registers that meet hold there.
global_route -start_incremental
eco_snapshot
eco_parasitics
eco_report start

# HOLD REPAIR
# A second pass runs only if legalization has moved a delay cell far enough to break hold again.
for {set pass 1} {$pass <= 2} {incr pass} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -verbose
  eco_hold_cells
  eco_legalize
  eco_estimate_changed
  eco_report hold_$pass
  if {[worst_slack -min] >= 0} break
}

# OUTPUT
eco_reroute hold_$::env(ECO_STAGE)
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
