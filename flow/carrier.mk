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
