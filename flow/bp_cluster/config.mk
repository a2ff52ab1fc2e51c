# bp_cluster settings for OpenROAD-flow-scripts, by stage: the top, with the tiles as macros

export DESIGN_NAME = bp_cluster
export DESIGN_NICKNAME = bp_cluster
export PLATFORM = asap7

CLUSTER_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(CLUSTER_FLOW)/../..)
TECH_DIR ?= $(PROJECT_ROOT)/build/tech
TILE_VIEWS ?= $(PROJECT_ROOT)/build/bp_tile/views
TILE_LAYOUT ?= $(PROJECT_ROOT)/build/bp_tile/eco/results/7_timing_eco
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
export CLUSTER_FLOW PROJECT_ROOT TILE_VIEWS COMMON_FLOW

ifeq ($(wildcard $(TECH_DIR)/tech.mk),)
  $(error $(TECH_DIR)/tech.mk is missing: run make -f flow/bp_tile.mk tech)
endif
include $(TECH_DIR)/tech.mk
export TECH_TCL = $(TECH_DIR)/tech.tcl

# The platform sets its own list with a plain assignment after this file.
override export DONT_USE_CELLS = $(TECH_DONT_USE)
export LAYER_PARASITICS_FILE = $(TECH_LAYER_RC)

# constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/bp_cluster.sdc
# Later stages erase SDC_FILE, so hooks that read the SDC again find it under this name.
export CLUSTER_SDC = $(SDC_FILE)
# The flow times a mode of its own: func's periods with scan_en free, so that shift paths are repaired too.
export MODE = flow

# synthesis
# The design's file list less the tile's own, since the tile's Liberty view
# stands for it; bp_pkg serves both.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; \
  files = lambda name: json.load(open('$(PROJECT_ROOT)/designs/' + name + '.json'))['files']; \
  tile = set(files('bp_tile')) - {'rtl/bp_pkg.sv'}; \
  print(' '.join(f for f in files('bp_cluster') if f not in tile))"))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CLUSTER_FLOW)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(TILE_VIEWS)/bp_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/bp_tile_ss.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/bp_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/bp_tile_ff.lib

# floorplan
# outline.tcl sizes the 1.5:1 bounding box from the tile abstract, and
# floorplan.tcl blocks the notch that makes it an L.
export PRE_FLOORPLAN_TCL = $(CLUSTER_FLOW)/outline.tcl
export CLUSTER_CORE_MARGIN = 1.08
export TILE_MARGIN_UM = 4.32
export CHANNEL_UM = 12
export SPINE_UM = 30
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/scan_stitch.tcl
# The enable becomes a buffer tree once the sinks are placed, before repair_design, and stays
# dont_touch from then on. The fan-out and cells are derived in the specification (Scan). The
# port lies 246 um from the sinks' centroid, so a port buffer drives the root.
export SCAN_ENABLE_PORT = scan_en
export PRE_RESIZE_TCL = $(COMMON_FLOW)/scan_enable_tree.tcl
export SCAN_ENABLE_FANOUT = 16
export SCAN_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
export SCAN_ENABLE_PORT_BUFFER = BUFx12f_ASAP7_75t_L

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = $(TECH_SETUP_MARGIN_PLACE)
export POST_DETAIL_PLACE_TCL = $(CLUSTER_FLOW)/place_report.tcl

# clock tree
export CTS_BUF_LIST = $(TECH_CTS_BUFFERS)
export PRE_CTS_TCL = $(CLUSTER_FLOW)/pre_cts.tcl
# Port budgets need the built tree, so timing is repaired in POST_CTS_TCL after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_FLOW)/post_cts.tcl
# The tile pins get a trunk of their own after CTS (tile_clock.tcl), with one hop per column pitch.
export CLUSTER_TILE_CLOCK_REPEAT = 120
export TECH_SETUP_MARGIN_CTS TECH_SETUP_MARGIN_GRT
export HOLD_SLACK_MARGIN = 8
# Early derate on the tiles' views in the flow's own mode and in the ECO's hold repair. A view holds
# one clock-to-output table, the tile's late timing without derates, which hold checks here read
# too. On closure-1's tile at FF, px_valid into 1.44 fF reads 186.8 ps there, and 180.0 ps in the
# tile's early timing, 171.0 ps with its 5% early derate; and the view puts the tile's clk pin
# 3.0 ps later than flat timing does (u_tile_7). Hold from a tile is read right with at most
# (171.0 - 3.0) / 186.8 = 0.90, and 0.87 leaves about 5.5 ps, the margin that hold inside a block
# needs when it is timed flat. With 0.90 on views that stood 3% high, flat timing of closure-1
# read -0.1 ps on u_tile_7/px_valid where this mode read +6.2 ps.
export TILE_HOLD_DERATE = 0.87

# routing
# Signals up to M7; M8 and M9 carry the supply mesh. Clock nets use M5 to M7.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/post_route.tcl
# Long nets go to M5 to M7 with repeaters, derived in the specification (Long wires).
export LONG_NET_UM = 100
export REPEATER_UM = 150
export LONG_NET_SLEW_MARGIN = 20
# Every repair_design keeps 20% of the slew limit. With 10% (cluster-route-6), pins on an 82-load
# net still ended 3 ps over the 320 ps limit at SS and 32 ps at FF once extracted, where the
# global-route estimate had them under it.
export SLEW_MARGIN = 20

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_report.tcl
# The tiles' layout comes from the tile's own run, after its timing ECO.
export ADDITIONAL_GDS = $(TILE_LAYOUT).gds
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/bp_tile_tt.lib

# static IR estimate of a placed or routed database, both rails at TT
# The tiles draw the 62.2 mW of the tile's own sign-off (run tile-route-3).
export IR_TILE_MW = 62.2
export IR_VOLTS = 0.7
IR_STAGE ?= 3_place
IR_ODB ?= $(RESULTS_DIR)/$(IR_STAGE).odb
IR_SDC ?= $(RESULTS_DIR)/$(IR_STAGE).sdc
IR_OUT ?= $(REPORTS_DIR)/ir_$(IR_STAGE)
IR_POWER_TSV ?=
IR_REGRID ?=
.PHONY: do-ir-estimate
do-ir-estimate:
	mkdir -p $(IR_OUT)
	set -o pipefail; IR_ODB=$(IR_ODB) IR_SDC=$(IR_SDC) IR_OUT=$(IR_OUT) IR_POWER_TSV=$(IR_POWER_TSV) IR_REGRID=$(IR_REGRID) \
	  $(OPENROAD_CMD) $(CLUSTER_FLOW)/ir_estimate.tcl 2>&1 | tee $(IR_OUT)/ir_estimate.log

# timing ECO on the routed database
export ECO_SDC = $(CLUSTER_SDC)
export ECO_SETUP_MARGIN = 10
# The ECO meets func, the mode that sign-off times at the core period; the flow's own mode also
# times the tiles' scan inputs, which func drops.
export ECO_MODE = func
# Before any repair, the tile clock is balanced again on the extracted wires by Vt swaps.
export ECO_CLOCK_TCL = $(CLUSTER_FLOW)/clock_balance.tcl
# Hold is then repaired with the flow's own allowance on the tiles' views (TILE_HOLD_DERATE). In
# closure-1 the flow's last hold repair came before the detailed route and the balance, and flat
# timing read hold from u_tile_7 into the spine at -0.1 ps at FF.
export ECO_HOLD_TCL = $(CLUSTER_FLOW)/eco_hold.tcl
ECO_INPUTS = $(addprefix $(CLUSTER_FLOW)/,clock_arrivals.tcl supply_rc.tcl stage_report.tcl clock_latency.tcl) \
  $(COMMON_FLOW)/timing_report.tcl $(TILE_VIEWS)/bp_tile_ss.lib $(TILE_VIEWS)/bp_tile_ff.lib $(TILE_VIEWS)/bp_tile_tt.lib \
  $(TILE_VIEWS)/bp_tile.lef $(TILE_LAYOUT).gds
include $(COMMON_FLOW)/eco.mk

# slew and capacitance of SLEW_STAGE at ss, tt and ff, one corner a session
SLEW_STAGE ?= 5_1_grt
.PHONY: do-slew
do-slew:
	set -o pipefail; for corner in ss tt ff; do \
	  case $$corner in \
	    ss) libs="$(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/bp_tile_ss.lib" ;; \
	    tt) libs="$(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/bp_tile_tt.lib" ;; \
	    ff) libs="$(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/bp_tile_ff.lib" ;; \
	  esac; \
	  SLEW_CORNER=$$corner SLEW_LIBS="$$libs" SLEW_STAGE=$(SLEW_STAGE) $(OPENROAD_CMD) \
	    $(CLUSTER_FLOW)/slew_report.tcl 2>&1 | tee $(LOG_DIR)/$(SLEW_STAGE)_slew_$$corner.log || exit 1; \
	done

# hand-off views of the routed cluster
export ABSTRACT_DIR = $(WORK_HOME)/views
ABSTRACT_SOURCE ?= 6_final
export ABSTRACT_SOURCE
include $(COMMON_FLOW)/views.mk
include $(COMMON_FLOW)/correlate.mk

# slew at every clock tree pin of the routed level
CLOCK_SLEW_SDC = $(CLUSTER_SDC)
CLOCK_SLEW_TILE_SDC = $(PROJECT_ROOT)/constraints/bp_tile.sdc
include $(COMMON_FLOW)/clock_slew.mk

# scan enable tree of the routed level, in shift mode at SS and FF
SCAN_ENABLE_SDC = $(CLUSTER_SDC)
include $(COMMON_FLOW)/scan_enable.mk

# flat timing across the hierarchy, from sign-off's outputs of both levels, one mode and corner a session
TILE_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/bp_tile
CLUSTER_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/bp_cluster
FLAT_OUT ?= $(WORK_HOME)/flat
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
.PHONY: do-flat-timing
do-flat-timing:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(WC_NLDM_LIB_FILES) $(SRAM_LIB)"; else libs="$(BC_NLDM_LIB_FILES) $(SRAM_LIB)"; fi; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_OUT=$(FLAT_OUT) TILE_SIGNOFF=$(TILE_SIGNOFF) \
	      CLUSTER_SIGNOFF=$(CLUSTER_SIGNOFF) sta -no_splash -threads $(NUM_CORES) -exit $(CLUSTER_FLOW)/flat_timing.tcl \
	      2>&1 | tee $(FLAT_OUT)/flat_$${mode}_$$corner.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  done; \
	done
	$(PYTHON_EXE) $(PROJECT_ROOT)/tests/check_flat_timing.py $(FLAT_OUT) | tee $(FLAT_OUT)/check_flat_timing.txt; \
	  exit $${PIPESTATUS[0]}

# content stamps
# Hook scripts, views and settings that the stock flow does not track go into one stamp for each
# stage, rewritten only when their content changes, so a stage is redone exactly when what it reads
# changes.
ifneq ($(OBJECTS_DIR),)
STAMPS = $(OBJECTS_DIR)/stamps
SYNTH_INPUTS = $(TECH_DIR)/tech.mk $(CLUSTER_FLOW)/synth.tcl $(TILE_VIEWS)/bp_tile_ss.lib $(SDC_FILE)
SYNTH_SETTINGS = VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_ARGS ADDER_MAP_FILE ABC_AREA ABC_CLOCK_PERIOD_IN_PS \
  CORNER ASAP7_USE_VT DONT_USE_CELLS
FLOORPLAN_INPUTS = $(addprefix $(CLUSTER_FLOW)/,outline.tcl floorplan.tcl pins.tcl pdn.tcl) \
  $(TILE_VIEWS)/bp_tile.lef $(TILE_VIEWS)/bp_tile_ff.lib $(TECH_DIR)/tech.tcl $(TECH_DIR)/layer_rc.tcl
FLOORPLAN_SETTINGS = CLUSTER_CORE_MARGIN TILE_MARGIN_UM CHANNEL_UM SPINE_UM MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS MODE SETUP_SLACK_MARGIN TILE_HOLD_DERATE
PLACE_INPUTS = $(addprefix $(CLUSTER_FLOW)/,scan_stitch.tcl place_report.tcl) $(COMMON_FLOW)/scan_enable_tree.tcl
PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SLEW_MARGIN SCAN_ENABLE_PORT SCAN_ENABLE_FANOUT \
  SCAN_ENABLE_BUFFER SCAN_ENABLE_PORT_BUFFER
CTS_INPUTS = $(addprefix $(CLUSTER_FLOW)/,pre_cts.tcl post_cts.tcl tile_clock.tcl stage_report.tcl clock_arrivals.tcl \
  clock_latency.tcl port_buffers.tcl) \
  $(COMMON_FLOW)/timing_report.tcl $(COMMON_FLOW)/vt_cap.tcl $(COMMON_FLOW)/scan_reorder.tcl
CTS_SETTINGS = CTS_BUF_LIST SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN TECH_SETUP_MARGIN_CTS MIN_CLK_ROUTING_LAYER \
  CLUSTER_TILE_CLOCK_REPEAT LONG_NET_UM
GRT_INPUTS = $(addprefix $(CLUSTER_FLOW)/,pre_route.tcl post_route.tcl long_nets.tcl)
GRT_SETTINGS = TECH_SETUP_MARGIN_GRT LONG_NET_UM REPEATER_UM LONG_NET_SLEW_MARGIN SLEW_MARGIN
FINAL_INPUTS = $(addprefix $(CLUSTER_FLOW)/,pre_final.tcl supply_rc.tcl final_report.tcl)
FINAL_SETTINGS = CORNERS
GDS_INPUTS = $(TILE_LAYOUT).gds
stamp_settings = $(foreach name,$($(1)_SETTINGS),'$(name)=$($(name))')

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(STAMPS)/synth
$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(STAMPS)/place
$(RESULTS_DIR)/4_1_cts.odb: $(STAMPS)/cts
$(RESULTS_DIR)/5_1_grt.odb: $(STAMPS)/grt
$(LOG_DIR)/6_report.log: $(STAMPS)/final
$(RESULTS_DIR)/6_1_merged.gds: $(STAMPS)/gds
$(OBJECTS_DIR)/6_final_gds.done: $(STAMPS)/gds

$(STAMPS)/%: FORCE
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $@ --file $($(call stage_upper,$*)_INPUTS) \
	  --setting $(call stamp_settings,$(call stage_upper,$*))
stage_upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: FORCE
FORCE:
endif
