include = "signoff/ifp_tile.limits.toml"
design = "designs/ifp_tile.json"

# PORT BUDGETS
# Tile ports are registered on both sides: inputs leave 2.2 ns for the top's
# strip register and the clock skew, outputs 2.6 ns for the clamp and wire.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.1, 2.2]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

# The final layout is the ECO variant, the routed tile after its scripted repairs.
[files]
synth = "build/ifp_tile/results/ihp-sg13g2/ifp_tile/base/1_2_yosys.v"
odb = "build/ifp_tile/results/ihp-sg13g2/ifp_tile/eco4/6_final.odb"
gds = "build/ifp_tile/results/ihp-sg13g2/ifp_tile/eco4/6_final.gds"

# LAYOUT DECKS
# The kit's antenna rules also run in their strict form, which counts the metal inside the SRAMs and holds every
# net to the limit until a diode joins it.
[decks]
own = ["signoff/decks/antenna_strict.drc"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ifp_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifp_tile_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's coefficient SRAMs take part in the bench only.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties scan_out low"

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
# The inverse transform with both streams at one beat per cycle.
[power]
workload = "test=workload"
from_ns = "inv_window_start_ns"
to_ns = "inv_window_end_ns"
