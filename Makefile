SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

include flow/flow.mk
include flow/array.mk

.PHONY: ci model-check vectors function mutants early-tile early-array flow-ci signoff-function clean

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

early-array: array-synth
	$(SIGNOFF) run signoff/ifp_array.toml -j $(JOBS) --early $(ARRAY_RESULTS)/1_synth.v

# CI
flow-ci: tile-check-global-place tile-check-faults

ci: model-check function flow-ci early-tile early-array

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
