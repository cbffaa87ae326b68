# Hand-off to the chip team, in build/handoff
# Everything comes from the final databases of both levels and their
# results; no flow stage runs. Each Liberty view and each flat timing corner
# gets a session of its own.
.PHONY: handoff handoff-top handoff-carrier handoff-clock

HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The runs that built the two databases, named in every report, and the
# commit whose sdc/ the top's sign-off read on them, where sdc/ has moved on
# since; empty takes the working tree.
HANDOFF_TOP_RUN ?= 25
HANDOFF_CARRIER_RUN ?= 11
HANDOFF_SDC_REV ?=
HANDOFF_LABEL = top run $(HANDOFF_TOP_RUN) and carrier run $(HANDOFF_CARRIER_RUN)

# Paths from the project's root, as the sign-off reports name them
HANDOFF_TOP_RESULTS = build/snowbell/results/asap7/snowbell/base
HANDOFF_CARRIER_RESULTS = build/carrier/results/asap7/carrier/base
HANDOFF_CARRIER_VIEWS = build/carrier/views

HANDOFF_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)
	$(MAKE) -j1 --no-print-directory handoff-top handoff-carrier handoff-clock
	python3 scripts/handoff/manifest.py $(HANDOFF) "$(HANDOFF_LABEL)" \
	  $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_CARRIER_RESULTS)/6_final.odb $(HANDOFF_RC_RULES)

# Top views
# The abstract LEF and the Liberty views are written here; layout, netlist,
# SPEF and scan chains are the flow's final results.
handoff-top:
	mkdir -p $(HANDOFF)/snowbell $(HANDOFF_LOGS)
	ODB_FILE=$(HANDOFF_TOP_RESULTS)/6_final.odb LEF_FILE=$(HANDOFF)/snowbell/snowbell.lef \
	  openroad -no_init -exit scripts/handoff/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 || \
	  { tail -5 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	for corner in slow:WC fast:BC typical:TC; do \
	  name=$${corner%:*}; \
	  libs=$$(cd /tmp && $(SNOWBELL_FLOW) -s print-$${corner#*:}_NLDM_LIB_FILES | sed 's/^[^:]*: //'); \
	  ODB_FILE=$(HANDOFF_TOP_RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	    CORNER_NAME=$$name CORNER_LIBS="$$libs $(HANDOFF_SRAM_LIBS) $(HANDOFF_CARRIER_VIEWS)/carrier_$$name.lib" \
	    VIEWS_SDC=scripts/handoff/views.sdc LIB_FILE=$(HANDOFF)/snowbell/snowbell_$$name.lib \
	    openroad -no_init -exit scripts/handoff/views.tcl > $(HANDOFF_LOGS)/views_$$name.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/views_$$name.log; exit 1; }; \
	  echo "handoff: snowbell_$$name.lib"; \
	done
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/snowbell/snowbell.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/snowbell/snowbell.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF)/snowbell/snowbell.spef
	cp $(HANDOFF_TOP_RESULTS)/scan_chains.txt $(HANDOFF)/snowbell/scan_chains.txt
	python3 scripts/handoff/sdc_files.py signoff/snowbell.toml build/signoff/snowbell/report.json \
	  $(HANDOFF)/snowbell $(HANDOFF_SDC_REV)
	python3 scripts/handoff/pin_map.py $(HANDOFF)/snowbell/snowbell.lef snowbell \
	  $(HANDOFF)/snowbell/pin_map.txt "top run $(HANDOFF_TOP_RUN)"
	$(HANDOFF_PYTHON) scripts/handoff/gds_check.py $(HANDOFF)/snowbell/snowbell.gds snowbell \
	  $(HANDOFF)/snowbell/gds_cells.txt "top run $(HANDOFF_TOP_RUN)" carrier

# Partition views, as the top reads them (make carrier-views)
handoff-carrier:
	mkdir -p $(HANDOFF)/carrier
	for view in carrier.lef carrier.gds carrier.v carrier.spef scan_chains.txt \
	    carrier_slow.lib carrier_fast.lib carrier_typical.lib; do \
	  cp $(HANDOFF_CARRIER_VIEWS)/$$view $(HANDOFF)/carrier/$$view || exit 1; \
	done
	python3 scripts/handoff/pin_map.py $(HANDOFF)/carrier/carrier.lef carrier \
	  $(HANDOFF)/carrier/pin_map.txt "carrier run $(HANDOFF_CARRIER_RUN)"
	$(HANDOFF_PYTHON) scripts/handoff/gds_check.py $(HANDOFF)/carrier/carrier.gds carrier \
	  $(HANDOFF)/carrier/gds_cells.txt "carrier run $(HANDOFF_CARRIER_RUN)"

# Crossing skew report
# Flat timing of both levels with the netlists and SPEF handed off, once at
# SS and once at FF, then the two sets of clock figures in one report. Its
# misses are the design's and do not fail the target; a session that
# cannot compute the figures does.
handoff-clock:
	mkdir -p $(HANDOFF)/clock
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FIGURES_FILE=$(HANDOFF)/clock/clock_$$corner.tsv \
	    TOP_NETLIST=$(HANDOFF_TOP_RESULTS)/6_final.v TOP_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	    CARRIER_NETLIST=$(HANDOFF_CARRIER_VIEWS)/carrier.v CARRIER_SPEF=$(HANDOFF_CARRIER_VIEWS)/carrier.spef \
	    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/clock_corner.tcl \
	    > $(HANDOFF)/clock/clock_$$corner.log 2>&1 || \
	    { grep -v '^Warning' $(HANDOFF)/clock/clock_$$corner.log | tail -5; exit 1; }; \
	  echo "handoff: clock figures at $$corner"; \
	done
	python3 scripts/handoff/crossing_report.py $(HANDOFF)/clock/clock_slow.tsv $(HANDOFF)/clock/clock_fast.tsv \
	  $(HANDOFF)/clock/crossing_skew.txt "$(HANDOFF_LABEL)"
