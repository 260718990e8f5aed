source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_array.sdc

# TEST CONTROLS
# The flow repairs shift paths at the mission period, so scan_en is free. test_mode stays low, because with the test
# clock mux open clk and clk_axil would both clock the AXI4-Lite registers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_array_scan.sdc
