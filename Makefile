# Snowbell-MAC: models, flow stages by level, CI and sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp

# Runs repeat exactly at a fixed thread count
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all model test ci-bench ci-coverage ci-mutants ci-fourstate ci-flow ci-early ci-floorplan clean

all: snowbell-place

include flow/carrier.mk
include flow/snowbell.mk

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
