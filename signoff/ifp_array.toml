include = "signoff/ifp_array.limits.toml"
design = "design.json"
# The array is four tiles flat in the layout checks, so every tool gets three times its time-out.
patience = 3

# The routed top after its third ECO round is the final one. A stage's database can stand in for it:
# signoff run ... -D variant=base -D stage=3_place
[vars]
variant = "eco3"
stage = "6_final"

[files]
synth = "build/ifp_array/results/ihp-sg13g2/ifp_array/base/1_2_yosys.v"
odb = "build/ifp_array/results/ihp-sg13g2/ifp_array/$variant/$stage.odb"
gds = "build/ifp_array/results/ihp-sg13g2/ifp_array/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ifp_array.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/ifp_array_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifp_array_shift.sdc"]

# LAYOUT DECKS
# The tile's abstract carries no antenna values, so the antenna check sees only the top's side of each net that
# crosses a tile's edge. The kit's antenna rules also run on the merged GDS, in their strict form.
[decks]
own = ["signoff/decks/antenna_strict.drc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ifp_tile"
lef = "build/ifp_array/tile_abstract/results/ihp-sg13g2/ifp_tile/base/ifp_tile.lef"
gds = "build/ifp_tile/results/ihp-sg13g2/ifp_tile/eco4/6_final.gds"
lib = { slow = "build/ifp_array/tile_abstract/results/ihp-sg13g2/ifp_tile/base/ifp_tile_slow.lib", typical = "build/ifp_array/tile_abstract/results/ihp-sg13g2/ifp_tile/base/ifp_tile_typ.lib", fast = "build/ifp_array/tile_abstract/results/ihp-sg13g2/ifp_tile/base/ifp_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties scan_out low"

# CROSSINGS
# rst_n is asynchronous and reaches only the two-flop synchronizer in u_clkrst. In test mode the reset bypass takes
# rst_n straight to the clears, which the shift mode bounds as a scan input.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "off"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester moves rst_n only between shifts, through the reset bypass of test mode"

# AXI4-LITE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "registers are whole 32-bit words, so the byte offset, the protection bits and the strobes are ignored, as the interface notes specify"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "writes end with OKAY or SLVERR and reads always with OKAY, so these response bits are 0"

# SCAN LOCKUP
[[allow]]
what = "latch"
names = ["scan_lockup_16"]
reason = "lockup latch where scan chain 16 passes from the clk_axil flops to the clk flops"

# The tester drives only the scan ports and rst_n, so the shift mode cuts the functional ports' paths, which the
# functional modes time.
[[crossing]]
scheme = "other"
from = ["s_axis_*", "m_axis_tready", "pwr_off_req", "s_axil_*"]
modes = ["shift"]
reason = "functional ports idle in test; timed in the functional modes"

# COVERAGE
# Points that no input reaches at MULTS = 5 or with fault-free SRAMs.
[[coverage.exclude]]
module = "ifp_interp"
text = ["if (mask_i != '0) begin", "if (mask_q != '0) begin"]
reason = "at MULTS = 5 every multiplier lane carries taps of both I and Q, so both lane masks are nonzero constants and the guards act only at an even MULTS"

[[coverage.exclude]]
module = "ifp_tile_ctrl"
text = ["stage_units <= 10'(line_length >> 4)", "issue_number <= {issue_unit[7:0], issue_phase[1:0]}"]
reason = "a schedule group of four butterflies exists only at MULTS = 4, and at MULTS = 5 a group holds one or two"

[[coverage.exclude]]
module = "ifp_mbist"
text = ["!= {DATA_WIDTH{expect_value[READ_LATENCY]}}"]
reason = "the March compare fails only on a faulty SRAM, and the macro models keep every word written"

# POWER
# The inverse transform in all four tiles with both streams at one beat per cycle. Each rail has five taps from
# the chip grid on its outermost TopMetal2 strap, along the north and south edges, where a TopMetal1 strap or a tile
# pin crosses it (scripts/power_taps.py on the floorplan, requests VDD_ARRAY:north:0.10 0.50 0.90 and south 0.03 0.97,
# VDD_AON:north:0.03 0.97 and south 0.03 0.50 0.97, VSS:north:0.03 0.50 0.97 and south 0.30 0.70).
[power]
workload = "test=workload"
from_ns = "inv_window_start_ns"
to_ns = "inv_window_end_ns"
sources.VDD_ARRAY = [["TopMetal2", 387.72, 2572.94], ["TopMetal2", 2014.56, 2572.94], ["TopMetal2", 3617.40, 2572.94],
                     ["TopMetal2", 134.56, 87.86], ["TopMetal2", 3894.56, 87.86]]
sources.VDD_AON = [["TopMetal2", 110.56, 2642.98], ["TopMetal2", 3870.56, 2642.98],
                   ["TopMetal2", 110.56, 65.86], ["TopMetal2", 1990.56, 65.86], ["TopMetal2", 3870.56, 65.86]]
sources.VSS = [["TopMetal2", 122.56, 2620.98], ["TopMetal2", 2002.56, 2620.98], ["TopMetal2", 3882.56, 2620.98],
               ["TopMetal2", 1202.56, 43.86], ["TopMetal2", 2802.56, 43.86]]
