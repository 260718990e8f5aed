SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

include flow/flow.mk
include flow/array.mk

.PHONY: ci model-check vectors function proofs unit-bench tile-unit mutants early-tile early-array array-views flow-ci tile-check-floorplan-global-place-faults clean

# MODEL
model-check:
	$(PYTHON) model/ifp_model.py check
	$(PYTHON) tests/model/test_model.py

vectors:
	$(PYTHON) model/ifp_model.py vectors tests/cases

# FUNCTION
function:
	$(SIGNOFF) run signoff/ifp_array.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/ifp_array.function
	$(SIGNOFF) run signoff/ifp_tile.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/ifp_tile.function

# The proofs behind the hold exception on the window answers and the clk copies of the configuration registers,
# each with its negative task.
proofs:
	tests/formal/run.sh

mutants:
	$(SIGNOFF) run signoff/ifp_array.toml -j $(JOBS) --only mutants --out build/signoff/ifp_array.mutants

# The top's unit bench: internal timing of the crossings, each assertion with its negative run.
unit-bench:
	tests/top/run.sh

# The tile alone against the model, at the built MULTS and at the widest.
tile-unit:
	tests/tile/run_tile_unit.sh 5
	tests/tile/run_tile_unit.sh 8

# EARLY SIGN-OFF
early-tile: tile-global-place
	$(SIGNOFF) run signoff/ifp_tile.toml -j $(JOBS) --early $(TILE_RESULTS)/3_3_place_gp.odb

# The top's synthesis reads the views of the placed tile.
array-views: tile-place
	$(MAKE) array-tile-abstract

early-array:
	$(SIGNOFF) run signoff/ifp_array.toml -j $(JOBS) --early $(ARRAY_RESULTS)/1_2_yosys.v

# STAGE STAMPS
include flow/ifp_tile/rtl.mk
TILE_SYNTH_INPUTS = $(foreach unit,$(TILE_RTL),rtl/$(unit).sv) flow/ifp_tile/rtl.mk flow/scripts/synthesis.tcl "flow/ifp_tile/config.mk:\# FLOORPLAN"
TILE_REST_INPUTS = "flow/ifp_tile/config.mk:\# CLOCK TREE" $(sort $(wildcard flow/ifp_tile/*.tcl constraints/ifp_tile*.sdc)) \
  $(addprefix flow/scripts/,post_floorplan.tcl scan_replace.tcl cut_rows.tcl tracks.tcl routing_layers.tcl)

.PHONY: tile-stamp
tile-stamp:
	scripts/stage_stamp.sh $(TILE_WORK) ihp-sg13g2/ifp_tile/base --synth $(TILE_SYNTH_INPUTS) --rest $(TILE_REST_INPUTS)

tile-synth tile-floorplan tile-global-place tile-place: tile-stamp

# CI
tile-check-floorplan-global-place-faults: tile-global-place
	set -e; for fault in $(TILE_FLOORPLAN_FAULTS); do \
	  openroad -python -exit scripts/check_floorplan.py --odb $(TILE_RESULTS)/3_3_place_gp.odb \
	    --config flow/ifp_tile/config.mk --max-utilization 60 --global-placement --plant $$fault; \
	done

flow-ci: tile-check-global-place tile-check-faults tile-check-floorplan-global-place tile-check-floorplan-global-place-faults

ci: model-check function proofs unit-bench tile-unit antenna-deck-test mutants flow-ci early-tile array-views array-synth early-array

clean:
	rm -rf build/signoff build/ifp_tile build/ifp_array

# OWN CHECKS
# The checks that sign-off does not make. The RTL runs need no layout. The final runs read the views that sign-off
# wrote of each level (its netlist with the antenna diodes and its SPEF per corner), so they follow make signoff-tile
# and signoff-array. Each negative run damages a copy and must fail, and waits for its own intact run, so that a
# failure on the intact design is never taken for the expected one. Run with -k, a failing check then stops only
# its own negative run.
.PHONY: reset-sim power-sim clamp-check own-checks-rtl
.PHONY: scan-sim-final reset-sim-final power-sim-final clamp-check-final flat-timing flat-clock outline-check
.PHONY: own-checks-final own-checks-final-negative flat-timing-slow flat-timing-fast
.PHONY: scan-sim-final-negative reset-sim-final-negative power-sim-final-negative clamp-check-final-negative
.PHONY: flat-timing-negative flat-clock-negative outline-check-negative
.PHONY: antenna-check antenna-deck-test
.PHONY: antenna-tile-pins

reset-sim:
	tests/reset/run.sh

power-sim:
	tests/power/run.sh

clamp-check: array-synth
	$(PYTHON) scripts/check_clamps.py $(ARRAY_RESULTS)/1_2_yosys.v

own-checks-rtl: reset-sim power-sim

SIGNOFF_TOP = build/signoff/ifp_array
SIGNOFF_TILE = build/signoff/ifp_tile
FINAL_TOP = $(SIGNOFF_TOP)/layout/final.v
FINAL_TILE = $(SIGNOFF_TILE)/layout/final.v
FLAT_VIEWS = --top-netlist $(FINAL_TOP) --tile-netlist $(FINAL_TILE) \
             --top-spef '$(SIGNOFF_TOP)/parasitics/{corner}.spef' --tile-spef '$(SIGNOFF_TILE)/parasitics/{corner}.spef' \
             --top-sdc '$(SIGNOFF_TOP)/timing/{mode}/{corner}/effective.sdc'
CHECKS = $(CURDIR)/build/own_checks

scan-sim-final:
	BUILD_DIR=$(CHECKS)/scan tests/scan/run.sh $(FINAL_TOP) $(FINAL_TILE)

reset-sim-final:
	BUILD_DIR=$(CHECKS)/reset tests/reset/run.sh $(FINAL_TOP) $(FINAL_TILE)

power-sim-final:
	BUILD_DIR=$(CHECKS)/power tests/power/run.sh $(FINAL_TOP) $(FINAL_TILE)

clamp-check-final:
	$(PYTHON) scripts/check_clamps.py --work $(CHECKS)/clamps $(FINAL_TOP)

flat-timing-slow flat-timing-fast: flat-timing-%:
	$(PYTHON) scripts/flat_timing.py $* func shift $(FLAT_VIEWS) --work $(CHECKS)/flat_$*

flat-timing: flat-timing-slow flat-timing-fast

flat-clock:
	$(PYTHON) scripts/clock_tree.py $(FLAT_VIEWS) --work $(CHECKS)/clock

outline-check:
	openroad -python -exit scripts/check_outline.py

# The kit's antenna rules in their strict form on the merged GDS, tiles and SRAMs included, since sign-off's antenna
# check sees each tile as its abstract. ANTENNA_GDS and ANTENNA_TOP can name another layout, such as the tile's.
ANTENNA_GDS ?= $(ARRAY_WORK)/results/ihp-sg13g2/ifp_array/eco3/6_final.gds
ANTENNA_TOP ?= ifp_array
ANTENNA_THREADS ?= 4

antenna-check:
	$(PYTHON) tests/antenna/check.py $(ANTENNA_GDS) --top $(ANTENNA_TOP) --work $(CHECKS)/antenna_$(ANTENNA_TOP) \
	  --threads $(ANTENNA_THREADS)

antenna-deck-test:
	BUILD_DIR=$(CHECKS)/antenna_cases PYTHON=$(PYTHON) tests/antenna/run.sh

# The tile's GDS with a 1,500 um wire and no diode on each input of its abstract, against the same deck. The tile's
# abstract has no antenna values, so the top's flow never sees the gate behind an input, and the top joins wires of
# over 1 mm to the north tiles' inputs.
TILE_PINS_GDS ?= $(TILE_FINAL)/6_final.gds
TILE_PINS_LEF ?= $(TILE_VIEWS)/ifp_tile.lef

antenna-tile-pins:
	$(PYTHON) tests/antenna/tile_pins.py $(TILE_PINS_GDS) $(TILE_PINS_LEF) --work $(CHECKS)/antenna_tile_pins \
	  --threads $(ANTENNA_THREADS)

own-checks-final: scan-sim-final reset-sim-final power-sim-final clamp-check-final flat-timing flat-clock outline-check

# NEGATIVE RUNS
scan-sim-final-negative: scan-sim-final
	! BUILD_DIR=$(CHECKS)/scan_negative tests/scan/run.sh --negative $(FINAL_TOP) $(FINAL_TILE)

reset-sim-final-negative: reset-sim-final
	! BUILD_DIR=$(CHECKS)/reset_negative tests/reset/run.sh --negative $(FINAL_TOP) $(FINAL_TILE)

power-sim-final-negative: power-sim-final
	! BUILD_DIR=$(CHECKS)/power_negative tests/power/run.sh --negative $(FINAL_TOP) $(FINAL_TILE)
	! BUILD_DIR=$(CHECKS)/power_reset_negative tests/power/run.sh --negative-reset $(FINAL_TOP) $(FINAL_TILE)

clamp-check-final-negative: clamp-check-final
	! $(PYTHON) scripts/check_clamps.py --negative --work $(CHECKS)/clamps_negative $(FINAL_TOP)

flat-timing-negative: flat-timing-fast
	! $(PYTHON) scripts/flat_timing.py fast func $(FLAT_VIEWS) --work $(CHECKS)/flat_negative --negative

flat-clock-negative: flat-clock
	! $(PYTHON) scripts/clock_tree.py slow $(FLAT_VIEWS) --work $(CHECKS)/clock_negative --negative

outline-check-negative: outline-check
	! openroad -python -exit scripts/check_outline.py --negative

own-checks-final-negative: scan-sim-final-negative reset-sim-final-negative power-sim-final-negative \
  clamp-check-final-negative flat-timing-negative flat-clock-negative outline-check-negative

# SIGN-OFF
# Both levels from a clean checkout to GDS, sign-off on each and the project's own checks. The tile's flow goes
# first, because the top's views and its levels check come from the routed tile. The top's flow follows it at once
# and the tile's sign-off runs after the top's, since the top takes most of the time. A failing step does not stop
# the rest, and the target fails at the end if any step failed. The tile's stages and both levels' ECO rounds stand
# when their inputs' content is unchanged, so a build that stopped resumes where it stopped.
.PHONY: signoff signoff-tile signoff-array array-views-final tile-final-eco

# Three ECO rounds: the first from the routed tile, the second with a setup margin that covers routing, and the
# third for a bank output that the ECO's own figures put under its 64 fF limit and sign-off read at 64.56 fF
# (tile-r5). A diode round (variant diodes) then puts a clock buffer in front of clock sinks far ahead of the latest
# and beside clock sinks over a slew limit, antenna diodes in front of the bank inputs and one beside each gate of a
# tile input or a bank output, and a fourth ECO round (eco4) repairs the slew that their wires add to the bank
# inputs.
tile-final-eco: tile-gds
	$(MAKE) tile-eco
	$(MAKE) tile-eco ECO_SOURCE_VARIANT=eco ECO_VARIANT=eco2 ECO_SETUP_MARGIN=0.07 ECO_SETUP_BUFFER_SLEW=0.6
	$(MAKE) tile-eco ECO_SOURCE_VARIANT=eco2 ECO_VARIANT=eco3 ECO_SETUP_MARGIN=0.07 ECO_SETUP_BUFFER_SLEW=0.6 \
	  'ECO_BUFFER_PINS=u_banks.g_bank*0*.u_bank.u_macro/A_DOUT?25?'
	$(MAKE) tile-diode-round
	$(MAKE) tile-eco ECO_SOURCE_VARIANT=diodes ECO_VARIANT=eco4 ECO_SETUP_MARGIN=0.07 ECO_SETUP_BUFFER_SLEW=0.6

signoff-tile: tile-final-eco
	$(SIGNOFF) run signoff/ifp_tile.toml -j $(JOBS)

array-views-final: tile-final-eco
	$(MAKE) array-tile-abstract

signoff-array: array-views-final
	$(MAKE) array-gds
	$(MAKE) array-eco
	$(MAKE) array-eco ARRAY_ECO_SOURCE_VARIANT=eco ARRAY_ECO_VARIANT=eco2
	$(MAKE) array-eco ARRAY_ECO_SOURCE_VARIANT=eco2 ARRAY_ECO_VARIANT=eco3 ECO_SETUP_MARGIN=0.3 ECO_SLEW_MARGIN=25 \
	  ECO_CAP_MARGIN=20
	$(SIGNOFF) run signoff/ifp_array.toml -j $(JOBS)

signoff:
	status=0; \
	$(MAKE) signoff-array || status=1; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) -k own-checks-final-negative || status=1; \
	exit $$status

include flow/handoff.mk
