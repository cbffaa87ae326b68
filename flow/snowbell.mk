# Top level stages, run by ORFS in build/snowbell

FLOW_HOME ?= /opt/orfs/flow
SNOWBELL_WORK = $(CURDIR)/build/snowbell
SNOWBELL_RESULTS = $(SNOWBELL_WORK)/results/asap7/snowbell/base
SNOWBELL_REPORTS = $(SNOWBELL_WORK)/reports/asap7/snowbell/base

# Partition views
# The partition's hand-off views from its routed database are used as soon
# as its LEF is there. Until then the top runs on a provisional abstract: the
# LEF comes from the partition's placed database once it exists, and from
# the outline and RTL ports until then. Its timing comes from the partition's
# budgets. A model written from the partition's database before routing puts
# the unbuffered clk_core net, several ns, into every arc, and one written
# after the tree gives the pins on d2 and d4 (775 of 985) no arc at all.
CARRIER_VIEW_DIR = $(CURDIR)/build/carrier/views
CARRIER_RESULTS_DIR = $(CURDIR)/build/carrier/results/asap7/carrier/base
CARRIER_PLACED = $(CARRIER_RESULTS_DIR)/3_place.odb
SNOWBELL_ABSTRACT = $(SNOWBELL_WORK)/abstract

ifneq ($(wildcard $(CARRIER_VIEW_DIR)/carrier.lef),)
CARRIER_VIEWS_USED = $(CARRIER_VIEW_DIR)
CARRIER_GDS = $(CARRIER_VIEW_DIR)/carrier.gds
SNOWBELL_PARTITION_VIEWS =
else
CARRIER_VIEWS_USED = $(SNOWBELL_ABSTRACT)
CARRIER_GDS =
SNOWBELL_PARTITION_VIEWS = snowbell-abstract
endif

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
SNOWBELL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One job at a time, as for the carrier
SNOWBELL_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/snowbell/config.mk \
  WORK_HOME=$(SNOWBELL_WORK) \
  NUM_CORES=$(SNOWBELL_NUM_CORES) \
  PARTITION_VIEWS=$(CARRIER_VIEWS_USED) \
  CARRIER_GDS=$(CARRIER_GDS) \
  DONT_USE_CELLS="$(SNOWBELL_DONT_USE)"

# Netlist that CI judges early, and the floorplan check of the placed top
SNOWBELL_EARLY = $(SNOWBELL_RESULTS)/1_2_yosys.v
SNOWBELL_FLOORPLAN_CHECK = ODB_FILE=$(SNOWBELL_RESULTS)/3_place.odb openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: snowbell-abstract snowbell-synth snowbell-floorplan snowbell-place snowbell-ir snowbell-check snowbell-picture snowbell-clean

CARRIER_VIEW_SOURCES = flow/outline.mk rtl/carrier.v flow/snowbell/provisional_abstract.tcl \
  $(wildcard $(CARRIER_PLACED)) flow/snowbell/carrier_abstract.tcl

$(SNOWBELL_ABSTRACT)/carrier.lib: $(CARRIER_VIEW_SOURCES)
	mkdir -p $(SNOWBELL_ABSTRACT)
	tclsh flow/snowbell/provisional_abstract.tcl flow/outline.mk rtl/carrier.v $(SNOWBELL_ABSTRACT)
	if [ -f $(CARRIER_PLACED) ]; then \
	  CARRIER_DB=$(CARRIER_PLACED) LEF_FILE=$(SNOWBELL_ABSTRACT)/carrier.lef \
	    openroad -no_init -exit $(CURDIR)/flow/snowbell/carrier_abstract.tcl || exit 1; \
	fi
	cp $@ $(SNOWBELL_ABSTRACT)/carrier_slow.lib
	cp $@ $(SNOWBELL_ABSTRACT)/carrier_fast.lib

snowbell-abstract: $(SNOWBELL_ABSTRACT)/carrier.lib

snowbell-synth: $(SNOWBELL_PARTITION_VIEWS)
	$(SNOWBELL_FLOW) synth
	python3 flow/common/cell_count.py $(SNOWBELL_RESULTS)/1_2_yosys.v snowbell

snowbell-floorplan: snowbell-synth
	$(SNOWBELL_FLOW) floorplan

snowbell-place: snowbell-floorplan
	$(SNOWBELL_FLOW) place

# Static drop of the floorplan grid, fed at the bumps. The feed points go to
# sign-off's configuration as the top's power sources.
snowbell-ir: snowbell-floorplan
	ODB_FILE=$(SNOWBELL_RESULTS)/2_floorplan.odb REPORT_DIR=$(SNOWBELL_REPORTS) \
	  POWER_SOURCES_FILE=$(CURDIR)/signoff/snowbell_power.toml \
	  openroad -no_init -exit $(CURDIR)/flow/snowbell/ir.tcl

snowbell-check:
	$(SNOWBELL_FLOORPLAN_CHECK)

# Layout picture of the placed top for the run records
snowbell-picture:
	mkdir -p $(SNOWBELL_WORK)/pictures
	ODB_FILE=$(SNOWBELL_RESULTS)/3_place.odb BOXES=$(SNOWBELL_WORK)/pictures/place.boxes \
	  openroad -no_init -exit $(CURDIR)/flow/snowbell/picture.tcl
	python3 flow/snowbell/picture.py $(SNOWBELL_WORK)/pictures/place.boxes $(SNOWBELL_WORK)/pictures/place.png

snowbell-clean:
	rm -rf $(SNOWBELL_WORK)

# Clock tree, routing and the final database with its GDS
.PHONY: snowbell-cts snowbell-grt snowbell-eco snowbell-route snowbell-final snowbell-views

snowbell-cts:
	$(SNOWBELL_FLOW) cts

snowbell-route: snowbell-eco
	$(SNOWBELL_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed database is repaired by threshold-voltage swaps only
# (flow/common/vt_eco.tcl): a slow-corner setup pass, which writes the setup
# guard, then a fast-corner hold pass that keeps it. A swap keeps each cell's
# footprint, so no wire changes and the flow's extraction stands; a routed
# patch costs the top as much as a detailed route (top run 18: 6,379 nets).
# The final report and GDS are made again from the result.
SNOWBELL_SETUP_GUARD = $(SNOWBELL_RESULTS)/6_setup_guard.txt
SNOWBELL_VT_ECO = RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl ECO_SETUP_GUARD=$(SNOWBELL_SETUP_GUARD)
snowbell-final: snowbell-route
	$(SNOWBELL_FLOW) finish
	$(MAKE) snowbell-vt-eco
	$(MAKE) snowbell-hold-eco
	$(MAKE) snowbell-slew-eco

# Hold at FF that the Vt swaps leave (flow/common/fast_eco.tcl, ECO_STAGE=
# route, ECO_HOLD_ONLY=1): delay cells at the endpoints and a routed patch of
# their nets and those of the cells that abut them, with the nets that the
# flow's detailed route left with violations. A stage that finds nothing to
# repair changes nothing, and a patch that does not route clean is dropped,
# so a failure here leaves the Vt-repaired block and the flow goes on. The
# margin is 1 ps, the Vt ECO's clock trim margin (VT_ECO_TRIM_HOLD_MARGIN):
# these are the top's own paths, on which flat timing and sign-off read
# what the flow reads (run 22: -3.5 ps in all three; run 24: -3.5 ps in the
# flow, -3.482 in sign-off, -3.7 flat).
.PHONY: snowbell-hold-eco
snowbell-hold-eco:
	-$(SNOWBELL_FLOW) CORNERS=fast ECO_STAGE=route ECO_HOLD_ONLY=1 ECO_ROUTE_HOLD_MARGIN=1 ECO_PATCH_NEIGHBOURS=abutting \
	  ECO_SETUP_GUARD=$(SNOWBELL_SETUP_GUARD) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/fast_eco.tcl RUN_LOG_NAME_STEM=6_0_hold_eco run
	$(SNOWBELL_FLOW) do-6_report

# Slew at SS on the routed block (flow/common/slow_eco.tcl, ECO_STAGE=route):
# tie cells far from their loads move next to them, repair_design buffers
# and sizes the nets over the limit, and the changed nets and their
# neighbours are routed again. A patch that does not route clean is not
# kept. Top run 20's tie net and five nets over 320 ps were left to it.
.PHONY: snowbell-slew-eco
snowbell-slew-eco:
	$(SNOWBELL_FLOW) CORNERS=slow ECO_STAGE=route ECO_SETUP_GUARD=$(SNOWBELL_SETUP_GUARD) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/slow_eco.tcl RUN_LOG_NAME_STEM=6_0_slow_eco run
	$(SNOWBELL_FLOW) do-6_report do-gds

# Crossing skew at SS on the routed block (flow/snowbell/skew_eco.tcl): the
# launch registers of the missed core/d2 crossings' worst pairs move up one
# stage of their clock tree or behind a buffer on their clock pin, in up to
# SKEW_ECO_ROUNDS rounds, and their nets are routed again. It is not part of
# snowbell-final until a routed trial of it stands
# (runs/snowbell/closure-skew.rst, attempt 4). SKEW_ECO_DRY=1 stops after
# the moves, which are then timed but not routed or written.
SKEW_ECO_ROUNDS ?= 4
.PHONY: snowbell-skew-eco
snowbell-skew-eco:
	$(SNOWBELL_FLOW) CORNERS=slow SKEW_ECO_ROUNDS=$(SKEW_ECO_ROUNDS) \
	  RUN_SCRIPT=$(CURDIR)/flow/snowbell/skew_eco.tcl RUN_LOG_NAME_STEM=6_0_skew_eco run
	$(SNOWBELL_FLOW) do-6_report do-gds

.PHONY: snowbell-vt-eco
snowbell-vt-eco:
	$(SNOWBELL_FLOW) CORNERS=slow VT_ECO_MODE=setup $(SNOWBELL_VT_ECO) RUN_LOG_NAME_STEM=6_0_vt_setup run
	$(SNOWBELL_FLOW) CORNERS=fast VT_ECO_MODE=hold $(SNOWBELL_VT_ECO) RUN_LOG_NAME_STEM=6_0_vt_hold run
	$(SNOWBELL_FLOW) do-6_report do-gds

# Slow-corner setup and then fast-corner hold and slew repair after global
# routing, so that the top's detailed routing runs once: the stages up to
# global routing, the two repairs, then detailed routing with fill. The
# slow stage writes the setup guard that the fast one reads. A last stage
# repairs slew at SS again, on the nets that the fast stage's hold cells
# load and that the slow stage's route moved.
SNOWBELL_GRT_SETUP_GUARD = $(SNOWBELL_RESULTS)/5_setup_guard.txt
snowbell-grt:
	$(SNOWBELL_FLOW) grt

snowbell-eco: snowbell-grt
	$(SNOWBELL_FLOW) CORNERS=slow ECO_STAGE=grt ECO_SETUP_GUARD=$(SNOWBELL_GRT_SETUP_GUARD) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/slow_eco.tcl RUN_LOG_NAME_STEM=5_1_slow_eco run
	$(SNOWBELL_FLOW) CORNERS=fast ECO_STAGE=grt ECO_SETUP_GUARD=$(SNOWBELL_GRT_SETUP_GUARD) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/fast_eco.tcl RUN_LOG_NAME_STEM=5_1_fast_eco run
	$(SNOWBELL_FLOW) CORNERS=slow ECO_STAGE=grt ECO_SLEW_ONLY=1 ECO_SETUP_GUARD=$(SNOWBELL_GRT_SETUP_GUARD) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/slow_eco.tcl RUN_LOG_NAME_STEM=5_1_slew_eco run

# Hand-off views of the top: its abstract LEF, GDS and netlist
SNOWBELL_VIEWS = $(SNOWBELL_WORK)/views

snowbell-views:
	mkdir -p $(SNOWBELL_VIEWS)
	ODB_FILE=$(SNOWBELL_RESULTS)/6_final.odb LEF_FILE=$(SNOWBELL_VIEWS)/snowbell.lef \
	  openroad -no_init -exit flow/snowbell/abstract.tcl
	cp $(SNOWBELL_RESULTS)/6_final.gds $(SNOWBELL_VIEWS)/snowbell.gds
	cp $(SNOWBELL_RESULTS)/6_final.v $(SNOWBELL_VIEWS)/snowbell.v

# One stage again without remaking the stages before it
snowbell-do-%:
	$(SNOWBELL_FLOW) do-$*
