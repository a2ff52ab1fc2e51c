# balonne-hbp: build, test and sign-off entry points

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 8
export NUM_CORES

.PHONY: help cases model-check bench mutants xcheck ci ci-function ci-flow signoff clean

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-check  self-checks of the reference model"
	@echo "make bench        signoff lock, design and bench at both levels"
	@echo "make mutants      signoff mutants at both levels"
	@echo "make xcheck       four-state reset simulation (Icarus)"
	@echo "make ci           everything CI runs"
	@echo "make signoff      every level as far as it is scripted, then signoff"

# reference model and test cases
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_hbp.py

# function checks of signoff
bench:
	signoff run signoff/bp_tile.toml --only lock,design,bench --out build/signoff/ci_tile_bench
	signoff run signoff/bp_cluster.toml --only lock,design,bench --out build/signoff/ci_cluster_bench

mutants:
	signoff run signoff/bp_tile.toml --only mutants --out build/signoff/ci_tile_mutants
	signoff run signoff/bp_cluster.toml --only mutants --out build/signoff/ci_cluster_mutants

xcheck:
	bash tests/xcheck/run.sh

# hold buffers of one database by the paths they serve
HOLD_DATABASE ?= build/bp_cluster/results/4_cts.odb
.PHONY: hold-buffers
hold-buffers:
	HOLD_DATABASE=$(HOLD_DATABASE) openroad -exit -no_splash -threads 1 flow/common/hold_buffers.tcl

include flow/bp_tile.mk
include flow/bp_cluster.mk
include tests/checks.mk
include tests/correlate_faults.mk
include flow/tech/fit.mk
include flow/eco.mk

# everything CI runs
ci: ci-function ci-flow

ci-function:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/test_hbp.py
	signoff run signoff/bp_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_tile
	signoff run signoff/bp_cluster.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_cluster
	bash tests/xcheck/run.sh
	$(MAKE) -f tests/checks.mk lane-latency

ci-flow:
	$(MAKE) bp_tile-gpl-check
	$(MAKE) bp_tile-check
	$(MAKE) -f tests/checks.mk scan-shift
	signoff run signoff/bp_tile.toml --early build/bp_tile/results/3_place.odb --out build/signoff/ci_tile_early
	$(MAKE) bp_tile-views
	$(MAKE) bp_cluster-synth
	signoff run signoff/bp_cluster.toml --early build/bp_cluster/results/1_2_yosys.v --out build/signoff/ci_cluster_early

# Both levels from a clean checkout to GDS, the tile's views from its routed database, the
# project's own checks, sign-off of the tile and then the cluster, and the checks that read
# sign-off's outputs. Every check and each sign-off verdict is kept, so one failure leaves the
# rest running, and the run fails if any of them failed.
# SIGNOFF_RECORD=--record renews runs/signoff.csv with the figures of this run.
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) bp_tile-final bp_tile-eco
	$(MAKE) bp_tile-handoff-views
	$(MAKE) bp_cluster-final bp_cluster-eco bp_cluster-views
	status=0; failed=""; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	signoff run signoff/bp_tile.toml -j 8 $(SIGNOFF_RECORD) || { status=1; failed="$$failed signoff-bp_tile"; }; \
	signoff run signoff/bp_cluster.toml -j 8 $(SIGNOFF_RECORD) || { status=1; failed="$$failed signoff-bp_cluster"; }; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "make signoff: failed:$${failed:- none}"; \
	exit $$status

# The release run from a clean checkout, in two parts. release-build runs make signoff, whose
# sign-off runs renew runs/signoff.csv, and the hand-off set with its check. That file is then
# committed, and release-signoff runs each level's sign-off at the release bars on the commit
# that holds it, the tile's first since the cluster's check of levels reads it. Each step's exit
# status and wall time go into build/release/steps.txt and its output into build/release/; a
# failing step leaves the rest running, and the target then fails.
RELEASE_RUN ?= release-1
RELEASE_STEP = step() { \
	  name=$$1; shift; start=$$(date +%s); \
	  "$$@" > build/release/$$name.log 2>&1; code=$$?; \
	  echo "$$name exit $$code seconds $$(( $$(date +%s) - start ))" | tee -a build/release/steps.txt; \
	  [ $$code -eq 0 ] || status=1; \
	}
.PHONY: release-build release-signoff
release-build:
	mkdir -p build/release
	: > build/release/steps.txt
	status=0; $(RELEASE_STEP); \
	step signoff $(MAKE) signoff SIGNOFF_RECORD=--record; \
	step handoff $(MAKE) handoff TILE_RUN=$(RELEASE_RUN) CLUSTER_RUN=$(RELEASE_RUN); \
	exit $$status

release-signoff:
	mkdir -p build/release
	status=0; $(RELEASE_STEP); \
	step release-bp_tile signoff run signoff/bp_tile.toml --release -j 8; \
	step release-bp_cluster signoff run signoff/bp_cluster.toml --release -j 8; \
	exit $$status

# hand-off set of both levels from their routed databases, then its check
.PHONY: handoff handoff-bad-view
handoff:
	$(MAKE) -f flow/handoff.mk handoff

# the hand-off check on three spoiled copies of the set, each of which it must fail
handoff-bad-view:
	$(MAKE) -f flow/handoff.mk handoff-bad-view

clean:
	rm -rf build/*
