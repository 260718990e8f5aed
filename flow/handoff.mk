# HAND-OFF
# The views that chip integration takes, written from the final database of each level: GDS, LEF, Liberty and SPEF
# at each corner, netlists with and without supply pins, the mean clock arrival, SDC by mode and the UPF. The tile's
# LEF and Liberty are its abstract.
HANDOFF ?= $(ARRAY_DIR)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = fast typ slow
ARRAY_FINAL ?= $(ARRAY_WORK)/results/ihp-sg13g2/ifp_array/eco3
# An earlier stage's database can stand in for a trial of the views (HANDOFF_STAGE=4_cts). Without a SPEF of its own
# the views then rest on placement parasitics.
HANDOFF_STAGE ?= 6_final

HANDOFF_FINAL_ifp_tile = $(TILE_FINAL)
HANDOFF_FINAL_ifp_array = $(ARRAY_FINAL)
HANDOFF_VIEWS_ifp_tile = $(HANDOFF_WORK)/ifp_tile/results/ihp-sg13g2/ifp_tile/base
HANDOFF_VIEWS_ifp_array = $(HANDOFF_WORK)/ifp_array/results/ihp-sg13g2/ifp_array/base
HANDOFF_SDC_ifp_tile = ifp_tile.sdc ifp_tile_shift.sdc ifp_tile_ports.sdc ifp_tile_scan.sdc
HANDOFF_SDC_ifp_array = ifp_array.sdc ifp_array_off.sdc ifp_array_shift.sdc ifp_array_ports.sdc ifp_array_scan.sdc
# The off mode has the functional mode's port budgets and gets no views of its own.
HANDOFF_MODES_ifp_tile = func:ifp_tile.sdc shift:ifp_tile_shift.sdc
HANDOFF_MODES_ifp_array = func:ifp_array.sdc shift:ifp_array_shift.sdc

# Slow and fast scale the extracted capacitance by 1.12 and 0.88, the corners of sign-off's own parasitics.
HANDOFF_CAP_slow = 1.12
HANDOFF_CAP_typ = 1
HANDOFF_CAP_fast = 0.88

.PHONY: handoff handoff-ifp_tile handoff-ifp_array handoff-views-ifp_tile handoff-views-ifp_array
.PHONY: handoff-check handoff-check-ifp_tile handoff-check-ifp_array
.PHONY: handoff-check-negative-ifp_tile handoff-check-negative-ifp_array handoff-check-negative-tie-ifp_array

# VIEWS
# One OpenROAD session for each corner and mode, with that corner's SPEF and the mode's own SDC, so that every
# Liberty view keeps its own clock-to-output and case analysis. The SDC copies keep the driving cell off the clock
# port, because the timing model would count it into every arc. The session's log pipes through tee, so the views are
# tested for instead of its status.
handoff-views-ifp_tile handoff-views-ifp_array: handoff-views-%:
	test -f $(HANDOFF_FINAL_$*)/$(HANDOFF_STAGE).odb
	rm -rf $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF_VIEWS_$*) $(HANDOFF_WORK)/$*/constraints
	cp $(HANDOFF_FINAL_$*)/$(HANDOFF_STAGE).odb $(HANDOFF_VIEWS_$*)/
	cp $(addprefix constraints/,$(HANDOFF_SDC_$*)) $(HANDOFF_WORK)/$*/constraints/
	sed -i 's/\[all_inputs\]/[all_inputs -no_clocks]/' $(HANDOFF_WORK)/$*/constraints/$*_ports.sdc
	grep -q 'set_driving_cell .*\[all_inputs -no_clocks\]' $(HANDOFF_WORK)/$*/constraints/$*_ports.sdc
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  if [ -f $(HANDOFF_FINAL_$*)/$(HANDOFF_STAGE).spef ]; then \
	    case $$corner in slow) scale=$(HANDOFF_CAP_slow);; fast) scale=$(HANDOFF_CAP_fast);; *) scale=$(HANDOFF_CAP_typ);; esac; \
	    grep -q '^\*C_UNIT 1 PF$$' $(HANDOFF_FINAL_$*)/$(HANDOFF_STAGE).spef; \
	    sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(HANDOFF_FINAL_$*)/$(HANDOFF_STAGE).spef \
	      > $(HANDOFF_VIEWS_$*)/$*_$$corner.spef; \
	    cp $(HANDOFF_VIEWS_$*)/$*_$$corner.spef $(HANDOFF_VIEWS_$*)/$(HANDOFF_STAGE).spef; \
	  fi; \
	  for pair in $(HANDOFF_MODES_$*); do \
	    mode=$${pair%%:*}; \
	    echo "source $(HANDOFF_WORK)/$*/constraints/$${pair#*:}" > $(HANDOFF_VIEWS_$*)/$(HANDOFF_STAGE).sdc; \
	    $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ARRAY_DIR)/flow/$*/config.mk WORK_HOME=$(HANDOFF_WORK)/$* \
	      CONSTRAINTS_DIR=$(HANDOFF_WORK)/$*/constraints TILE_VIEWS=$(TILE_VIEWS) NUM_CORES=4 CORNERS=$$corner \
	      ABSTRACT_SOURCE=$(HANDOFF_STAGE) run RUN_SCRIPT=$(ARRAY_DIR)/scripts/handoff_views.tcl \
	      RUN_LOG_NAME_STEM=views_$${mode}_$$corner; \
	    mv $(HANDOFF_VIEWS_$*)/$*_$$corner.lib $(HANDOFF_VIEWS_$*)/$*_$${mode}_$$corner.lib; \
	    sed "s/^/$$mode /" $(HANDOFF_VIEWS_$*)/$*_$${corner}_clock.txt > $(HANDOFF_VIEWS_$*)/$*_$${mode}_$${corner}_clock.txt; \
	    rm $(HANDOFF_VIEWS_$*)/$*_$${corner}_clock.txt; \
	    test -s $(HANDOFF_VIEWS_$*)/$*_$${mode}_$$corner.lib; \
	  done; \
	done
	test -s $(HANDOFF_VIEWS_$*)/$*.lef
	test -s $(HANDOFF_VIEWS_$*)/$*_pg.v

# COLLECTION
# The array's flow merges the tile's and the SRAMs' GDS into its own, and the load check looks for those cells.
handoff-ifp_tile handoff-ifp_array: handoff-%: handoff-views-%
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	cp $(HANDOFF_FINAL_$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(HANDOFF_VIEWS_$*)/$*.lef $(HANDOFF_VIEWS_$*)/$*.v $(HANDOFF_VIEWS_$*)/$*_pg.v $(HANDOFF)/$*/
	cp $(HANDOFF_VIEWS_$*)/$*_*.lib $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$*)/$*_$(corner).spef) $(HANDOFF)/$*/
	cat $(HANDOFF_VIEWS_$*)/$*_*_clock.txt > $(HANDOFF)/$*/$*_clock.txt
	cp $(addprefix constraints/,$(HANDOFF_SDC_$*)) $(HANDOFF)/$*/
	if [ $* = ifp_array ]; then cp upf/ifp_array.upf $(HANDOFF)/$*/; fi
	ls -l $(HANDOFF)/$*

handoff: handoff-ifp_tile handoff-ifp_array

# LOAD CHECK
# Each level's views as a chip flow reads them, in the functional and the shift mode. The functional SDC creates
# axil_aclk from a pin inside the array, so the chip defines it at the array's pin instead.
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py
HANDOFF_CHECK_ifp_tile = $(HANDOFF_CHECK) ifp_tile --views $(HANDOFF)/ifp_tile --modes $(HANDOFF_MODES_ifp_tile) \
  --gds-cells RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_CHECK_ifp_array = $(HANDOFF_CHECK) ifp_array --views $(HANDOFF)/ifp_array --modes $(HANDOFF_MODES_ifp_array) \
  --boundary 'create_generated_clock -name axil_aclk -source [get_ports clk] -divide_by 2 [get_ports axil_aclk]' \
  --gds-cells ifp_tile RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

handoff-check-ifp_tile handoff-check-ifp_array: handoff-check-%:
	$(HANDOFF_CHECK_$*) --work $(HANDOFF_WORK)/check_$*

# Each negative run loads a copy of the LEF with one signal pin removed and must fail. It waits for the intact run,
# so that a failure of the intact views is never taken for the expected one.
handoff-check-negative-ifp_tile handoff-check-negative-ifp_array: handoff-check-negative-%: handoff-check-%
	! $(HANDOFF_CHECK_$*) --work $(HANDOFF_WORK)/check_$*_negative --negative

# The array's constant response outputs pass without an arc only because a tie cell drives them, so a copy of the
# netlist with one of those tie cells disconnected must fail as well.
handoff-check-negative-tie-ifp_array: handoff-check-ifp_array
	! $(HANDOFF_CHECK_ifp_array) --work $(HANDOFF_WORK)/check_ifp_array_negative_tie --negative-tie

handoff-check:
	status=0; \
	$(MAKE) handoff-check-negative-ifp_tile || status=1; \
	$(MAKE) handoff-check-negative-ifp_array || status=1; \
	$(MAKE) handoff-check-negative-tie-ifp_array || status=1; \
	exit $$status
