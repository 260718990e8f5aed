kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the estimate of 17,000

[limits]
ir_drop_pct = 0.3              # tile share of 2% at 1.25x peak power (1.6% at peak)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# OUTLINE
# 52% utilization (standard cells over the core less the banks and their halos) with the routed cell area of the
# first full pass, about 672,000 um2, and the banks with halos, about 648,000 um2
[[goal]]
figure = "die_area_um2"
max = 2000000
