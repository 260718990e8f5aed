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

# SCAN PORTS IN USE
# The chip holds scan_in low while test_mode is 0, and scan_in reaches only scan data pins that scan_en = 0
# deselects. The constant leaves them without a path here, and the limits give the scan ports a budget only in shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The last flop of a chain is a mission register, so scan_out toggles in use, but nothing outside samples it. It keeps
# the tester's shift budget and the path is cut here.
set outside [at_mean_arrival clk]
set scan_budget [expr {0.25 * 40.0}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# CORE RESET
# rst_n may change at any time. It reaches only the first flop of its two-flop synchronizer, so its wire is bounded
# instead of timed against clk, and it has no hold requirement.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# WINDOW ANSWERS
# The window acknowledge, control acknowledge and control error reach the clk_axil register file from three clk
# registers that load only at a clk edge where clk_axil falls, and clear only with the core reset, while the divider
# stands low. They never change at a rising edge of clk_axil, so the hold check at the rising edge that clk and
# clk_axil share cannot occur. Setup keeps its half period of clk_axil. tests/formal/axil_answers.sby proves this on
# ifp_clkrst. In test mode clk_axil is clk, and the shift mode keeps the check.
# The registers are named by their output nets, since scan insertion builds the flops anew.
set_false_path -hold -through [get_nets {u_axil_regs.coef_ack control_ack_axil control_error_axil}] \
  -to [get_clocks clk_axil]
