# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BUDGETS FROM THE TOP
# Every functional port is registered on both sides. An input is launched by a strip register beside the tile
# pins, so the top needs its clock-to-output, the wire to the pin and the 0.7 ns skew allowed between the levels.
# An output also passes the clamp in front of the strip register, which costs the top another 0.4 ns.
set outside [at_mean_arrival clk]
set input_max 2.2
set input_min 0.1
set output_max 2.6
set output_min 0.0

# RESET
# rst_n comes from a top register on clk, so assertion and release are timed as recovery and removal.
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# COMMAND
set command_inputs [get_ports {cmd_valid cmd_op[*] cmd_ref cmd_unload cmd_len[*] cmd_offset[*] cmd_step[*]}]
set_input_delay {*}$outside -max $input_max $command_inputs
set_input_delay {*}$outside -min $input_min $command_inputs
set_output_delay {*}$outside -max $output_max [get_ports cmd_done]
set_output_delay {*}$outside -min $output_min [get_ports cmd_done]

# LOAD
set load_inputs [get_ports {ld_valid ld_data[*] ld_exp[*] ld_last}]
set_input_delay {*}$outside -max $input_max $load_inputs
set_input_delay {*}$outside -min $input_min $load_inputs
set_output_delay {*}$outside -max $output_max [get_ports {ld_ready ld_full}]
set_output_delay {*}$outside -min $output_min [get_ports {ld_ready ld_full}]

# UNLOAD
set unload_outputs [get_ports {ul_valid ul_data[*] ul_last ul_exp[*]}]
set_input_delay {*}$outside -max $input_max [get_ports ul_ready]
set_input_delay {*}$outside -min $input_min [get_ports ul_ready]
set_output_delay {*}$outside -max $output_max $unload_outputs
set_output_delay {*}$outside -min $output_min $unload_outputs

# COEFFICIENT BROADCAST
set_input_delay {*}$outside -max $input_max [get_ports {coef_data[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {coef_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports coef_req]
set_output_delay {*}$outside -min $output_min [get_ports coef_req]

# KERNEL TABLE
set kernel_inputs [get_ports {kt_valid kt_addr[*] kt_data[*]}]
set_input_delay {*}$outside -max $input_max $kernel_inputs
set_input_delay {*}$outside -min $input_min $kernel_inputs

# MEMORY BIST
set_input_delay {*}$outside -max $input_max [get_ports mbist_start]
set_input_delay {*}$outside -min $input_min [get_ports mbist_start]
set_output_delay {*}$outside -max $output_max [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min $output_min [get_ports {mbist_done mbist_fail}]
