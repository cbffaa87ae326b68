# Snowbell-MAC: models, flow stages by level, CI and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR ?= /tmp

# Runs repeat exactly at a fixed thread count: the partition's at 8 (carrier
# runs 4 to 8), the top's ORFS stages at 12 (top runs 15 to 21)
NUM_CORES ?= 8
export NUM_CORES
SNOWBELL_NUM_CORES ?= 12
# The scripts outside ORFS find the kit through it too
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all model test ci-bench ci-coverage ci-mutants ci-fourstate ci-flow ci-early ci-floorplan clean

all: snowbell-place

include flow/carrier.mk
include flow/snowbell.mk
include flow/handoff.mk

model:
	$(MAKE) -C model model

# CI: the README's test command
test: ci-bench ci-coverage ci-mutants ci-fourstate ci-flow ci-early ci-floorplan

ci-bench:
	signoff run signoff/carrier.toml --only lock,design,bench --out build/signoff/ci-carrier-bench
	signoff run signoff/snowbell.toml --only lock,design,bench --out build/signoff/ci-snowbell-bench

# Coverage from RTL freeze on. Each run empties its own folder, so each
# gets one apart from the bench check's.
ci-coverage:
	signoff run signoff/snowbell.toml -j 2 --only coverage --out build/signoff/ci-snowbell-coverage
	signoff run signoff/carrier.toml -j 2 --only coverage --out build/signoff/ci-carrier-coverage

ci-mutants:
	signoff run signoff/snowbell.toml --only mutants -j 4 --out build/signoff/ci-snowbell-mutants

ci-fourstate:
	bash tb/fourstate.sh

ci-flow: carrier-gpl

ci-early: carrier-gpl snowbell-synth
	signoff run signoff/carrier.toml --early $(CARRIER_EARLY) --out build/signoff/ci-carrier-early
	signoff run signoff/snowbell.toml --early $(SNOWBELL_EARLY) --out build/signoff/ci-snowbell-early

ci-floorplan: carrier-gpl
	$(CARRIER_FLOORPLAN_CHECK)

clean:
	rm -rf build/carrier build/snowbell build/signoff build/model

# Sign-off
# Every level from a clean checkout to GDS, the sign-off command at both
# levels, then the project's own checks of the targets that the command does
# not measure. It takes hours and runs outside CI. Run it as make -k -j2
# signoff, so that one failing check does not hide the others and the
# partition's sign-off overlaps the top's flow.
.PHONY: signoff carrier-done signoff-carrier signoff-snowbell own-checks

SIGNOFF_OWN = build/signoff/own

signoff: signoff-carrier signoff-snowbell own-checks

# The partition to its final database and views. The top's make is started
# again after it, since flow/snowbell.mk chooses the partition views it reads
# (the routed views, or the provisional abstract) when it is parsed.
carrier-done: carrier-final
	$(MAKE) carrier-views

signoff-carrier: carrier-done
	signoff run signoff/carrier.toml -j 2 --out build/signoff/carrier

# With make -j2 the partition's sign-off runs beside the top's flow.
signoff-snowbell: carrier-done
	$(MAKE) snowbell-final
	$(MAKE) snowbell-views
	signoff run signoff/snowbell.toml -j $(SNOWBELL_NUM_CORES) --out build/signoff/snowbell

own-checks: signoff-carrier signoff-snowbell
	mkdir -p $(SIGNOFF_OWN)
	bash scripts/scan_shift.sh carrier 2>&1 | tee $(SIGNOFF_OWN)/scan_shift_carrier.txt
	bash scripts/scan_shift.sh snowbell 2>&1 | tee $(SIGNOFF_OWN)/scan_shift_snowbell.txt
	ODB_FILE=$(CARRIER_RESULTS)/6_final.odb SPEF_FILE=$(CARRIER_RESULTS)/6_final.spef \
	  openroad -no_init -exit scripts/clock_report.tcl 2>&1 | tee $(SIGNOFF_OWN)/clock_report_carrier.txt
	ODB_FILE=$(CARRIER_RESULTS)/6_final.odb openroad -no_init -exit scripts/vt_utilization.tcl 2>&1 | \
	  tee $(SIGNOFF_OWN)/vt_utilization_carrier.txt
	ODB_FILE=$(SNOWBELL_RESULTS)/6_final.odb openroad -no_init -exit scripts/vt_utilization.tcl 2>&1 | \
	  tee $(SIGNOFF_OWN)/vt_utilization_snowbell.txt
	python3 scripts/ir_total.py build/signoff/carrier/report.json build/signoff/snowbell/report.json 2>&1 | \
	  tee $(SIGNOFF_OWN)/ir_total.txt
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_FROM=signoff FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl 2>&1 | \
	      tee $(SIGNOFF_OWN)/flat_timing_$${mode}_$${corner}.txt || exit 1; \
	  done; \
	done
