# bp_tile flow targets, for the project Makefile or make -f flow/bp_tile.mk

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
TECH_OUT ?= $(TILE_ROOT)/build/tech
TILE_WORK ?= $(TILE_ROOT)/build/bp_tile
TILE_THREADS ?= 8

# Committed inputs get back the date of their content's first build, so that the stock flow's
# date-based rules redo a stage only when what it reads has changed.
CONTENT_DATES := $(shell $(or $(PYTHON),python3) $(TILE_ROOT)/flow/common/content_dates.py \
  $(TILE_ROOT)/build/input_dates.json --root $(TILE_ROOT))
ifneq ($(.SHELLSTATUS),0)
  $(error content_dates.py failed: $(CONTENT_DATES))
endif
ifneq ($(CONTENT_DATES),)
  $(info $(CONTENT_DATES))
endif

TILE_ORFS = $(MAKE) --no-print-directory -C $(TILE_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_ROOT)/flow/bp_tile/config.mk FLOW_HOME=$(FLOW_HOME) TECH_DIR=$(TECH_OUT) \
  WORK_HOME=$(TILE_WORK) RESULTS_DIR=$(TILE_WORK)/results LOG_DIR=$(TILE_WORK)/logs \
  REPORTS_DIR=$(TILE_WORK)/reports OBJECTS_DIR=$(TILE_WORK)/objects NUM_CORES=$(TILE_THREADS)

.PHONY: tech bp_tile-synth bp_tile-floorplan bp_tile-place bp_tile-gpl-check bp_tile-check bp_tile-views \
  bp_tile-early bp_tile-cts bp_tile-route bp_tile-final

# technology set-up
tech: $(TECH_OUT)/tech.mk

$(TECH_OUT)/tech.mk: $(TILE_ROOT)/flow/tech/make_tech.py $(TILE_ROOT)/flow/tech/layer_rc_fit.tcl
	$(PYTHON) $< --platform $(FLOW_HOME)/platforms/asap7 --out $(TECH_OUT)

# flow stages
bp_tile-synth: tech
	$(TILE_ORFS) synth

bp_tile-floorplan: bp_tile-synth
	$(TILE_ORFS) floorplan

bp_tile-place: bp_tile-floorplan
	$(TILE_ORFS) place

# Metrics reports after placement are left out: each costs about half a minute a stage.
TILE_LATE = SKIP_REPORT_METRICS=1

bp_tile-cts: bp_tile-place
	$(TILE_ORFS) cts $(TILE_LATE)

bp_tile-route: bp_tile-cts
	$(TILE_ORFS) route $(TILE_LATE)

bp_tile-final: bp_tile-route
	$(TILE_ORFS) do-final-results $(TILE_LATE)

# CI: through global placement, failing on an unconstrained endpoint, an SDC pattern that matches
# nothing, an illegal macro or a supply that is not in one piece
bp_tile-gpl-check: bp_tile-synth
	$(TILE_ORFS) $(TILE_WORK)/results/3_3_place_gp.odb
	$(TILE_ORFS) do-grid-check
	$(TILE_ORFS) do-constraint-check

# floorplan and scan targets of the placed tile, after detailed placement because global
# placement leaves cells inside the SRAM keep-outs
bp_tile-check: bp_tile-place
	$(PYTHON) $(TILE_ROOT)/tests/check_floorplan.py --level bp_tile --results $(TILE_WORK)/results \
	  --tech $(TECH_OUT) --report $(TILE_WORK)/reports/check_floorplan.txt

# constraints and taps in sign-off's modes
bp_tile-early: bp_tile-place
	signoff run $(TILE_ROOT)/signoff/bp_tile.toml --early $(TILE_WORK)/results/3_place.odb

# abstract for the cluster: LEF and Liberty at ss, ff and tt from 3_place, or from 2_floorplan with
# TILE_VIEW_SOURCE=2_floorplan
TILE_VIEW_SOURCE ?= 3_place
bp_tile-views: tech
	$(TILE_ORFS) $(TILE_WORK)/results/$(TILE_VIEW_SOURCE).odb
	$(TILE_ORFS) do-views ABSTRACT_SOURCE=$(TILE_VIEW_SOURCE)

# timing ECO on the routed tile, the last stage: its results, 7_timing_eco.* in TILE_ECO/results, are
# the tile's layout for every later step (flow/common/eco.mk)
TILE_ECO = $(TILE_WORK)/eco
TILE_LAYOUT = $(TILE_ECO)/results/7_timing_eco
.PHONY: bp_tile-eco
bp_tile-eco: bp_tile-final
	$(TILE_ORFS) do-timing-eco $(TILE_LATE)

# hand-off views: LEF and Liberty of the routed tile with its extracted parasitics
.PHONY: bp_tile-handoff-views
bp_tile-handoff-views: bp_tile-eco
	$(TILE_ORFS) do-views RESULTS_DIR=$(dir $(TILE_LAYOUT)) ABSTRACT_SOURCE=$(notdir $(TILE_LAYOUT))

# estimated against extracted parasitics, and each stage's slack against sign-off's whole run
TILE_SIGNOFF = $(TILE_ROOT)/build/signoff/bp_tile
TILE_CORRELATE = $(TILE_ORFS) SIGNOFF_REPORT=$(TILE_SIGNOFF)/report.json \
  CORRELATE_SPEF=$(TILE_SIGNOFF)/parasitics/SS.spef

.PHONY: bp_tile-correlate bp_tile-correlate-nets
bp_tile-correlate:
	$(TILE_CORRELATE) do-correlate

bp_tile-correlate-nets:
	$(TILE_CORRELATE) do-correlate-nets

# a stage's slack under the platform's and the fitted layer RC (CORRELATE_STAGE=3_place, 4_cts or 5_1_grt)
.PHONY: bp_tile-correlate-stage
bp_tile-correlate-stage:
	$(TILE_CORRELATE) do-correlate-stage

# slew at every clock tree pin of the routed tile, SS and FF, func and shift
.PHONY: bp_tile-clock-slew bp_tile-clock-slew-fault
bp_tile-clock-slew:
	$(TILE_ORFS) do-clock-slew

# The check must fail with its limit halved, and on a missing database.
TILE_SLEW_FAULT = $(TILE_WORK)/logs/clock_slew_fault
bp_tile-clock-slew-fault:
	mkdir -p $(TILE_SLEW_FAULT)
	! $(TILE_ORFS) do-clock-slew CLOCK_SLEW_SCALE=0.5 LOG_DIR=$(TILE_SLEW_FAULT)
	grep -q '^FAIL  ss func: .* pins over' $(TILE_SLEW_FAULT)/clock_slew_ss_func.log
	! $(TILE_ORFS) do-clock-slew CLOCK_SLEW_LAYOUT=$(TILE_WORK)/missing LOG_DIR=$(TILE_SLEW_FAULT)
	grep -q '^FAIL  .*missing.odb is missing' $(TILE_SLEW_FAULT)/clock_slew_ss_func.log
	@echo "the clock slew check failed on both bad inputs"
