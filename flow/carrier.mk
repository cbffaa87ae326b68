# Carrier partition stages, run by ORFS in build/carrier

FLOW_HOME ?= /opt/orfs/flow
CARRIER_WORK = $(CURDIR)/build/carrier
CARRIER_RESULTS = $(CARRIER_WORK)/results/asap7/carrier/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and SDF and ICG cells are placed by script only.
CARRIER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS chains its stages through files that it copies on the way, so it runs
# one job at a time even when CI runs several targets side by side.
CARRIER_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/carrier/config.mk \
  WORK_HOME=$(CARRIER_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(CARRIER_DONT_USE)"

# Database that CI judges early, and the floorplan check run on it
CARRIER_EARLY = $(CARRIER_RESULTS)/3_3_place_gp.odb
CARRIER_FLOORPLAN_CHECK = ODB_FILE=$(CARRIER_EARLY) openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: carrier-synth carrier-floorplan carrier-gpl carrier-place carrier-check carrier-clean

carrier-synth:
	$(CARRIER_FLOW) synth
	python3 flow/common/cell_count.py $(CARRIER_RESULTS)/1_2_yosys.v carrier

carrier-floorplan:
	$(CARRIER_FLOW) floorplan

carrier-gpl:
	$(CARRIER_FLOW) floorplan
	$(CARRIER_FLOW) 3_3_place_gp

carrier-place:
	$(CARRIER_FLOW) place

carrier-check:
	ODB_FILE=$(CARRIER_RESULTS)/3_place.odb openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl

carrier-clean:
	rm -rf $(CARRIER_WORK)

# Clock tree, routing and the final database with its GDS
# Hold and slew at the fast corner are repaired after global routing
# (flow/common/fast_eco.tcl), so that detailed routing runs once.
.PHONY: carrier-cts carrier-grt carrier-eco carrier-route carrier-final carrier-views

carrier-cts:
	$(CARRIER_FLOW) cts

carrier-grt:
	$(CARRIER_FLOW) grt

carrier-eco: carrier-grt
	$(CARRIER_FLOW) CORNERS=fast ECO_STAGE=grt RUN_SCRIPT=$(CURDIR)/flow/common/fast_eco.tcl RUN_LOG_NAME_STEM=5_1_fast_eco run

carrier-route: carrier-eco
	$(CARRIER_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed database is repaired by threshold-voltage swaps only, as at the
# top (flow/common/vt_eco.tcl): a slow-corner setup pass that writes the
# setup guard, then a fast-corner hold pass that keeps it. A swap keeps the
# cell's footprint, so no wire changes. Carrier run 7's routed round with
# hold buffers instead stood at 534 router violations for 64 passes and was
# dropped. The final report and GDS are made again from the result.
CARRIER_VT_ECO = RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl ECO_SETUP_GUARD=$(CARRIER_RESULTS)/6_setup_guard.txt
carrier-final: carrier-route
	$(CARRIER_FLOW) finish
	$(MAKE) carrier-vt-eco

.PHONY: carrier-vt-eco
carrier-vt-eco:
	$(CARRIER_FLOW) CORNERS=slow VT_ECO_MODE=setup $(CARRIER_VT_ECO) RUN_LOG_NAME_STEM=6_0_vt_setup run
	$(CARRIER_FLOW) CORNERS=fast VT_ECO_MODE=hold $(CARRIER_VT_ECO) RUN_LOG_NAME_STEM=6_0_vt_hold run
	$(CARRIER_FLOW) do-6_report do-gds

# Hand-off views
# LEF, GDS, netlist, SPEF, scan chains and one Liberty file a corner, each
# corner in a session of its own. The partition's d4 insertion at each
# corner goes into sdc/snowbell_carrier_d4.sdc, which is committed.
CARRIER_VIEWS = $(CARRIER_WORK)/views

carrier-views:
	mkdir -p $(CARRIER_VIEWS)
	CARRIER_DB=$(CARRIER_RESULTS)/6_final.odb LEF_FILE=$(CARRIER_VIEWS)/carrier.lef \
	  openroad -no_init -exit flow/carrier/abstract.tcl
	for corner in slow:WC fast:BC typical:TC; do \
	  libs=$$(cd /tmp && $(CARRIER_FLOW) -s print-$${corner#*:}_NLDM_LIB_FILES | sed 's/^[^:]*: //'); \
	  CARRIER_DB=$(CARRIER_RESULTS)/6_final.odb CARRIER_SPEF=$(CARRIER_RESULTS)/6_final.spef \
	    CORNER_NAME=$${corner%:*} CORNER_LIBS="$$libs" LIB_FILE=$(CARRIER_VIEWS)/carrier_$${corner%:*}.lib \
	    INSERTION_FILE=$(CARRIER_VIEWS)/carrier_$${corner%:*}_d4.tcl \
	    openroad -no_init -exit flow/carrier/views.tcl || exit 1; \
	done
	python3 flow/carrier/insertion_table.py $(CARRIER_VIEWS) sdc/snowbell_carrier_d4.sdc
	cp $(CARRIER_RESULTS)/6_final.gds $(CARRIER_VIEWS)/carrier.gds
	cp $(CARRIER_RESULTS)/6_final.v $(CARRIER_VIEWS)/carrier.v
	cp $(CARRIER_RESULTS)/6_final.spef $(CARRIER_VIEWS)/carrier.spef
	cp $(CARRIER_RESULTS)/scan_chains.txt $(CARRIER_VIEWS)/scan_chains.txt

# One stage again without remaking the stages before it, after a change that
# only that stage reads (for example: make carrier-do-cts)
carrier-do-%:
	$(CARRIER_FLOW) do-$*
