source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_array.sdc

# TEST CONTROLS
# The flow repairs shift paths at the mission period, so scan_en is free. test_mode stays low, because with the test
# clock mux open clk and clk_axil would both clock the AXI4-Lite registers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_array_scan.sdc

# The tester shifts at 40 ns, where sign-off's shift mode times these ports. At the mission period the hold delay
# that the fast corner needs on scan_en would miss setup at the slow corner, and the hold repair runs one corner a
# session, so the flow gives the scan inputs four mission periods for setup and keeps hold at the launch edge. Both
# count capture cycles (-end), which on clk_axil registers are two clk periods each.
set_multicycle_path -setup -end 4 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -hold -end 3 -from [get_ports {scan_en scan_in[*]}]
