source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_array.sdc

# TEST CONTROLS
# The flow repairs shift paths at the mission period, so scan_en is free. test_mode stays low, because with the test
# clock mux open clk and clk_axil would both clock the AXI4-Lite registers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_array_scan.sdc

# The flow leaves the scan inputs' setup to sign-off's shift mode, where the tester shifts at 40 ns and they have
# 30 ns. At the mission period the delay that hold needs on scan_en at the fast corner reads as a setup miss at the
# slow corner, which the later setup repair would chase. Their hold stays timed.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
