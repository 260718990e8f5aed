FLOW_HOME ?= /opt/orfs/flow
ARRAY_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ARRAY_WORK ?= $(ARRAY_DIR)/build/ifp_array
ARRAY_RESULTS = $(ARRAY_WORK)/results/ihp-sg13g2/ifp_array/base

TILE_PLACED ?= $(ARRAY_DIR)/build/ifp_tile/results/ihp-sg13g2/ifp_tile/base
TILE_FINAL ?= $(ARRAY_DIR)/build/ifp_tile/results/ihp-sg13g2/ifp_tile/eco4
TILE_ABSTRACT_WORK = $(ARRAY_WORK)/tile_abstract
TILE_VIEWS ?= $(TILE_ABSTRACT_WORK)/results/ihp-sg13g2/ifp_tile/base
# The routed tile after its ECO gives the views once it exists, the placed tile until then (as in CI, which does not
# route it).
TILE_ABSTRACT_DIR ?= $(if $(wildcard $(TILE_FINAL)/6_final.odb),$(TILE_FINAL),$(TILE_PLACED))
TILE_ABSTRACT_SOURCE ?= $(if $(wildcard $(TILE_FINAL)/6_final.odb),6_final,3_place)

ARRAY_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ARRAY_DIR)/flow/ifp_array/config.mk WORK_HOME=$(ARRAY_WORK) \
             TILE_VIEWS=$(TILE_VIEWS)
TILE_ABSTRACT_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ARRAY_DIR)/flow/ifp_tile/config.mk \
                     WORK_HOME=$(TILE_ABSTRACT_WORK) ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE)

.PHONY: array-tile-abstract array-tile-abstract-run array-synth array-floorplan array-global-place array-place array-report-paths \
        array-trial-route array-report-congestion array-image array-clean

# TILE ABSTRACT
# Views of the tile, written in one session per corner so that the fast view keeps its own clock-to-output. The
# clock port's driving cell is left out, because the timing model would count it into every arc. The routed tile's
# views propagate its own clock tree. The placed tile has none yet, so its planned 2 ns insertion delay stands in.
# The views are written again only when the content of their source or the tile's configuration changed, so that a
# build that stopped keeps the top's stages that followed them.
TILE_ABSTRACT_INPUTS = $(wildcard $(addprefix $(TILE_ABSTRACT_DIR)/$(TILE_ABSTRACT_SOURCE).,odb sdc spef)) \
  $(ARRAY_DIR)/flow/ifp_tile/config.mk

array-tile-abstract:
	test -f $(TILE_ABSTRACT_DIR)/$(TILE_ABSTRACT_SOURCE).odb
	stamp=$$(set -o pipefail; (sha256sum $(TILE_ABSTRACT_INPUTS) | cut -d' ' -f1 && echo '$(TILE_ABSTRACT_SOURCE)') | \
	  sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(TILE_VIEWS)/ifp_tile_slow.lib ] && [ "$$(cat $(TILE_VIEWS)/abstract_stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "array-tile-abstract: the tile's views stand for their inputs"; \
	else \
	  $(MAKE) array-tile-abstract-run && echo $$stamp > $(TILE_VIEWS)/abstract_stamp; \
	fi

array-tile-abstract-run:
	rm -rf $(TILE_VIEWS)
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_ABSTRACT_DIR)/$(TILE_ABSTRACT_SOURCE).odb $(TILE_VIEWS)/$(TILE_ABSTRACT_SOURCE).odb
	sed '/set_driving_cell.*get_ports {clk}\]/d' $(TILE_ABSTRACT_DIR)/$(TILE_ABSTRACT_SOURCE).sdc > $(TILE_VIEWS)/$(TILE_ABSTRACT_SOURCE).sdc
	if [ -f $(TILE_ABSTRACT_DIR)/$(TILE_ABSTRACT_SOURCE).spef ]; then \
	  cp $(TILE_ABSTRACT_DIR)/$(TILE_ABSTRACT_SOURCE).spef $(TILE_VIEWS)/$(TILE_ABSTRACT_SOURCE).spef; fi
	if [ $(TILE_ABSTRACT_SOURCE) = 3_place ]; then \
	  echo 'set_clock_latency 2.0 [get_clocks clk]' >> $(TILE_VIEWS)/3_place.sdc; fi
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

# A global route of the placed top with ten rounds against overflow, summed by region of the floorplan
# (trial_route.log).
array-trial-route:
	$(ARRAY_ORFS) run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/array_trial_route.tcl RUN_LOG_NAME_STEM=trial_route \
	  REPORT_DATABASE=3_place.odb REPORT_SDC=3_place.sdc TRIAL_ROUTE_ROUNDS=10

array-report-congestion:
	$(ARRAY_ORFS) run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/report_congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  REPORT_DATABASE=3_place.odb REPORT_SDC=3_place.sdc

# The picture is 1,200 pixels wide, because at 800 the viewer leaves out every standard cell of this die.
array-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(ARRAY_RESULTS)/3_place.odb IMAGE_WIDTH=1200 \
	  IMAGE_FILE=$(ARRAY_DIR)/runs/img/ifp_array_place.png openroad -no_splash -gui $(ARRAY_DIR)/flow/scripts/save_layout_image.tcl

array-clean:
	rm -rf $(ARRAY_WORK)/results $(ARRAY_WORK)/logs $(ARRAY_WORK)/objects $(ARRAY_WORK)/reports

# TOP BACK END
# Scan stitching, the tree and global routing on the configuration's four threads. Detailed routing, fill and GDS
# run on fourteen of the machine's fifteen cores, since the router takes most of the back end's time and nothing
# else runs beside it in make signoff.
ARRAY_STAGE_REPORT = $(ARRAY_ORFS) run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/report_stage.tcl

.PHONY: array-cts array-report-cts array-grt array-report-grt array-route array-report-route array-final array-gds \
        array-cts-image array-route-image array-report-clock

# Hold is repaired after the tree in one session per corner, so that clk_axil keeps each corner's own latency.
array-cts:
	$(ARRAY_ORFS) cts
	if [ ! -f $(ARRAY_RESULTS)/4_cts.hold ] || [ $(ARRAY_RESULTS)/4_cts.odb -nt $(ARRAY_RESULTS)/4_cts.hold ]; then \
	  $(ARRAY_ORFS) CORNERS=fast run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/array_hold.tcl RUN_LOG_NAME_STEM=4_2_hold_fast && \
	  $(ARRAY_ORFS) CORNERS=slow run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/array_hold.tcl RUN_LOG_NAME_STEM=4_2_hold_slow && \
	  touch $(ARRAY_RESULTS)/4_cts.hold; fi

array-report-cts:
	$(ARRAY_STAGE_REPORT) RUN_LOG_NAME_STEM=report_cts REPORT_DATABASE=4_cts.odb REPORT_SDC=4_cts.sdc \
	  REPORT_PARASITICS=placement

array-grt: array-cts
	$(ARRAY_ORFS) grt

array-report-grt:
	$(ARRAY_STAGE_REPORT) RUN_LOG_NAME_STEM=report_grt REPORT_DATABASE=5_1_grt.odb REPORT_SDC=5_1_grt.sdc \
	  REPORT_PARASITICS=global_route

array-route: array-grt
	$(ARRAY_ORFS) NUM_CORES=14 route

array-report-route:
	$(ARRAY_STAGE_REPORT) RUN_LOG_NAME_STEM=report_route REPORT_DATABASE=5_route.odb REPORT_SDC=5_route.sdc \
	  REPORT_PARASITICS=extracted

array-final: array-route
	$(ARRAY_ORFS) NUM_CORES=14 finish

array-gds: array-final
	$(ARRAY_ORFS) NUM_CORES=14 gds

array-cts-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(ARRAY_RESULTS)/4_cts.odb IMAGE_WIDTH=1200 \
	  IMAGE_FILE=$(ARRAY_DIR)/runs/img/ifp_array_cts.png openroad -no_splash -gui $(ARRAY_DIR)/flow/scripts/save_layout_image.tcl
	convert $(ARRAY_DIR)/runs/img/ifp_array_cts.png -colors 16 -strip $(ARRAY_DIR)/runs/img/ifp_array_cts.png

# The picture of the routed top is drawn from its final ECO round.
ARRAY_IMAGE_VARIANT ?= eco3

array-route-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(ARRAY_WORK)/results/ihp-sg13g2/ifp_array/$(ARRAY_IMAGE_VARIANT)/6_final.odb IMAGE_WIDTH=1200 IMAGE_ROUTING=1 \
	  IMAGE_FILE=$(ARRAY_DIR)/runs/img/ifp_array_route.png openroad -no_splash -gui $(ARRAY_DIR)/flow/scripts/save_layout_image.tcl
	convert $(ARRAY_DIR)/runs/img/ifp_array_route.png -colors 16 -strip $(ARRAY_DIR)/runs/img/ifp_array_route.png

# Flat insertion delay and skew from the built tree, one corner a session so that each corner keeps its own latency.
array-report-clock:
	$(ARRAY_ORFS) CORNERS=slow run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/array_clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_slow REPORT_DATABASE=4_cts.odb REPORT_SDC=4_cts.sdc
	$(ARRAY_ORFS) CORNERS=fast run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/array_clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_fast REPORT_DATABASE=4_cts.odb REPORT_SDC=4_cts.sdc
	$(ARRAY_ORFS) CORNERS=typ run RUN_SCRIPT=$(ARRAY_DIR)/flow/scripts/array_clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_typ REPORT_DATABASE=4_cts.odb REPORT_SDC=4_cts.sdc

# TOP ECO
# The ECO runs on a copy of the routed top and leaves its result in a variant of its own, where the flow's final
# report and GDS steps run unchanged. Its repairs run in sessions of one corner each, because with both corners
# loaded clk_axil takes the slow corner's latency up to its divider at the fast corner too: electrical limits and
# setup at the slow corner, then hold at the fast and at the slow corner, and hold in the shift mode at the fast
# corner, where the test clock mux hands clk straight to the AXI4-Lite registers. Detailed routing and the antenna rounds run
# on fourteen threads. ARRAY_ECO_SPEF_DIR may name sign-off's parasitics of the same database, one CORNER_*.spef for
# each corner, in place of the ECO's own extraction.
ARRAY_ECO_SOURCE_VARIANT ?= base
ARRAY_ECO_VARIANT ?= eco
ARRAY_ECO_SPEF_DIR ?=
ARRAY_ECO_SOURCE = $(ARRAY_WORK)/results/ihp-sg13g2/ifp_array/$(ARRAY_ECO_SOURCE_VARIANT)
ARRAY_ECO_RESULTS = $(ARRAY_WORK)/results/ihp-sg13g2/ifp_array/$(ARRAY_ECO_VARIANT)
ARRAY_ECO_FOLDERS = $(foreach kind,results logs reports objects,$(ARRAY_WORK)/$(kind)/ihp-sg13g2/ifp_array/$(ARRAY_ECO_VARIANT))
ARRAY_ECO_ORFS = $(ARRAY_ORFS) FLOW_VARIANT=$(ARRAY_ECO_VARIANT)
ARRAY_ECO_SCRIPTS = $(ARRAY_DIR)/flow/scripts

.PHONY: array-eco array-eco-run

# A round is skipped when its result exists and its stamp matches: the content of its source database, the scripts
# and configuration it reads, any given parasitics, and the values of the ARRAY_ECO_ and ECO_ variables given on the
# command line. So a build that stopped resumes with the first round that has no result.
ARRAY_ECO_STAMP_INPUTS = $(ARRAY_ECO_SOURCE)/6_final.odb $(ARRAY_ECO_SOURCE)/6_final.sdc \
  $(sort $(wildcard $(ARRAY_ECO_SCRIPTS)/array_eco*.tcl)) \
  $(addprefix $(ARRAY_ECO_SCRIPTS)/,array_buffer_tree.tcl array_legalize.tcl array_route_layers.tcl eco_extract.tcl) \
  $(ARRAY_DIR)/flow/ifp_array/config.mk $(ARRAY_DIR)/constraints/ifp_array_shift.sdc \
  $(if $(ARRAY_ECO_SPEF_DIR),$(foreach corner,slow fast,$(wildcard $(ARRAY_ECO_SPEF_DIR)/$(corner)_*.spef)))
ARRAY_ECO_STAMP_VALUES = $(strip $(foreach var,$(sort $(filter ARRAY_ECO_% ECO_%,$(.VARIABLES))),$(if $(filter command line,$(origin $(var))),$(var)=$($(var)))))

array-eco:
	test -f $(ARRAY_ECO_SOURCE)/6_final.odb
	stamp=$$(set -o pipefail; (sha256sum $(ARRAY_ECO_STAMP_INPUTS) | cut -d' ' -f1 && echo '$(ARRAY_ECO_STAMP_VALUES)') | \
	  sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(ARRAY_ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ARRAY_ECO_RESULTS)/eco_stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "array-eco: $(ARRAY_ECO_VARIANT) stands for its inputs"; \
	else \
	  $(MAKE) array-eco-run && echo $$stamp > $(ARRAY_ECO_RESULTS)/eco_stamp; \
	fi

array-eco-run:
	test -n "$(ARRAY_ECO_VARIANT)" -a "$(ARRAY_ECO_VARIANT)" != "$(ARRAY_ECO_SOURCE_VARIANT)"
	test -f $(ARRAY_ECO_SOURCE)/6_final.odb
	rm -rf $(ARRAY_ECO_FOLDERS)
	mkdir -p $(ARRAY_ECO_RESULTS)
	cp $(ARRAY_ECO_SOURCE)/6_final.odb $(ARRAY_ECO_RESULTS)/6_routed.odb
	cp $(ARRAY_ECO_SOURCE)/6_final.sdc $(ARRAY_ECO_RESULTS)/6_routed.sdc
ifeq ($(ARRAY_ECO_SPEF_DIR),)
	$(ARRAY_ECO_ORFS) run RUN_SCRIPT=$(ARRAY_ECO_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_0_extract
else
	for corner in slow fast; do cp $(ARRAY_ECO_SPEF_DIR)/$${corner}_*.spef $(ARRAY_ECO_RESULTS)/6_routed_$$corner.spef; done
endif
	$(ARRAY_ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(ARRAY_ECO_SCRIPTS)/array_eco_repair.tcl \
	  RUN_LOG_NAME_STEM=6_eco_1_repair
	$(ARRAY_ECO_ORFS) CORNERS=fast run RUN_SCRIPT=$(ARRAY_ECO_SCRIPTS)/array_eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_eco_2_hold_fast ECO_INPUT=6_eco_1_repair.odb ECO_OUTPUT=6_eco_2_hold_fast.odb \
	  ECO_SDC=6_routed.sdc ECO_STAGE=fast
	$(ARRAY_ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(ARRAY_ECO_SCRIPTS)/array_eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_eco_3_hold_slow ECO_INPUT=6_eco_2_hold_fast.odb ECO_OUTPUT=6_eco_3_hold_slow.odb \
	  ECO_SDC=6_routed.sdc ECO_STAGE=slow
	cp $(ARRAY_DIR)/constraints/ifp_array_shift.sdc $(ARRAY_ECO_RESULTS)/6_shift.sdc
	$(ARRAY_ECO_ORFS) CORNERS=fast run RUN_SCRIPT=$(ARRAY_ECO_SCRIPTS)/array_eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_eco_4_hold_shift ECO_INPUT=6_eco_3_hold_slow.odb ECO_OUTPUT=6_eco_4_hold_shift.odb \
	  ECO_SDC=6_shift.sdc ECO_STAGE=shift
	$(ARRAY_ECO_ORFS) CORNERS=slow NUM_CORES=14 run RUN_SCRIPT=$(ARRAY_ECO_SCRIPTS)/array_eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_eco_5_route ECO_INPUT=6_eco_4_hold_shift.odb
	cp $(ARRAY_ECO_RESULTS)/6_1_fill.sdc $(ARRAY_ECO_RESULTS)/6_final.sdc
	$(ARRAY_ECO_ORFS) NUM_CORES=14 do-6_report do-gds
