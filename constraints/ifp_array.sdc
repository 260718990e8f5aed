source /opt/signoff/sdc.tcl
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]

# Defined on the buffer after the divider flop, because a generated clock on the flop's own output stops the tree
# builder. Its source is the clk port, so its latency runs through the divider flop.
create_generated_clock -name clk_axil -source [get_ports clk] -divide_by 2 \
  [get_pins u_clkrst.u_divider_buffer.u_cell/X]

# Forwarded clk_axil, which the AXI4-Lite master uses, so the AXI4-Lite ports are timed against this pin.
create_generated_clock -name axil_aclk -source [get_pins u_clkrst.u_divider_buffer.u_cell/X] \
  -master_clock clk_axil -combinational [get_ports axil_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# In use both test controls are low, so the test clock mux passes the divided clock, the clock gates follow their
# enables and every scan mux selects D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/ifp_array_ports.sdc
source $constraints/ifp_array_scan.sdc

# SCAN PORTS IN USE
# The chains do not shift in use, so nothing outside samples or drives the scan ports. Their paths are cut here and
# timed in the shift mode.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# CORE RESET
# rst_n may change at any time. It reaches only the first flop of its two-flop synchronizer, so its wire is bounded
# instead of timed against clk, and it has no hold requirement.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
