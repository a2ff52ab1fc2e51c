# bp_tile settings for OpenROAD-flow-scripts, by stage

export DESIGN_NAME = bp_tile
export DESIGN_NICKNAME = bp_tile
export PLATFORM = asap7

TILE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
TECH_DIR ?= $(PROJECT_ROOT)/build/tech
export TILE_FLOW PROJECT_ROOT COMMON_FLOW

ifeq ($(wildcard $(TECH_DIR)/tech.mk),)
  $(error $(TECH_DIR)/tech.mk is missing: run make -f flow/bp_tile.mk tech)
endif
include $(TECH_DIR)/tech.mk
export TECH_TCL = $(TECH_DIR)/tech.tcl

# The platform sets its own list with a plain assignment after this file.
override export DONT_USE_CELLS = $(TECH_DONT_USE)
export LAYER_PARASITICS_FILE = $(TECH_LAYER_RC)

# constraints
# The flow times a mode of its own: func's period with scan_en free, so that shift paths are repaired too.
export SDC_FILE = $(PROJECT_ROOT)/constraints/bp_tile.sdc
# Later stages erase SDC_FILE, so hooks that read the SDC again find it under this name.
export TILE_SDC = $(SDC_FILE)
export MODE = flow

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/bp_tile.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export POST_SYNTH_TCL = $(TILE_FLOW)/post_synth.tcl
# Sign-off allows 1.5 times its cells setting of 48,000.
export TILE_PLANNED_CELLS = 24000
export TILE_CELL_CEILING = 72000

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export TILE_UTILIZATION = 52
export TILE_ASPECT = 1.667
export TILE_CORE_MARGIN = 0.27
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
# Straps every 2.7 um on M5 and M6 keep the estimated static drop in the tile near 0.5%, under its 0.6% share.
export TILE_STRAP_PITCH = 2.7
export TILE_STRAP_OFFSET = 0.1
export TILE_STRAP_PAIR = 0.312
export TILE_M6_PITCH = 2.7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = clk:0 clk:1 clk:2 clk:3
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
# The enable becomes a buffer tree once the sinks are placed, before repair_design, and stays
# dont_touch from then on. The fan-out and cell are derived in the specification (Scan).
export PRE_RESIZE_TCL = $(COMMON_FLOW)/scan_enable_tree.tcl
export SCAN_ENABLE_FANOUT = 32
export SCAN_ENABLE_BUFFER = BUFx8_ASAP7_75t_L

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = $(TECH_SETUP_MARGIN_PLACE)
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/place_report.tcl

# clock tree
export CTS_BUF_LIST = $(TECH_CTS_BUFFERS)
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl
# Port budgets need the built tree, so timing is repaired in POST_CTS_TCL after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export TECH_SETUP_MARGIN_CTS TECH_SETUP_MARGIN_GRT
# The cluster's flat timing reads hold inside the tile about 5 ps worse than the tile alone.
export HOLD_SLACK_MARGIN = 8

# routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/post_route.tcl

# final report
export POST_FINAL_REPORT_TCL = $(TILE_FLOW)/final_report.tcl

# views for the cluster
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ABSTRACT_DIR = $(WORK_HOME)/views
ABSTRACT_SOURCE ?= 3_place
export ABSTRACT_SOURCE

# timing ECO on the routed database
export ECO_SDC = $(TILE_SDC)
export ECO_SETUP_MARGIN = 10
ECO_INPUTS = $(TILE_FLOW)/stage_report.tcl $(COMMON_FLOW)/timing_report.tcl

# own checks and views, run with all of the flow's variables
include $(COMMON_FLOW)/eco.mk
include $(COMMON_FLOW)/views.mk
include $(COMMON_FLOW)/correlate.mk

# slew at every clock tree pin of the routed level
CLOCK_SLEW_SDC = $(TILE_SDC)
CLOCK_SLEW_TILE_SDC = 
include $(COMMON_FLOW)/clock_slew.mk

# scan enable tree of the routed level, in shift mode at SS and FF
SCAN_ENABLE_SDC = $(TILE_SDC)
include $(COMMON_FLOW)/scan_enable.mk

.PHONY: do-grid-check do-constraint-check
do-grid-check:
	$(OPENROAD_CMD) $(COMMON_FLOW)/grid_check.tcl 2>&1 | tee $(LOG_DIR)/2_grid_check.log

do-constraint-check:
	$(OPENROAD_CMD) $(COMMON_FLOW)/constraint_check.tcl 2>&1 | tee $(LOG_DIR)/3_3_constraint_check.log


# content stamps
# Hook scripts and settings that the stock flow does not track go into one stamp for each stage,
# rewritten only when their content changes, so a stage is redone exactly when what it reads changes.
ifneq ($(OBJECTS_DIR),)
STAMPS = $(OBJECTS_DIR)/stamps
SYNTH_INPUTS = $(TECH_DIR)/tech.mk
SYNTH_SETTINGS = VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS \
  ADDER_MAP_FILE ABC_AREA ABC_CLOCK_PERIOD_IN_PS CORNER ASAP7_USE_VT DONT_USE_CELLS ADDITIONAL_LIBS
NETLIST_INPUTS = $(TILE_FLOW)/post_synth.tcl $(COMMON_FLOW)/cell_count.py
NETLIST_SETTINGS = TILE_PLANNED_CELLS TILE_CELL_CEILING
FLOORPLAN_INPUTS = $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/macros.tcl $(TILE_FLOW)/pdn.tcl \
  $(TILE_FLOW)/post_floorplan.tcl $(COMMON_FLOW)/scan_swap.tcl $(COMMON_FLOW)/vt_cap.tcl \
  $(TECH_DIR)/tech.tcl $(TECH_DIR)/layer_rc.tcl
FLOORPLAN_SETTINGS = TILE_UTILIZATION TILE_ASPECT TILE_CORE_MARGIN TILE_STRAP_PITCH TILE_STRAP_OFFSET \
  TILE_STRAP_PAIR TILE_M6_PITCH REMOVE_ABC_BUFFERS MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER SETUP_SLACK_MARGIN SCAN_ENABLE_PORT CORNERS SLOW_LIB_FILES FAST_LIB_FILES MODE
PLACE_INPUTS = $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/scan_enable_tree.tcl
PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT \
  SCAN_PORT_BUFFER SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER
DETAIL_INPUTS = $(TILE_FLOW)/place_report.tcl $(COMMON_FLOW)/timing_report.tcl $(COMMON_FLOW)/vt_cap.tcl
DETAIL_SETTINGS = TILE_SDC
CTS_INPUTS = $(TILE_FLOW)/pre_cts.tcl $(TILE_FLOW)/post_cts.tcl $(TILE_FLOW)/stage_report.tcl \
  $(COMMON_FLOW)/timing_report.tcl $(COMMON_FLOW)/vt_cap.tcl $(COMMON_FLOW)/scan_reorder.tcl $(TILE_SDC)
CTS_SETTINGS = CTS_BUF_LIST SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN TECH_SETUP_MARGIN_CTS MIN_CLK_ROUTING_LAYER
GRT_INPUTS = $(TILE_FLOW)/pre_route.tcl $(TILE_FLOW)/post_route.tcl
GRT_SETTINGS = TECH_SETUP_MARGIN_GRT
FINAL_INPUTS = $(TILE_FLOW)/final_report.tcl
FINAL_SETTINGS = CORNERS
stamp_settings = $(foreach name,$($(1)_SETTINGS),'$(name)=$($(name))')

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(STAMPS)/synth
$(RESULTS_DIR)/1_synth.odb: $(STAMPS)/netlist
$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(STAMPS)/place
$(RESULTS_DIR)/3_5_place_dp.odb: $(STAMPS)/detail
$(RESULTS_DIR)/4_1_cts.odb: $(STAMPS)/cts
$(RESULTS_DIR)/5_1_grt.odb: $(STAMPS)/grt
$(LOG_DIR)/6_report.log: $(STAMPS)/final

$(STAMPS)/synth: FORCE
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $@ --file $(SYNTH_INPUTS) --setting $(call stamp_settings,SYNTH)
$(STAMPS)/netlist: FORCE
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $@ --file $(NETLIST_INPUTS) --setting $(call stamp_settings,NETLIST)
$(STAMPS)/floorplan: FORCE
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $@ --file $(FLOORPLAN_INPUTS) --setting $(call stamp_settings,FLOORPLAN)
$(STAMPS)/place: FORCE
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $@ --file $(PLACE_INPUTS) --setting $(call stamp_settings,PLACE)
$(STAMPS)/detail: FORCE
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $@ --file $(DETAIL_INPUTS) --setting $(call stamp_settings,DETAIL)
$(STAMPS)/cts: FORCE
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $@ --file $(CTS_INPUTS) --setting $(call stamp_settings,CTS)
$(STAMPS)/grt: FORCE
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $@ --file $(GRT_INPUTS) --setting $(call stamp_settings,GRT)
$(STAMPS)/final: FORCE
	@$(PYTHON_EXE) $(COMMON_FLOW)/stamp.py $@ --file $(FINAL_INPUTS) --setting $(call stamp_settings,FINAL)

.PHONY: FORCE
FORCE:
endif
