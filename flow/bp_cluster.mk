# bp_cluster flow targets, for the project Makefile or make -f flow/bp_cluster.mk

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CLUSTER_TECH ?= $(CLUSTER_ROOT)/build/tech
CLUSTER_WORK ?= $(CLUSTER_ROOT)/build/bp_cluster
CLUSTER_THREADS ?= 4
# The tile abstract comes from make bp_tile-views.
TILE_VIEWS ?= $(CLUSTER_ROOT)/build/bp_tile/views

# Committed inputs get back the date of their content's first build, so that the stock flow's
# date-based rules redo a stage only when what it reads has changed.
CONTENT_DATES := $(shell $(or $(PYTHON),python3) $(CLUSTER_ROOT)/flow/common/content_dates.py \
  $(CLUSTER_ROOT)/build/input_dates.json --root $(CLUSTER_ROOT))
ifneq ($(.SHELLSTATUS),0)
  $(error content_dates.py failed: $(CONTENT_DATES))
endif
ifneq ($(CONTENT_DATES),)
  $(info $(CONTENT_DATES))
endif

CLUSTER_ORFS = $(MAKE) --no-print-directory -C $(CLUSTER_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CLUSTER_ROOT)/flow/bp_cluster/config.mk FLOW_HOME=$(FLOW_HOME) TECH_DIR=$(CLUSTER_TECH) \
  WORK_HOME=$(CLUSTER_WORK) RESULTS_DIR=$(CLUSTER_WORK)/results LOG_DIR=$(CLUSTER_WORK)/logs \
  REPORTS_DIR=$(CLUSTER_WORK)/reports OBJECTS_DIR=$(CLUSTER_WORK)/objects NUM_CORES=$(CLUSTER_THREADS) \
  TILE_VIEWS=$(TILE_VIEWS)

.PHONY: bp_cluster-synth bp_cluster-floorplan bp_cluster-place bp_cluster-early bp_cluster-checks \
  bp_cluster-cts bp_cluster-grt bp_cluster-route bp_cluster-final

# Each stage is redone when its hooks, the tile's views or its settings change in content
# (the stamps in flow/bp_cluster/config.mk), as well as when the stock flow's own inputs do.
bp_cluster-synth:
	$(CLUSTER_ORFS) synth
bp_cluster-floorplan: bp_cluster-synth
	$(CLUSTER_ORFS) floorplan
bp_cluster-place: bp_cluster-floorplan
	$(CLUSTER_ORFS) place

# Metrics reports after placement are left out: each costs about half a minute a stage.
CLUSTER_LATE = SKIP_REPORT_METRICS=1

bp_cluster-cts: bp_cluster-place
	$(CLUSTER_ORFS) cts $(CLUSTER_LATE)
# global route only, to judge routing resources without a detailed route
bp_cluster-grt: bp_cluster-cts
	$(CLUSTER_ORFS) grt $(CLUSTER_LATE)
bp_cluster-route: bp_cluster-cts
	$(CLUSTER_ORFS) route $(CLUSTER_LATE)
bp_cluster-final: bp_cluster-route
	$(CLUSTER_ORFS) do-final-results $(CLUSTER_LATE)

# timing ECO on the routed cluster, the last stage: its results, 7_timing_eco.* in CLUSTER_ECO/results,
# are the cluster's layout for every later step (flow/common/eco.mk)
CLUSTER_ECO = $(CLUSTER_WORK)/eco
CLUSTER_LAYOUT = $(CLUSTER_ECO)/results/7_timing_eco
.PHONY: bp_cluster-eco
bp_cluster-eco: bp_cluster-final
	$(CLUSTER_ORFS) do-timing-eco $(CLUSTER_LATE)

# static IR estimate, by default of the placed database (IR_STAGE, IR_ODB, IR_POWER_TSV, IR_REGRID)
.PHONY: bp_cluster-ir-estimate
bp_cluster-ir-estimate:
	$(CLUSTER_ORFS) do-ir-estimate

# slew and capacitance at every corner and mode, after global route or, with
# SLEW_STAGE=6_final, on the extracted layout
.PHONY: bp_cluster-slew
bp_cluster-slew:
	$(CLUSTER_ORFS) do-slew

# hand-off views of the routed cluster: LEF, and Liberty at ss, ff and tt
.PHONY: bp_cluster-views
bp_cluster-views: bp_cluster-eco
	$(CLUSTER_ORFS) do-views RESULTS_DIR=$(dir $(CLUSTER_LAYOUT)) ABSTRACT_SOURCE=$(notdir $(CLUSTER_LAYOUT))

# flat timing of both levels' sign-off outputs (build/signoff/bp_tile and build/signoff/bp_cluster)
.PHONY: bp_cluster-flat
bp_cluster-flat:
	$(CLUSTER_ORFS) do-flat-timing

# constraints and taps in every mode and corner, on the placed database
bp_cluster-early: bp_cluster-place
	cd $(CLUSTER_ROOT) && signoff run signoff/bp_cluster.toml -j $(CLUSTER_THREADS) --early $(CLUSTER_WORK)/results/3_place.odb

# floorplan, channels and scan of the placed database
bp_cluster-checks: bp_cluster-place
	cd $(CLUSTER_ROOT) && python3 tests/check_cluster_floorplan.py $(CLUSTER_WORK)/results/3_place.odb --tech $(CLUSTER_TECH) \
	  --setting TILE_VIEWS=$(TILE_VIEWS) > $(CLUSTER_WORK)/reports/check_cluster_floorplan.txt; \
	  status=$$?; cat $(CLUSTER_WORK)/reports/check_cluster_floorplan.txt; exit $$status
	cd $(CLUSTER_ROOT) && python3 tests/check_channels.py $(CLUSTER_WORK)/results/3_place.odb > $(CLUSTER_WORK)/reports/check_channels.txt; \
	  status=$$?; cat $(CLUSTER_WORK)/reports/check_channels.txt; exit $$status

# estimated against extracted parasitics, and each stage's slack against sign-off's whole run
CLUSTER_SIGNOFF = $(CLUSTER_ROOT)/build/signoff/bp_cluster
CLUSTER_CORRELATE = $(CLUSTER_ORFS) SIGNOFF_REPORT=$(CLUSTER_SIGNOFF)/report.json \
  CORRELATE_SPEF=$(CLUSTER_SIGNOFF)/parasitics/SS.spef

.PHONY: bp_cluster-correlate bp_cluster-correlate-nets
bp_cluster-correlate:
	$(CLUSTER_CORRELATE) do-correlate

bp_cluster-correlate-nets:
	$(CLUSTER_CORRELATE) do-correlate-nets

# a stage's slack under the platform's and the fitted layer RC (CORRELATE_STAGE=3_place, 4_cts or 5_1_grt)
.PHONY: bp_cluster-correlate-stage
bp_cluster-correlate-stage:
	$(CLUSTER_CORRELATE) do-correlate-stage

# slew at every clock tree pin of the routed cluster, tile clock pins against their budget
.PHONY: bp_cluster-clock-slew
bp_cluster-clock-slew:
	$(CLUSTER_ORFS) do-clock-slew

# the clock slew check, the scan enable tree and flat timing again on the functional ECO's layout and
# sign-off
FUNCTION_ECO_LAYOUT = $(CLUSTER_ROOT)/build/bp_cluster_eco/results/8_function_eco
.PHONY: bp_cluster_eco-clock-slew bp_cluster_eco-scan-enable bp_cluster_eco-flat
bp_cluster_eco-clock-slew:
	$(CLUSTER_ORFS) do-clock-slew CLOCK_SLEW_LAYOUT=$(FUNCTION_ECO_LAYOUT) LOG_DIR=$(CLUSTER_ROOT)/build/bp_cluster_eco/logs

bp_cluster_eco-scan-enable:
	$(CLUSTER_ORFS) do-scan-enable-report LAYOUT=$(FUNCTION_ECO_LAYOUT) LOG_DIR=$(CLUSTER_ROOT)/build/bp_cluster_eco/logs \
	  SCAN_ENABLE_REPORT=$(CLUSTER_ROOT)/build/bp_cluster_eco/reports/scan_enable_tree.rpt

bp_cluster_eco-flat:
	$(CLUSTER_ORFS) do-flat-timing CLUSTER_SIGNOFF=$(CLUSTER_ROOT)/build/signoff/bp_cluster_eco \
	  FLAT_OUT=$(CLUSTER_ROOT)/build/bp_cluster_eco/flat
