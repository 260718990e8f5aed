FLOW_HOME ?= /opt/orfs/flow
ARRAY_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ARRAY_WORK ?= $(ARRAY_DIR)/build/ifp_array
ARRAY_RESULTS = $(ARRAY_WORK)/results/ihp-sg13g2/ifp_array/base

TILE_PLACED ?= $(ARRAY_DIR)/build/ifp_tile/results/ihp-sg13g2/ifp_tile/base
TILE_ABSTRACT_WORK = $(ARRAY_WORK)/tile_abstract
TILE_VIEWS ?= $(TILE_ABSTRACT_WORK)/results/ihp-sg13g2/ifp_tile/base

ARRAY_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ARRAY_DIR)/flow/ifp_array/config.mk WORK_HOME=$(ARRAY_WORK) \
             TILE_VIEWS=$(TILE_VIEWS)
TILE_ABSTRACT_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ARRAY_DIR)/flow/ifp_tile/config.mk \
                     WORK_HOME=$(TILE_ABSTRACT_WORK) ABSTRACT_SOURCE=3_place

.PHONY: array-tile-abstract array-synth array-floorplan array-global-place array-place array-report-paths \
        array-report-congestion array-image array-early array-clean

# TILE ABSTRACT
# Views of the placed tile, written in one session per corner so that the fast view keeps its own clock-to-output.
# The clock port's driving cell is left out, because the timing model would count it into every arc. The placed
# tile has no clock tree yet, so its planned 2 ns insertion delay stands in for one.
array-tile-abstract:
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_PLACED)/3_place.odb $(TILE_VIEWS)/3_place.odb
	sed '/set_driving_cell.*get_ports {clk}\]/d' $(TILE_PLACED)/3_place.sdc > $(TILE_VIEWS)/3_place.sdc
	echo 'set_clock_latency 2.0 [get_clocks clk]' >> $(TILE_VIEWS)/3_place.sdc
	$(TILE_ABSTRACT_ORFS) CORNERS=fast do-generate_abstract
	$(TILE_ABSTRACT_ORFS) CORNERS=typ do-generate_abstract
	$(TILE_ABSTRACT_ORFS) CORNERS=slow do-generate_abstract

# TOP FLOW
array-synth:
	$(ARRAY_ORFS) synth

array-floorplan:
	$(ARRAY_ORFS) floorplan

array-global-place:
	$(ARRAY_ORFS) $(ARRAY_RESULTS)/3_3_place_gp.odb

array-place:
	$(ARRAY_ORFS) place

array-report-paths:
	$(ARRAY_ORFS) run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/array_report.tcl RUN_LOG_NAME_STEM=array_paths \
	  REPORT_DATABASE=3_place.odb REPORT_SDC=3_place.sdc REPORT_PATHS=15

array-report-congestion:
	$(ARRAY_ORFS) run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/report_congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  REPORT_DATABASE=3_place.odb REPORT_SDC=3_place.sdc

# The picture is 1,200 pixels wide, because at 800 the viewer leaves out every standard cell of this die.
array-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(ARRAY_RESULTS)/3_place.odb IMAGE_WIDTH=1200 \
	  IMAGE_FILE=$(ARRAY_DIR)/runs/img/ifp_array_place.png openroad -no_splash -gui $(ARRAY_DIR)/flow/scripts/save_layout_image.tcl

array-early:
	cd $(ARRAY_DIR) && signoff run signoff/ifp_array.toml --early $(ARRAY_RESULTS)/3_place.odb

array-clean:
	rm -rf $(ARRAY_WORK)/results $(ARRAY_WORK)/logs $(ARRAY_WORK)/objects $(ARRAY_WORK)/reports
