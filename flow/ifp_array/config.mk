export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ifp_array
export DESIGN_NICKNAME = ifp_array
export NUM_CORES = 4

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_FLOW = $(PROJECT_DIR)/flow/scripts
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# The tile enters as a hardened block. Its views come from the placed tile unless TILE_VIEWS names others.
TILE_VIEWS ?= $(PROJECT_DIR)/build/ifp_array/tile_abstract/results/ihp-sg13g2/ifp_tile/base

# SOURCES AND CONSTRAINTS
# The tile's own RTL stays out, so its Liberty view makes it a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/ifp_tile.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(CONSTRAINTS_DIR)/ifp_array_flow.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(TILE_VIEWS)/ifp_tile.lef
# The routed tile's own GDS is merged at the end of the flow.
TILE_GDS ?= $(PROJECT_DIR)/build/ifp_tile/results/ihp-sg13g2/ifp_tile/eco4/6_final.gds
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) $(TILE_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(TILE_VIEWS)/ifp_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(TILE_VIEWS)/ifp_tile_fast.lib
# The typical views serve the clock report only.
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(TILE_VIEWS)/ifp_tile_typ.lib

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_FLOW)/synthesis.tcl
export SYNTH_CANONICALIZE_TCL = $(PROJECT_FLOW)/array_tile_drivers.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# ABC aims at the period less the setup uncertainty and the 0.18 ns that the scan mux adds later.
export ABC_CLOCK_PERIOD_IN_PS = 8250
export CLOCK_GATE_CELL = sg13g2_slgcp_1 GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export CLOCK_GATE_MIN_FLOPS = 4
export TEST_MODE_PORT = test_mode

# FLOORPLAN
# Tiles of 1,790.4 x 1,107.54 um in a 2 x 2 cluster with a 36 um channel between the columns and 40 um between the
# rows, strips of about 194 um west and east and 404 um south.
export DIE_AREA = 0 0 4005 2670
export CORE_AREA = 4.8 3.78 3999.84 2664.9
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW)/routing_layers.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/array_scan_replace.tcl
export SCAN_EXCLUDE = u_clkrst.divider*
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN = SCE
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# MACROS, PINS AND GRID
# Row pieces narrower than ROW_MIN_WIDTH are dropped, which empties the channel between the tile columns.
# array_cut_rows.tcl keeps the global placer out of the whole channel between the tile rows.
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/array_macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_FLOW)/array_pins.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_FLOW)/array_cut_rows.tcl
export ROW_MIN_WIDTH = 50.4
export PDN_TCL = $(PROJECT_FLOW)/array_pdn.tcl

# PLACEMENT
# The tiles cover two thirds of the die, so the placer's routability estimate reads them as congestion and only
# inflates cells. It is left out, and routability is judged by global routing instead.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/array_drivers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/array_drivers_release.tcl
export PRE_RESIZE_TCL = $(PROJECT_FLOW)/array_test_mode.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/array_place_repair.tcl
# Before legalization, repair buffers over the tiles move onto routes around them, and the channel between the tile
# rows becomes a fence for the buffers of wires that cross there.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/array_place_buffers.tcl
# Repair buffers on wires that cross the tiles start far from any row, so legalization may move a cell up to 1.5 mm.
# The later stages drop DETAIL_PLACEMENT_ARGS, so their hooks take the same reach from ARRAY_LEGALIZE_ARGS.
export DETAIL_PLACEMENT_ARGS = -max_displacement 1500
export ARRAY_LEGALIZE_ARGS = $(DETAIL_PLACEMENT_ARGS)

# SCAN
# The top's own flops form chains 16 to 19. A lockup latch joins the clk_axil flops to the clk flops.
export PRE_CTS_TCL = $(PROJECT_FLOW)/array_pre_cts.tcl
export SCAN_CHAIN_PORTS = 16 17 18 19
export SCAN_DATA_PIN = SCD
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_LOCKUP_TIE = sg13g2_tiehi L_HI

# CLOCK TREE
# array_clock_trunk.tcl lays the trunk, the tile branches and the region taps ahead of the tree builder and hands it
# only the nets below the taps (CTS_ARGS, which replaces the two settings here). Below a tap the builder's buffers
# stand 100 um apart: at 300 um the roots of 39 gated trees drove 16 buffers each, above the fanout limit of 8.
# array_clock_balance.tcl then sets every tap back to the latest one by delay cells, measured at the slow corner.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/array_post_cts.tcl
export ARRAY_SDC = $(SDC_FILE)
export DIVIDER_BUFFER = u_clkrst.u_divider_buffer.u_cell
export HOLD_SLACK_MARGIN = 0.1
# The nets from the tile outputs to the clamps are dont_touch, and a pin swap on a clamp stops repair (ODB-0372).
export SKIP_PIN_SWAP = 1

# ROUTING
# Diodes at the tile pins are placed just before global routing, and the layer adjustments are set there too, so
# that the placer still sees the configuration's 0.3.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/array_pre_global_route.tcl
# The rounds against overflow send nets round the crowded strips. On top-21's placement, sixty rounds cleared the
# overflow after 55 and left setup at -8.79 ns at slow on the global route's parasitics, through nets of 1.3 to 1.7
# pF that detailed routing then followed; eight rounds left 106 gcells over and setup at -0.056 ns, and twenty
# -1.344 ns. The remainder is left to the detailed router, as the ECO's global route leaves its overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 8 -allow_congestion -verbose
# With overflow left, the incremental route after the flow's repair gives up the clock nets' non-default rules one
# net at a time and routes again after each, as it did in top-13's ECO, and did not end. The flow's repair after
# global routing is skipped; array_post_global_route.tcl repairs on the global route's parasitics and routes the
# whole top again, and the scripted ECO on the routed top repairs on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export ARRAY_DIODE = sg13g2_antennanp A
# The flow's antenna round after global routing stopped on diodes that legalization could not place (DPL-0036), so
# array_post_global_route.tcl runs it with the top's legalization, and a round after detailed routing could stop the
# same way after the long route. The last antennas are left to the scripted ECO on the routed top.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/array_post_global_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISHING
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/final_names.tcl
# The final report's drop analysis looks for the platform's one supply, VDD, which the top does not have. Sign-off
# judges the three rails from their taps instead.
export PWR_NETS_VOLTAGES =

# ECO
# The ECO on the routed top (array-eco in flow/array.mk) repairs in sessions of one corner each. Sign-off extracts
# the slow corner with maximum and the fast corner with minimum capacitance, 12% either side of the rules' figure, so
# the ECO's estimates are scaled the same way.
export ECO_CAPACITANCE_SCALE = slow 1.12 fast 0.88
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 0.02
export ECO_HOLD_MARGIN = 0.05
export ECO_DRIVE_CELL = sg13g2_buf_4
export ECO_WIDE_NET_LOADS = 4
export ECO_HOLD_CELL = sg13g2_dlygate4sd1_1
export ECO_ANTENNA_ROUNDS = 5
# Loads a net may have with its diodes: the Liberty's default_max_fanout. OpenSTA counts each diode as a load (the
# ECO's own figures and a chip team's timing read 16 on place20269/X of top-14's first round); sign-off's fanout
# check leaves diodes out and read 7 there.
export ECO_MAX_FANOUT = 8
export ECO_GLOBAL_ROUTE_ROUNDS = 8
# scan_en's tree: leaf cell, upper cell and fanout.
export ECO_SCAN_ENABLE_TREE = sg13g2_buf_4 sg13g2_buf_8 8
# Delay cells for the clk_axil register tap, each added while the tap is still more than the figure ahead (ns, slow).
export ECO_AXIL_TAP_DELAYS = sg13g2_dlygate4sd3_1 0.45 sg13g2_dlygate4sd2_1 0.25 sg13g2_dlygate4sd1_1 0.12
# Delay cells in front of an early group of clk sinks, each added while the group's latest sink is more than the
# figure ahead of the latest sink of all (ns, slow): about the delay cells' own delay there, so that no group passes
# the latest by more than half a buffer's.
export ECO_CLOCK_GROUP_DELAYS = sg13g2_dlygate4sd3_1 0.72 sg13g2_dlygate4sd2_1 0.44 sg13g2_dlygate4sd1_1 0.35 \
                                sg13g2_buf_2 0.09
# Clock slew at the slow corner above which a clock gate gets a buffer, about 1.4 times the typical corner's limit.
export ECO_CLOCK_SLEW = 0.2
export ECO_CLOCK_LEAF_CELL = sg13g2_buf_8
