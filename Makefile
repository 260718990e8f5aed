SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

include flow/flow.mk
include flow/array.mk

.PHONY: ci model-check vectors function mutants early-tile early-array array-views flow-ci tile-check-floorplan-global-place-faults clean

# MODEL
model-check:
	$(PYTHON) model/ifp_model.py check
	$(PYTHON) tests/model/test_model.py

vectors:
	$(PYTHON) model/ifp_model.py vectors tests/cases

# FUNCTION
function:
	$(SIGNOFF) run signoff/ifp_array.toml -j $(JOBS) --only lock,design,bench --out build/signoff/ifp_array.function
	$(SIGNOFF) run signoff/ifp_tile.toml -j $(JOBS) --only lock,design,bench --out build/signoff/ifp_tile.function

mutants:
	$(SIGNOFF) run signoff/ifp_array.toml -j $(JOBS) --only mutants --out build/signoff/ifp_array.mutants

# EARLY SIGN-OFF
early-tile: tile-global-place
	$(SIGNOFF) run signoff/ifp_tile.toml -j $(JOBS) --early $(TILE_RESULTS)/3_3_place_gp.odb

# The top's synthesis reads the views of the placed tile.
array-views: tile-place
	$(MAKE) array-tile-abstract

early-array:
	$(SIGNOFF) run signoff/ifp_array.toml -j $(JOBS) --early $(ARRAY_RESULTS)/1_2_yosys.v

# STAGE STAMPS
TILE_SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/scripts/synthesis.tcl "flow/ifp_tile/config.mk:\# FLOORPLAN"
TILE_REST_INPUTS = "flow/ifp_tile/config.mk:\# CLOCK TREE" $(sort $(wildcard flow/ifp_tile/*.tcl constraints/ifp_tile*.sdc)) \
  $(addprefix flow/scripts/,post_floorplan.tcl scan_replace.tcl cut_rows.tcl tracks.tcl routing_layers.tcl)

.PHONY: tile-stamp
tile-stamp:
	scripts/stage_stamp.sh build/ifp_tile ihp-sg13g2/ifp_tile/base --synth $(TILE_SYNTH_INPUTS) --rest $(TILE_REST_INPUTS)

tile-synth tile-floorplan tile-global-place tile-place: tile-stamp

# CI
tile-check-floorplan-global-place-faults: tile-global-place
	set -e; for fault in $(TILE_FLOORPLAN_FAULTS); do \
	  openroad -python -exit scripts/check_floorplan.py --odb $(TILE_RESULTS)/3_3_place_gp.odb \
	    --config flow/ifp_tile/config.mk --max-utilization 60 --global-placement --plant $$fault; \
	done

flow-ci: tile-check-global-place tile-check-faults tile-check-floorplan-global-place tile-check-floorplan-global-place-faults

ci: model-check function mutants flow-ci early-tile array-views array-synth early-array

clean:
	rm -rf build/signoff build/ifp_tile build/ifp_array

# OWN CHECKS
.PHONY: reset-sim power-sim clamp-check own-checks-rtl

reset-sim:
	tests/reset/run.sh

power-sim:
	tests/power/run.sh

clamp-check: array-synth
	$(PYTHON) scripts/check_clamps.py $(ARRAY_RESULTS)/1_2_yosys.v

own-checks-rtl: reset-sim power-sim
