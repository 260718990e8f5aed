export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ifp_tile
export DESIGN_NICKNAME = ifp_tile
export NUM_CORES = 4

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_FLOW = $(PROJECT_DIR)/flow/scripts
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# SOURCES AND CONSTRAINTS
export SYNTH_HDL_FRONTEND = slang
include $(PROJECT_DIR)/flow/ifp_tile/rtl.mk
export VERILOG_FILES = $(foreach unit,$(TILE_RTL),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(CONSTRAINTS_DIR)/ifp_tile_flow.sdc

# BANKS
export BANK_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_FLOW)/synthesis.tcl
# Flat synthesis: the inferred clock gates take their test enable from the top-level port, and flattened register
# names keep the unit they came from.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# ABC aims at the period less the setup uncertainty and the 0.18 ns that the scan mux adds later.
export ABC_CLOCK_PERIOD_IN_PS = 8250
export CLOCK_GATE_CELL = sg13g2_slgcp_1 GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export CLOCK_GATE_MIN_FLOPS = 4
export TEST_MODE_PORT = test_mode

# FLOORPLAN
export DIE_AREA = 0 0 1790.4 1107.54
export CORE_AREA = 4.8 3.78 1785.6 1103.76
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_MAX_FANOUT = 8
export MAKE_TRACKS = $(PROJECT_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW)/routing_layers.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/post_floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 4
export SCAN_ENABLE_PIN = SCE
export SCAN_DATA_PIN = SCD
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# MACROS, PINS AND GRID
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_FLOW)/cut_rows.tcl
export ROW_MIN_WIDTH = 50.4
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export SUPPLY_PIN_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_FLOW)/scan_stitch.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/global_route_layers.tcl

# FINISHING
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/final_names.tcl

# CHECKS
export CHECK_SDC_FILES = $(CONSTRAINTS_DIR)/ifp_tile_shift.sdc $(CONSTRAINTS_DIR)/ifp_tile_flow.sdc
export FAULT_PORT_SDC = ifp_tile_ports.sdc
export FAULT_PORT = cmd_done

# ECO
export ECO_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/global_route_layers.tcl
# Sign-off extracts the slow corner with maximum and the fast corner with minimum capacitance, 12% either side of
# the rules' figure, so the ECO repairs against the same figures.
export ECO_CAPACITANCE_SCALE = slow 1.12 fast 0.88
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 0.02
export ECO_HOLD_MARGIN = 0.05
export ECO_DRIVE_CELL = sg13g2_buf_4
export ECO_WIDE_NET_LOADS = 4
export ECO_HOLD_CELL = sg13g2_dlygate4sd1_1
export ECO_ANTENNA_ROUNDS = 3
