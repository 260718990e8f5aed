kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the estimate of 14,000

[limits]
ir_drop_pct = 1.3              # top share of 2% at 1.25x peak power (1.6% at peak)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "off"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_axil"
modes = ["func", "off"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axil_aclk"
modes = ["func", "off"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_axil"
modes = ["shift"]
period_ns = 80.0               # divide-by-2 of the shift clock, where the SDC keeps it
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "axil_aclk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.26]
optional = true

# PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func", "off"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func", "off"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pwr_*"
modes = ["func", "off"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func", "off"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]         # a quarter of the 40 ns shift period for the tester
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "off", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_range_cycles"
max = 5900

# OUTLINE
# A 3:2 die around four tiles of at most 2.0 mm2 each, channels of at most 40 um, a south strip of about 400 um
# for the SRAM row and west and east strips sized by their logic
[[goal]]
figure = "die_area_um2"
max = 10800000
