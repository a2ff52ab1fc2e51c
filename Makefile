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
	$(PYTHON) model/accuracy.py --check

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
# The function checks share no files with the tile's flow, so both run at once, as do the steps on
# the placed tile. A step's output goes to build/ci/STEP.log and is printed when the step ends,
# with its wall and CPU time (user+sys), which build/ci/steps.txt collects.
CI_LOGS = build/ci
CI_JOBS ?= 5
# 7 cores for the function sign-off beside the tile's 8 (TILE_THREADS), and one for each of the
# 6 timing runs (2 modes at 3 corners) of an early sign-off
CI_FUNCTION_JOBS ?= 7
CI_EARLY_JOBS ?= 6
CI_STEP = step() { \
	  name=$$1; shift; mkdir -p $(CI_LOGS); [ -f $(CI_LOGS)/start ] || date +%s > $(CI_LOGS)/start; \
	  echo "ci: $$name started: $$*"; start=$$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )); \
	  TIMEFORMAT="%R %U %S"; { time "$$@" > $(CI_LOGS)/$$name.log 2>&1; } 2> $(CI_LOGS)/$$name.time; code=$$?; \
	  line=$$(awk -v name=$$name -v code=$$code -v start=$$start \
	    '{ printf "%-17s exit %d  start %5d s  wall %5.0f s  cpu %5.0f s", name, code, start, $$1, $$2 + $$3 }' \
	    $(CI_LOGS)/$$name.time); \
	  echo "$$line" >> $(CI_LOGS)/steps.txt; \
	  { cat $(CI_LOGS)/$$name.log; echo "ci: $$line"; } | flock $(CI_LOGS)/print.lock cat; \
	  return $$code; \
	}

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	date +%s > $(CI_LOGS)/start
	@echo "ci: load at start $$(cut -d' ' -f1-3 /proc/loadavg)"
	@status=0; $(MAKE) --no-print-directory -j $(CI_JOBS) ci-function ci-eco ci-flow || status=$$?; \
	echo "ci: load at end $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	echo "ci: steps, in order of start"; sort -n -k5 $(CI_LOGS)/steps.txt; \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )) s in all"; \
	exit $$status

# function checks, one after another
ci-function:
	@$(CI_STEP); \
	step model-cases $(PYTHON) model/gen_cases.py --check && \
	step model-tests $(PYTHON) model/test_hbp.py && \
	step model-accuracy $(PYTHON) model/accuracy.py --check && \
	step tile-function signoff run signoff/bp_tile.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_FUNCTION_JOBS) --out build/signoff/ci_tile && \
	step cluster-function signoff run signoff/bp_cluster.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_FUNCTION_JOBS) --out build/signoff/ci_cluster && \
	step xcheck bash tests/xcheck/run.sh
	@$(CI_STEP); step lane-latency $(MAKE) -f tests/checks.mk lane-latency

# function checks of the cluster after its functional ECO, on the patched copies of RTL and bench
.PHONY: ci-eco ci-eco-source
ci-eco-source:
	@$(CI_STEP); step eco-source $(MAKE) -j1 bp_cluster_eco-source

ci-eco: ci-eco-source
	@$(CI_STEP); \
	step eco-function signoff run signoff/bp_cluster_eco.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_FUNCTION_JOBS) --out build/signoff/ci_cluster_eco && \
	step eco-subimages $(MAKE) -f tests/checks.mk subimages-eco && \
	step eco-read-reset $(MAKE) -f tests/checks.mk read-reset-eco

# The tile's flow to detailed placement, then the steps on its results. The flow's own makes keep
# -j1, so the stock flow runs one stage at a time as before. The checks after global placement read
# 2_floorplan and 3_3_place_gp, which later stages leave alone, so they run last, beside the
# cluster's early sign-off.
.PHONY: ci-tile-place ci-tile-views ci-scan-shift ci-tile-early ci-cluster-synth ci-cluster-early ci-tile-gpl \
  ci-eco-early
ci-flow: ci-tile-place ci-tile-views ci-scan-shift ci-tile-early ci-cluster-synth ci-cluster-early ci-tile-gpl \
  ci-eco-early

ci-tile-place:
	@$(CI_STEP); step tile-place $(MAKE) -j1 bp_tile-check

ci-scan-shift: ci-tile-place
	@$(CI_STEP); step scan-shift $(MAKE) -f tests/checks.mk scan-shift

ci-tile-early: ci-tile-place
	@$(CI_STEP); step tile-early signoff run signoff/bp_tile.toml --early build/bp_tile/results/3_place.odb \
	  -j $(CI_EARLY_JOBS) --out build/signoff/ci_tile_early

ci-tile-views: ci-tile-place
	@$(CI_STEP); step tile-views $(MAKE) -j1 bp_tile-views

ci-cluster-synth: ci-tile-views
	@$(CI_STEP); step cluster-synth $(MAKE) -j1 bp_cluster-synth

ci-cluster-early: ci-cluster-synth
	@$(CI_STEP); step cluster-early signoff run signoff/bp_cluster.toml --early build/bp_cluster/results/1_2_yosys.v \
	  -j $(CI_EARLY_JOBS) --out build/signoff/ci_cluster_early

# the patched cluster's synthesis and early sign-off, after the cluster's own
ci-eco-early: ci-cluster-synth ci-eco-source
	@$(CI_STEP); step eco-synth $(MAKE) -j1 bp_cluster_eco-synth && \
	step eco-early signoff run signoff/bp_cluster_eco.toml --early build/bp_cluster_eco/synth/results/1_2_yosys.v \
	  -j $(CI_EARLY_JOBS) --out build/signoff/ci_cluster_eco_early

ci-tile-gpl: ci-cluster-synth
	@$(CI_STEP); step tile-gpl $(MAKE) -j1 bp_tile-gpl-check

# Both levels from a clean checkout to GDS, the tile's views from its layout, the cluster's
# functional ECO, the project's own checks, sign-off of the tile, the cluster and the cluster after
# its ECO, and the checks that read sign-off's outputs.
# The parts form a graph, which make runs SIGNOFF_JOBS at a time: the tile's sign-off runs beside
# the cluster's flow, the cluster's own checks and sign-off beside its functional ECO, and so on.
# A flow part that fails stops the parts that need its results. Every check and each sign-off
# verdict is kept, so one failure leaves the rest running, and the run fails if any part failed.
# The cluster's sign-off runs follow the tile's, since their check of levels reads the tile's run,
# and the sign-off runs hold one lock, since each renews its rows of runs/signoff.csv with --record.
# Each part's exit status and wall time go into build/signoff_steps.txt.
# SIGNOFF_RECORD=--record renews runs/signoff.csv with the figures of this run.
SIGNOFF_RECORD ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_STEPS = build/signoff_steps.txt
SIGNOFF_LOCK = build/signoff.lock
SIGNOFF_STEP = part() { \
	  name=$$1; shift; start=$$(date +%s); echo "make signoff: $$name started"; "$$@"; code=$$?; \
	  echo "$$name exit $$code seconds $$(( $$(date +%s) - start )) started $$(date -u -d @$$start +%H:%M)" >> $(SIGNOFF_STEPS); \
	  return $$code; \
	}
SIGNOFF_RUN = flock $(SIGNOFF_LOCK) signoff run
.PHONY: signoff-parts so-tile so-cluster so-eco so-layout-checks so-eco-checks so-signoff-tile so-signoff-cluster \
  so-signoff-eco so-signoff-checks so-eco-signoff-checks
signoff:
	mkdir -p build
	: > $(SIGNOFF_STEPS)
	status=0; $(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-parts || status=1; \
	cat $(SIGNOFF_STEPS); \
	failed=$$(awk '$$3 != 0 { printf " %s", $$1 }' $(SIGNOFF_STEPS)); \
	echo "make signoff: failed:$${failed:- none}"; \
	[ $$status -eq 0 ] && [ -z "$$failed" ]

signoff-parts: so-layout-checks so-eco-checks so-signoff-checks so-eco-signoff-checks

# flows: each fails on its first failing part
# Every part runs its make at -j1, so that the stock flow runs one stage at a time as before.
so-tile:
	@$(SIGNOFF_STEP); part bp_tile-flow $(MAKE) -j1 bp_tile-final bp_tile-eco && \
	part bp_tile-handoff-views $(MAKE) -j1 bp_tile-handoff-views

so-cluster: so-tile
	@$(SIGNOFF_STEP); part bp_cluster-flow $(MAKE) -j1 bp_cluster-final bp_cluster-eco bp_cluster-views

so-eco: so-cluster
	@$(SIGNOFF_STEP); part bp_cluster_eco $(MAKE) -j1 bp_cluster_eco

# own checks and sign-off runs: each keeps its verdict in the steps and lets the rest go on
so-layout-checks: so-cluster
	@$(SIGNOFF_STEP); for check in $(LAYOUT_CHECKS); do part $$check $(MAKE) -j1 $$check; done; true

so-eco-checks: so-eco so-layout-checks
	@$(SIGNOFF_STEP); for check in $(ECO_LAYOUT_CHECKS); do part $$check $(MAKE) -j1 $$check; done; true

so-signoff-tile: so-tile
	@$(SIGNOFF_STEP); part signoff-bp_tile $(SIGNOFF_RUN) signoff/bp_tile.toml -j 8 $(SIGNOFF_RECORD); true

so-signoff-cluster: so-cluster so-signoff-tile
	@$(SIGNOFF_STEP); part signoff-bp_cluster $(SIGNOFF_RUN) signoff/bp_cluster.toml -j 8 $(SIGNOFF_RECORD); true

so-signoff-eco: so-eco so-signoff-tile
	@$(SIGNOFF_STEP); part signoff-bp_cluster_eco $(SIGNOFF_RUN) signoff/bp_cluster_eco.toml -j 8 $(SIGNOFF_RECORD); true

so-signoff-checks: so-signoff-tile so-signoff-cluster so-layout-checks
	@$(SIGNOFF_STEP); for check in $(SIGNOFF_CHECKS); do part $$check $(MAKE) -j1 $$check; done; true

so-eco-signoff-checks: so-signoff-eco so-signoff-checks so-eco-checks
	@$(SIGNOFF_STEP); for check in $(ECO_SIGNOFF_CHECKS); do part $$check $(MAKE) -j1 $$check; done; true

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
	  return $$code; \
	}
.PHONY: release-build release-signoff
release-build:
	mkdir -p build/release
	: > build/release/steps.txt
	status=0; $(RELEASE_STEP); \
	step signoff $(MAKE) signoff SIGNOFF_RECORD=--record; \
	step handoff $(MAKE) handoff TILE_RUN=$(RELEASE_RUN) CLUSTER_RUN=$(RELEASE_RUN); \
	exit $$status

# The cluster's two runs go side by side, after the tile's.
release-signoff:
	mkdir -p build/release
	status=0; $(RELEASE_STEP); \
	step release-bp_tile signoff run signoff/bp_tile.toml --release -j 8; \
	step release-bp_cluster signoff run signoff/bp_cluster.toml --release -j 8 & \
	step release-bp_cluster_eco signoff run signoff/bp_cluster_eco.toml --release -j 8 & \
	wait %1 || status=1; wait %2 || status=1; \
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
