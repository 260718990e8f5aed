FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_WORK ?= $(PROJECT_DIR)/build/ifp_tile
TILE_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/ifp_tile/base
TILE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/ifp_tile/config.mk WORK_HOME=$(TILE_WORK)
TILE_FAULTS = unmatched unconstrained macro supply grid
TILE_FLOORPLAN_FAULTS = turned_macro routing_layer open_halo east_pin plain_flop

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-clean
.PHONY: tile-check-global-place tile-check-faults
.PHONY: tile-check-floorplan-global-place
.PHONY: tile-report-paths tile-report-congestion tile-image

# TILE FLOW
tile-synth:
	$(TILE_ORFS) synth

tile-floorplan:
	$(TILE_ORFS) floorplan

tile-global-place:
	$(TILE_ORFS) $(TILE_RESULTS)/3_3_place_gp.odb

tile-place:
	$(TILE_ORFS) place

tile-clean:
	rm -rf $(TILE_WORK)

# TILE CHECKS
tile-check-global-place: tile-global-place
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_global_place.tcl RUN_LOG_NAME_STEM=check_global_place

tile-check-faults: tile-global-place
	set -e; for fault in $(TILE_FAULTS); do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_global_place.tcl \
	    RUN_LOG_NAME_STEM=check_fault_$$fault PLANT_FAULT=$$fault; \
	done

tile-check-floorplan-global-place: tile-global-place
	openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py --odb $(TILE_RESULTS)/3_3_place_gp.odb \
	  --config $(PROJECT_DIR)/flow/ifp_tile/config.mk --max-utilization 60 --global-placement

# TILE REPORTS
tile-report-paths: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths \
	  REPORT_DATABASE=3_place.odb REPORT_SDC=3_place.sdc REPORT_PATHS=20

tile-report-congestion: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  REPORT_DATABASE=3_place.odb REPORT_SDC=3_place.sdc

tile-image: tile-place
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(TILE_RESULTS)/3_place.odb IMAGE_WIDTH=800 \
	  IMAGE_FILE=$(PROJECT_DIR)/runs/img/ifp_tile_place.png openroad -no_splash -gui $(PROJECT_DIR)/flow/scripts/save_layout_image.tcl
	convert $(PROJECT_DIR)/runs/img/ifp_tile_place.png -colors 16 -strip $(PROJECT_DIR)/runs/img/ifp_tile_place.png

# TILE BACK END
# The back end runs on six threads from the placed database. Placement keeps the thread count of its configuration.
TILE_BACKEND = $(TILE_ORFS) NUM_CORES=6
TILE_STAGE_REPORT = $(TILE_BACKEND) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_stage.tcl

.PHONY: tile-cts tile-grt tile-route tile-final tile-gds
.PHONY: tile-report-cts tile-report-grt tile-report-route tile-route-image

tile-cts: tile-place
	$(TILE_BACKEND) cts

tile-report-cts: tile-cts
	$(TILE_STAGE_REPORT) RUN_LOG_NAME_STEM=report_cts REPORT_DATABASE=4_cts.odb REPORT_SDC=4_cts.sdc \
	  REPORT_PARASITICS=placement

tile-grt: tile-cts
	$(TILE_BACKEND) grt

tile-report-grt: tile-grt
	$(TILE_STAGE_REPORT) RUN_LOG_NAME_STEM=report_grt REPORT_DATABASE=5_1_grt.odb REPORT_SDC=5_1_grt.sdc \
	  REPORT_PARASITICS=global_route

tile-route: tile-grt
	$(TILE_BACKEND) route

tile-report-route: tile-route
	$(TILE_STAGE_REPORT) RUN_LOG_NAME_STEM=report_route REPORT_DATABASE=5_route.odb REPORT_SDC=5_route.sdc \
	  REPORT_PARASITICS=extracted

tile-final: tile-route
	$(TILE_BACKEND) finish

tile-gds: tile-final
	$(TILE_BACKEND) gds

tile-route-image: tile-final
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(TILE_RESULTS)/6_final.odb IMAGE_WIDTH=800 IMAGE_ROUTING=1 \
	  IMAGE_FILE=$(PROJECT_DIR)/runs/img/ifp_tile_route.png openroad -no_splash -gui $(PROJECT_DIR)/flow/scripts/save_layout_image.tcl
	convert $(PROJECT_DIR)/runs/img/ifp_tile_route.png -colors 16 -strip $(PROJECT_DIR)/runs/img/ifp_tile_route.png

# TILE ECO
# The ECO runs on a copy of a routed variant and leaves its result in a variant of its own, where the flow's final
# report and GDS steps run unchanged.
# ECO_SPEF_DIR may name sign-off's parasitics of the same database, one CORNER_*.spef for each corner, in place of
# the ECO's own extraction. ECO_SETUP_BUFFER_SLEW (ns), when given, buffers the slowest driver on each path that setup
# repair leaves under its margin.
ECO_CONFIG ?= $(PROJECT_DIR)/flow/ifp_tile/config.mk
ECO_DESIGN ?= ifp_tile
ECO_WORK ?= $(TILE_WORK)
ECO_SOURCE_VARIANT ?= base
ECO_VARIANT ?= eco
ECO_CORNERS ?= slow fast
ECO_SPEF_DIR ?=
ECO_SOURCE = $(ECO_WORK)/results/ihp-sg13g2/$(ECO_DESIGN)/$(ECO_SOURCE_VARIANT)
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/$(ECO_DESIGN)/$(ECO_VARIANT)
ECO_FOLDERS = $(foreach kind,results logs reports objects,$(ECO_WORK)/$(kind)/ihp-sg13g2/$(ECO_DESIGN)/$(ECO_VARIANT))
ECO_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
           NUM_CORES=4

.PHONY: tile-eco tile-eco-run

# A round is skipped when its result exists and its stamp matches: the content of its source database, the ECO's
# scripts and configuration, any given parasitics, and the values of every ECO_ variable.
ECO_STAMP_INPUTS = $(ECO_SOURCE)/6_final.odb $(sort $(wildcard $(PROJECT_DIR)/flow/scripts/eco*.tcl)) $(ECO_CONFIG) \
                   $(if $(ECO_SPEF_DIR),$(foreach corner,$(ECO_CORNERS),$(wildcard $(ECO_SPEF_DIR)/$(corner)_*.spef)))
ECO_STAMP_VALUES = $(foreach var,$(sort $(filter-out ECO_STAMP_%,$(filter ECO_%,$(.VARIABLES)))),$(var)=$($(var)))

tile-eco:
	test -f $(ECO_SOURCE)/6_final.odb
	stamp=$$( (sha256sum $(ECO_STAMP_INPUTS) | cut -d' ' -f1; echo '$(ECO_STAMP_VALUES)') | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco_stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "tile-eco: $(ECO_VARIANT) stands for its inputs"; \
	else \
	  $(MAKE) tile-eco-run && echo $$stamp > $(ECO_RESULTS)/eco_stamp; \
	fi

tile-eco-run:
	test -n "$(ECO_VARIANT)" -a "$(ECO_VARIANT)" != "$(ECO_SOURCE_VARIANT)"
	test -f $(ECO_SOURCE)/6_final.odb
	rm -rf $(ECO_FOLDERS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/6_routed.odb
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_routed.sdc
ifeq ($(ECO_SPEF_DIR),)
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract
else
	for corner in $(ECO_CORNERS); do cp $(ECO_SPEF_DIR)/$${corner}_*.spef $(ECO_RESULTS)/6_routed_$$corner.spef; done
endif
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

# TILE DIODE ROUND
# A round on the routed tile (flow/scripts/tile_diode_round.tcl), in a variant of its own: a clock buffer in front of
# the clock sinks more than TILE_CLOCK_WINDOW (ns, at slow) ahead of the latest, one beside the clock sinks over
# TILE_CLOCK_SLEW (ns, at slow), diodes in front of the bank inputs, and one beside each gate of a
# tile input or a bank output. It stands while its source database, script, configuration and settings are
# unchanged. A last ECO round repairs the slew that the diodes' wires add.
TILE_ROUND_SOURCE ?= eco3
TILE_ROUND_VARIANT ?= diodes
TILE_DIODE ?= sg13g2_antennanp A
TILE_CLOCK_BUFFER ?= sg13g2_buf_8
TILE_CLOCK_SLEW ?= 0.15
# Wider than the leaves' spread below the latest sink, about 0.51 ns at slow with the 5% late derate on tile-r8,
# and narrower than the 0.63 ns of the register that its tree hung on a branch buffer.
TILE_CLOCK_WINDOW ?= 0.55
# A flop input whose driver the routed wire joins only through Metal5 (ratio 200.9 in the strict deck, tile-r7).
TILE_DIODE_GATES ?= u_banks.port_b_data*1*26*/D
# Bank pins of one net within this distance (um) of a diode's pin share it.
TILE_BANK_DIODE_SHARE ?= 20
TILE_ROUND_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/ifp_tile/$(TILE_ROUND_VARIANT)
TILE_ROUND_INPUTS = $(TILE_WORK)/results/ihp-sg13g2/ifp_tile/$(TILE_ROUND_SOURCE)/6_final.odb \
  $(PROJECT_DIR)/flow/scripts/tile_diode_round.tcl $(PROJECT_DIR)/flow/ifp_tile/config.mk
TILE_ROUND_SETTINGS = $(TILE_DIODE) $(TILE_CLOCK_BUFFER) $(TILE_CLOCK_SLEW) $(TILE_CLOCK_WINDOW) $(TILE_DIODE_GATES) \
  $(TILE_BANK_DIODE_SHARE)

.PHONY: tile-diode-round tile-diode-round-run
tile-diode-round:
	stamp=$$(set -o pipefail; (sha256sum $(TILE_ROUND_INPUTS) | cut -d' ' -f1 && echo '$(TILE_ROUND_SETTINGS)') | \
	  sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(TILE_ROUND_RESULTS)/6_final.gds ] && [ "$$(cat $(TILE_ROUND_RESULTS)/round_stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "tile-diode-round: $(TILE_ROUND_VARIANT) stands for its inputs"; \
	else \
	  $(MAKE) tile-diode-round-run ECO_SOURCE_VARIANT=$(TILE_ROUND_SOURCE) ECO_VARIANT=$(TILE_ROUND_VARIANT) && \
	  echo $$stamp > $(TILE_ROUND_RESULTS)/round_stamp; \
	fi

tile-diode-round-run:
	test -f $(ECO_SOURCE)/6_final.odb
	rm -rf $(ECO_FOLDERS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/6_routed.odb
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_routed.sdc
	cp $(ECO_SOURCE)/6_final.spef $(ECO_RESULTS)/6_routed.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/tile_diode_round.tcl RUN_LOG_NAME_STEM=6_diodes \
	  TILE_DIODE='$(TILE_DIODE)' TILE_CLOCK_BUFFER=$(TILE_CLOCK_BUFFER) TILE_CLOCK_SLEW=$(TILE_CLOCK_SLEW) \
	  TILE_CLOCK_WINDOW=$(TILE_CLOCK_WINDOW) \
	  TILE_DIODE_GATES='$(TILE_DIODE_GATES)' TILE_BANK_DIODE_SHARE=$(TILE_BANK_DIODE_SHARE)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
