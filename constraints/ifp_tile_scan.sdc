# SCAN AND TEST PORTS
# These ports run between the array pins and the tile through the top's buffers and clamps with no register on
# the way, so each side gets 30% of the period. That is 12 ns in shift, the top's 10 ns plus its wiring.
set outside [at_mean_arrival clk]
set scan_max [expr {0.3 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $scan_max $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
