include = "signoff/ifp_array.limits.toml"
design = "design.json"

[files]
synth = "build/ifp_array/results/ihp-sg13g2/ifp_array/base/1_2_yosys.v"
odb = "build/ifp_array/results/ihp-sg13g2/ifp_array/base/6_final.odb"
gds = "build/ifp_array/results/ihp-sg13g2/ifp_array/base/6_final.gds"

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

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ifp_tile"
lef = "build/ifp_array/tile_abstract/results/ihp-sg13g2/ifp_tile/base/ifp_tile.lef"
gds = "build/ifp_tile/results/ihp-sg13g2/ifp_tile/base/6_final.gds"
lib = { slow = "build/ifp_array/tile_abstract/results/ihp-sg13g2/ifp_tile/base/ifp_tile_slow.lib", typical = "build/ifp_array/tile_abstract/results/ihp-sg13g2/ifp_tile/base/ifp_tile_typ.lib", fast = "build/ifp_array/tile_abstract/results/ihp-sg13g2/ifp_tile/base/ifp_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties scan_out low"
