source /opt/signoff/sdc.tcl
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# TEST CONTROLS
# Test mode opens every clock gate through its test enable. scan_en stays free, so this mode times shift and capture.
set_case_analysis 1 [get_ports test_mode]

source $constraints/ifp_tile_ports.sdc
source $constraints/ifp_tile_scan.sdc
