source /opt/signoff/sdc.tcl
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]

# In test mode the clock mux hands clk itself to the AXI4-Lite registers and to the axil_aclk port.
create_generated_clock -name axil_aclk -source [get_ports clk] -combinational [get_ports axil_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Test mode opens every clock gate, the clamps and the tile reset. scan_en stays free, so this mode times both shift
# and capture.
set_case_analysis 1 [get_ports test_mode]

source $constraints/ifp_array_ports.sdc
source $constraints/ifp_array_scan.sdc

# FUNCTIONAL PORTS IN TEST
# The tester drives and samples only the scan ports and rst_n. The functional ports stay idle in test, so their
# paths are cut here and timed in the functional modes.
set_false_path -from [concat $stream_inputs [get_ports {m_axis_tready pwr_off_req}] $axil_inputs]
set_false_path -to [concat $stream_outputs [get_ports {s_axis_tready pwr_off_ack}] $axil_outputs]

# CORE RESET
# In test mode rst_n reaches the asynchronous clears directly through the reset bypass. The tester moves it only
# between shifts, so it is bounded like a scan input instead of being timed against clk, and has no hold requirement.
set_max_delay $scan_budget -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
