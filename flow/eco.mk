# Functional ECO of the routed cluster: the patched RTL's changed registers and cones copied into the base database

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
ECO_TECH ?= $(ECO_ROOT)/build/tech
TILE_VIEWS ?= $(ECO_ROOT)/build/bp_tile/views
ECO_THREADS ?= 4
ECO_WORK ?= $(ECO_ROOT)/build/bp_cluster_eco
# The routed cluster that the ECO starts from, after its timing ECO, as a path prefix of its files
ECO_BASE ?= $(ECO_ROOT)/build/bp_cluster/eco/results/7_timing_eco
ECO_BASE_FILES = $(addprefix $(ECO_BASE).,odb sdc spef v)

ECO_RTL_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*_rtl.patch))
ECO_TB_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*_tb.patch))
ECO_DESIGN = $(ECO_ROOT)/eco/bp_cluster_eco.json

.PHONY: bp_cluster_eco bp_cluster_eco-source bp_cluster_eco-synth

# patched copy of the sources
bp_cluster_eco-source:
	$(PYTHON) $(ECO_ROOT)/flow/eco/source.py $(ECO_WORK)/src --root $(ECO_ROOT) \
	  --rtl-patch $(ECO_RTL_PATCHES) --tb-patch $(ECO_TB_PATCHES)

# synthesis of the patched RTL with the cluster's own settings
# The file list is the ECO design's, less the tile's own files, as for the cluster itself.
ECO_SYNTH = $(ECO_WORK)/synth
ECO_VERILOG = $(addprefix $(ECO_ROOT)/,$(shell $(PYTHON) -c "import json, os; \
  tile = set(json.load(open('$(ECO_ROOT)/designs/bp_tile.json'))['files']) - {'rtl/bp_pkg.sv'}; \
  files = json.load(open('$(ECO_DESIGN)'))['files']; \
  print(' '.join(f for f in files if f.split('/src/', 1)[-1] not in tile))"))
ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_ROOT)/flow/bp_cluster/config.mk FLOW_HOME=$(FLOW_HOME) TECH_DIR=$(ECO_TECH) \
  NUM_CORES=$(ECO_THREADS) TILE_VIEWS=$(TILE_VIEWS)
ECO_SYNTH_DIRS = WORK_HOME=$(ECO_SYNTH) RESULTS_DIR=$(ECO_SYNTH)/results LOG_DIR=$(ECO_SYNTH)/logs \
  REPORTS_DIR=$(ECO_SYNTH)/reports OBJECTS_DIR=$(ECO_SYNTH)/objects

bp_cluster_eco-synth: bp_cluster_eco-source
	$(ECO_ORFS) $(ECO_SYNTH_DIRS) VERILOG_FILES="$(ECO_VERILOG)" synth

# Each later step is redone only when the content of what it reads changes: its stamp is rewritten
# by flow/common/stamp.py only then, and the step's result depends on the stamp.
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_LIBERTY = $(sort $(filter-out %FAKE.lib,$(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,asap7sc7p5t_$(group)_$(vt)_SS_*.lib*)))))) \
  $(TILE_VIEWS)/bp_tile_ss.lib
ECO_PATCH_JSON = $(ECO_WORK)/compare/patch.json
ECO_PATCH = $(ECO_WORK)/compare/patch.tcl
ECO_RESULTS = $(ECO_WORK)/results
ECO_DIRS = WORK_HOME=$(ECO_WORK) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_WORK)/logs \
  REPORTS_DIR=$(ECO_WORK)/reports OBJECTS_DIR=$(ECO_WORK)/objects
ECO_STEP = $(ECO_ORFS) -f $(ECO_ROOT)/flow/eco/orfs.mk $(ECO_DIRS) SKIP_REPORT_METRICS=1
# Setup margin of the ECO's timing repair, which reads placement estimates: on a path of the ECO's
# size (integration-1: 1.5 ns of arrival, 647 ps of it in one gate behind a net across the spine) a 10%
# error of the estimated wire capacitance, as the pending correlation item gives for the cluster's M3,
# is about 25 ps.
FUNCTION_ECO_SETUP_MARGIN ?= 25
# Pins that the router found without access point in earlier attempts, kept between runs
ECO_ACCESS = $(ECO_WORK)/reports/8_function_eco_access.txt
ECO_FINAL = $(addprefix $(ECO_RESULTS)/8_function_eco.,odb sdc v spef def gds)

.PHONY: bp_cluster_eco-compare bp_cluster_eco-apply bp_cluster_eco-final bp_cluster_eco-timing
bp_cluster_eco: bp_cluster_eco-timing bp_cluster_eco-frozen

# changed registers and ports, and their cones
bp_cluster_eco-compare: bp_cluster_eco-synth
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/eco.mk $(ECO_PATCH)

$(ECO_STAMPS)/compare: FORCE_ECO
	@$(PYTHON) $(ECO_ROOT)/flow/common/stamp.py $@ --file $(ECO_BASE).v $(ECO_SYNTH)/results/1_2_yosys.v \
	  $(ECO_ROOT)/flow/eco/cone_match.py $(ECO_LIBERTY) --setting 'ECO_LIBERTY=$(ECO_LIBERTY)'

$(ECO_PATCH): $(ECO_STAMPS)/compare
	mkdir -p $(dir $@)
	$(PYTHON) $(ECO_ROOT)/flow/eco/cone_match.py --base $(ECO_BASE).v --patched $(ECO_SYNTH)/results/1_2_yosys.v \
	  --top bp_cluster --liberty $(ECO_LIBERTY) --ignore-port 'scan_out*' --out $(ECO_PATCH_JSON) \
	  --summary $(ECO_WORK)/compare/summary.txt

# the cones in the routed database, placed and routed
bp_cluster_eco-apply: bp_cluster_eco-compare
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/eco.mk $(ECO_RESULTS)/6_1_fill.odb

$(ECO_STAMPS)/apply: FORCE_ECO
	@$(PYTHON) $(ECO_ROOT)/flow/common/stamp.py $@ --file $(ECO_BASE).odb $(ECO_BASE).sdc $(ECO_PATCH) \
	  $(addprefix $(ECO_ROOT)/flow/,eco/function_eco.tcl eco/function_repair.tcl eco/orfs.mk common/drc_markers.tcl \
	  common/eco_route.tcl bp_cluster/config.mk) $(ECO_TECH)/tech.mk \
	  --setting 'ECO_THREADS=$(ECO_THREADS)' 'FUNCTION_ECO_SETUP_MARGIN=$(FUNCTION_ECO_SETUP_MARGIN)'

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/apply
	$(ECO_STEP) ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_PATCH) ECO_ACCESS=$(ECO_ACCESS) \
	  FUNCTION_ECO_SETUP_MARGIN=$(FUNCTION_ECO_SETUP_MARGIN) do-function-eco

# final report, SPEF and GDS, as the timing ECO writes them
bp_cluster_eco-final: bp_cluster_eco-apply
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/eco.mk $(ECO_FINAL)

$(ECO_STAMPS)/final: FORCE_ECO
	@$(PYTHON) $(ECO_ROOT)/flow/common/stamp.py $@ --file $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc \
	  $(ECO_BASE).sdc $(ECO_SYNTH)/results/1_2_yosys.v \
	  $(addprefix $(ECO_ROOT)/flow/bp_cluster/,pre_final.tcl supply_rc.tcl final_report.tcl stage_report.tcl) \
	  $(ECO_ROOT)/build/bp_tile/eco/results/7_timing_eco.gds

$(ECO_FINAL) &: $(ECO_STAMPS)/final
	cp $(ECO_SYNTH)/results/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_BASE).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_STEP) do-6_report do-gds
	for kind in odb sdc v spef def gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_RESULTS)/8_function_eco.$$kind || exit 1; done

# timing of the base and of the result, func and shift, and the new flops' clock arrivals
ECO_TIMING = $(ECO_WORK)/reports/timing.txt
bp_cluster_eco-timing: bp_cluster_eco-final
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/flow/eco.mk $(ECO_TIMING)

$(ECO_STAMPS)/timing: FORCE_ECO
	@$(PYTHON) $(ECO_ROOT)/flow/common/stamp.py $@ --file $(ECO_BASE).odb $(ECO_BASE).spef $(ECO_FINAL) \
	  $(addprefix $(ECO_ROOT)/flow/,eco/timing.tcl common/timing_report.tcl) $(ECO_ROOT)/constraints/bp_cluster.sdc

$(ECO_TIMING): $(ECO_STAMPS)/timing
	grep -o '^eco_cell {[^}]*}' $(ECO_PATCH) | sed 's/^eco_cell {//; s/}$$//' | grep -v '^eco_' > $(ECO_WORK)/compare/new_flops.txt
	for mode in func shift; do \
	  flops=; if [ $$mode = func ]; then flops=$(ECO_WORK)/compare/new_flops.txt; fi; \
	  $(ECO_STEP) MODE=$$mode TIMING_STAGE=base TIMING_ODB=$(ECO_BASE).odb TIMING_SDC=$(ECO_ROOT)/constraints/bp_cluster.sdc \
	    TIMING_SPEF=$(ECO_BASE).spef do-function-eco-timing || exit 1; \
	  $(ECO_STEP) MODE=$$mode TIMING_STAGE=8_function_eco TIMING_ODB=$(ECO_RESULTS)/8_function_eco.odb \
	    TIMING_SDC=$(ECO_ROOT)/constraints/bp_cluster.sdc TIMING_SPEF=$(ECO_RESULTS)/8_function_eco.spef \
	    TIMING_FLOPS=$$flops do-function-eco-timing || exit 1; \
	done
	cat $(ECO_WORK)/reports/base_*_timing.rpt $(ECO_WORK)/reports/8_function_eco_*_timing.rpt | grep -h '^\(base\|8_function_eco\) ' > $@
	cat $@

# The base cells that the sweep removed are the frozen check's exceptions. The list is renewed in
# signoff/ when it changes, as --record renews runs/signoff.csv, and is committed with the run.
.PHONY: bp_cluster_eco-frozen
bp_cluster_eco-frozen: bp_cluster_eco-final
	$(PYTHON) $(ECO_ROOT)/flow/eco/frozen_except.py $(ECO_WORK)/reports/8_function_eco_cells.rpt \
	  --out $(ECO_ROOT)/signoff/bp_cluster_eco.frozen.toml \
	  --reason "base cells left without a load once the new cones drive their registers and ports, removed by the ECO's sweep; the goal on cells_removed bounds them"

.PHONY: FORCE_ECO
FORCE_ECO:
