source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_array.sdc

# TEST CONTROLS
# The flow repairs shift paths at the mission period, so scan_en is free. test_mode stays low, because with the test
# clock mux open clk and clk_axil would both clock the AXI4-Lite registers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_array_scan.sdc

# The scan inputs get the shift mode's setup budget, not the mission period: the tester shifts at 40 ns and drives
# them up to 10 ns after the edge. At the mission period the delay that hold needs on scan_en at the fast corner
# read as a setup miss at the slow corner. With no setup check at all (top-13), design repair left scan_en a chain
# of 173 buffers, 46 ns long at the slow corner. Their hold stays timed.
set_max_delay 30 -from [get_ports {scan_en scan_in[*]}]
