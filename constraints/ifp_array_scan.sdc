# SCAN PORTS
# The tester gets a quarter of the clk period on each side, which is 10 ns at the 40 ns shift clock.
set outside [at_mean_arrival clk]
set scan_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
