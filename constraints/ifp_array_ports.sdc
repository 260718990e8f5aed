# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# INPUT STREAM
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -max 3.9 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$outside -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 3.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# POWER CONTROL
set_input_delay {*}$outside -max 3.1 [get_ports pwr_off_req]
set_input_delay {*}$outside -min 0.0 [get_ports pwr_off_req]
set_output_delay {*}$outside -max 3.1 [get_ports pwr_off_ack]
set_output_delay {*}$outside -min 0.0 [get_ports pwr_off_ack]

# AXI4-LITE
# Timed at the pin against axil_aclk, the clock that the master samples and launches on.
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*]
  s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid s_axil_irq}]
set_input_delay -clock axil_aclk -max 7.0 $axil_inputs
set_input_delay -clock axil_aclk -min 0.0 $axil_inputs
set_output_delay -clock axil_aclk -max 7.0 $axil_outputs
set_output_delay -clock axil_aclk -min 0.0 $axil_outputs
