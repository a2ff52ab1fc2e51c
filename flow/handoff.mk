# Hand-off set of both levels from their layouts: make -f flow/handoff.mk handoff

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
PYTHON ?= python3
# Runs that made the routed databases, for the manifest
TILE_RUN ?= release-1
CLUSTER_RUN ?= release-1

# The cluster's models are written on the tile's hand-off models, four threads a session.
TILE_THREADS = 4
CLUSTER_THREADS = 4
TILE_VIEWS = $(HANDOFF)/bp_tile
include $(HANDOFF_ROOT)/flow/bp_tile.mk
include $(HANDOFF_ROOT)/flow/bp_cluster.mk

# The cluster is handed off as its functional ECO left it. The ECO starts from the cluster that make
# builds from the RTL of release 1.1, which the manifest names by its commit.
HANDOFF_CLUSTER_LAYOUT ?= $(HANDOFF_ROOT)/build/bp_cluster_eco/results/8_function_eco
ECO_BASE_RELEASE ?= 59b3bca

HANDOFF_SETTINGS = HANDOFF_LOGS=$(HANDOFF_LOGS)
CHECK = $(PYTHON_KLAYOUT) $(HANDOFF_ROOT)/tests/check_handoff.py
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-views handoff-check handoff-bad-view

handoff: handoff-views handoff-check

# The kit has one extraction model, so the SPEF of every corner is the flow's one extraction.
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)

	$(TILE_ORFS) do-handoff HANDOFF_DIR=$(HANDOFF)/bp_tile LAYOUT=$(TILE_LAYOUT) $(HANDOFF_SETTINGS)
	$(CLUSTER_ORFS) do-handoff HANDOFF_DIR=$(HANDOFF)/bp_cluster LAYOUT=$(HANDOFF_CLUSTER_LAYOUT) $(HANDOFF_SETTINGS)

	$(PYTHON) $(HANDOFF_ROOT)/flow/common/lef_outline.py $(HANDOFF)/bp_cluster/bp_cluster.lef \
	  --notch $$(cat $(HANDOFF_LOGS)/bp_cluster_notch.txt)

	for pair in bp_tile:$(TILE_LAYOUT) bp_cluster:$(HANDOFF_CLUSTER_LAYOUT); do \
	  level=$${pair%%:*}; layout=$${pair#*:}; \
	  cp $$layout.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  for corner in ss tt ff; do \
	    cp $$layout.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  rm -f $(HANDOFF)/$$level/$$level.source; \
	done

	$(PYTHON) $(HANDOFF_ROOT)/flow/common/manifest.py $(HANDOFF) --root $(HANDOFF_ROOT) \
	  --run bp_tile=$(TILE_RUN) --run bp_cluster=$(CLUSTER_RUN) \
	  --source bp_tile=$(TILE_LAYOUT).odb --source bp_cluster=$(HANDOFF_CLUSTER_LAYOUT).odb \
	  --eco bp_cluster=$(CLUSTER_LAYOUT).odb --eco-base-commit $(ECO_BASE_RELEASE)

handoff-check:
	$(TILE_ORFS) do-port-timing LAYOUT=$(TILE_LAYOUT) $(HANDOFF_SETTINGS)
	$(CLUSTER_ORFS) do-port-timing TILE_VIEWS=$(HANDOFF)/bp_tile LAYOUT=$(HANDOFF_CLUSTER_LAYOUT) $(HANDOFF_SETTINGS)
	$(CHECK) $(HANDOFF) --timing $(HANDOFF_LOGS)

# The check must fail on each of these bad views for the reason expected, with a failure that the
# set as built does not have: a LEF pin dropped, a Liberty setup moved by 20 ps, and a shape put
# into the notch of the GDS.
BAD = $(HANDOFF_ROOT)/build/handoff_bad
FAULTS = lef-pin:ports liberty-setup:timing gds-notch:notch
handoff-bad-view:
	test -f $(HANDOFF)/manifest.json
	$(CHECK) $(HANDOFF) --timing $(HANDOFF_LOGS) > $(BAD).built.log 2>&1 || true
	grep -q "^check_handoff:" $(BAD).built.log
	for pair in $(FAULTS); do \
	  fault=$${pair%%:*}; reason=$${pair#*:}; \
	  rm -rf $(BAD) && cp -r $(HANDOFF) $(BAD) || exit 1; \
	  $(PYTHON_KLAYOUT) $(HANDOFF_ROOT)/tests/spoil_view.py $(BAD) $$fault || exit 1; \
	  if $(CHECK) $(BAD) --timing $(HANDOFF_LOGS) > $(BAD).log 2>&1; then \
	    cat $(BAD).log; echo "handoff-bad-view: the check passed the view with $$fault"; exit 1; \
	  fi; \
	  grep "^FAIL $$reason:" $(BAD).log | grep -vxF -f $(BAD).built.log \
	    || { echo "handoff-bad-view: $$fault not reported as $$reason"; exit 1; }; \
	done
	rm -rf $(BAD) $(BAD).log $(BAD).built.log
	@echo "handoff-bad-view: every spoiled view failed the check"
