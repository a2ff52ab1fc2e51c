# Own checks: lane latency, reset copies, scan shift and chain lengths, and the layout targets that sign-off does not measure

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
PYTHON ?= python3

# latest database of each level, the timing ECO's layout once it exists, and the chain lengths its
# flow reported
CHECKS_STAGES = 3_place 4_cts 5_route 6_final
LAYOUT_NAME = eco/results/7_timing_eco
SCAN_TILE_WORK ?= $(CHECKS_ROOT)/build/bp_tile
SCAN_TILE_ODB ?= $(lastword $(SCAN_TILE_WORK)/results/3_place.odb \
  $(wildcard $(CHECKS_STAGES:%=$(SCAN_TILE_WORK)/results/%.odb) $(SCAN_TILE_WORK)/$(LAYOUT_NAME).odb))
SCAN_TILE_REPORT ?= $(SCAN_TILE_WORK)/reports/scan_chains.txt
SCAN_CLUSTER_WORK ?= $(CHECKS_ROOT)/build/bp_cluster
SCAN_CLUSTER_ODB ?= $(lastword $(SCAN_CLUSTER_WORK)/results/3_place.odb \
  $(wildcard $(CHECKS_STAGES:%=$(SCAN_CLUSTER_WORK)/results/%.odb) $(SCAN_CLUSTER_WORK)/$(LAYOUT_NAME).odb))
SCAN_CLUSTER_REPORT ?= $(SCAN_CLUSTER_WORK)/logs/3_3_place_gp.log

SCAN_SHIFT = $(PYTHON) $(CHECKS_ROOT)/tests/scan_shift/run.py
SCAN_TILE_NETLIST = $(CHECKS_WORK)/scan_tile/$(notdir $(SCAN_TILE_WORK))_$(basename $(notdir $(SCAN_TILE_ODB))).v

.PHONY: lane-latency reset-copies reset-copies-fault scan-shift scan-shift-cluster chain-length vt-share notch clock-offset ir-split \
  tile-scan-inputs checks-faults

# Run by make signoff, each on its own so that one failure leaves the others running: first those
# on the built layouts (some from the flow makefiles), then those on sign-off's reports.
LAYOUT_CHECKS = bp_tile-check bp_cluster-checks notch vt-share chain-length clock-offset bp_tile-clock-slew \
  bp_cluster-clock-slew lane-latency reset-copies \
  scan-shift scan-shift-cluster tile-scan-inputs scan-enable-tree xcheck
SIGNOFF_CHECKS = ir-split bp_tile-correlate bp_cluster-correlate bp_cluster-flat

lane-latency:
	bash $(CHECKS_ROOT)/tests/lane_latency/run.sh

reset-copies:
	bash $(CHECKS_ROOT)/tests/reset_copies/run.sh

# The assertion on the reset copies must fire when one copy is upset for a cycle.
reset-copies-fault:
	mkdir -p $(CHECKS_WORK)/faults
	RESET_COPIES_OUT=$(CHECKS_WORK)/faults/reset_copies bash $(CHECKS_ROOT)/tests/reset_copies/run.sh +fault \
	  > $(CHECKS_WORK)/faults/reset_copies.log; test $$? -eq 1
	grep -q "reset_sync.sv:[0-9]*: Assertion failed" $(CHECKS_WORK)/faults/reset_copies.log
	@echo "the reset-copy assertion failed on an upset copy"

scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_TILE_ODB) --top bp_tile --report $(SCAN_TILE_REPORT) \
	  --work $(CHECKS_WORK)/scan_tile

scan-shift-cluster:
	$(SCAN_SHIFT) --netlist $(SCAN_CLUSTER_ODB) --netlist $(SCAN_TILE_ODB) --top bp_cluster \
	  --report $(SCAN_CLUSTER_REPORT) --tile-report $(SCAN_TILE_REPORT) --work $(CHECKS_WORK)/scan_cluster

SCAN_CLUSTER_CHAINS = bp_tile=$(SCAN_TILE_REPORT) bp_cluster=$(SCAN_CLUSTER_REPORT)
chain-length:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_chain_length.py $(SCAN_CLUSTER_CHAINS)

# on the layouts of both levels
FINAL_TILE_ODB ?= $(SCAN_TILE_WORK)/$(LAYOUT_NAME).odb
FINAL_CLUSTER_ODB ?= $(SCAN_CLUSTER_WORK)/$(LAYOUT_NAME).odb
vt-share:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_vt_share.py bp_tile=$(FINAL_TILE_ODB) bp_cluster=$(FINAL_CLUSTER_ODB)

notch:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_notch.py $(FINAL_CLUSTER_ODB) --routed

clock-offset:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_clock_offset.py $(SCAN_CLUSTER_WORK)/eco/reports/6_final_tile_clock_offset.rpt

# The cluster's func-mode false path to the tiles' scan inputs rests on this proof.
FINAL_TILE_NETLIST ?= $(SCAN_TILE_WORK)/$(LAYOUT_NAME).v
tile-scan-inputs:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_tile_scan_inputs.py $(FINAL_TILE_NETLIST) --top bp_tile

# scan enable tree of both routed levels, at SS and FF in shift mode, into each level's
# reports/scan_enable_tree.rpt; the flow makefiles give TILE_ORFS and CLUSTER_ORFS, so these run
# from the project Makefile
.PHONY: scan-enable-tree scan-enable-tree-faults
scan-enable-tree:
	$(if $(TILE_ORFS),,$(error scan-enable-tree runs from the project Makefile))
	status=0; \
	$(TILE_ORFS) do-scan-enable-report || status=1; \
	$(CLUSTER_ORFS) do-scan-enable-report || status=1; \
	exit $$status

# The check must fail on a copy of the routed tile with a second buffer behind one leaf, and on
# one with an SE pin taken off the tree.
SCAN_ENABLE_FAULTS = $(CHECKS_WORK)/faults/scan_enable
scan-enable-tree-faults:
	$(if $(TILE_ORFS),,$(error scan-enable-tree-faults runs from the project Makefile))
	rm -rf $(SCAN_ENABLE_FAULTS)
	mkdir -p $(SCAN_ENABLE_FAULTS)
	SCAN_ENABLE_FAULT_IN=$(FINAL_TILE_ODB) SCAN_ENABLE_FAULT_OUT=$(SCAN_ENABLE_FAULTS) \
	  openroad -exit -no_splash -threads 1 $(CHECKS_ROOT)/tests/scan_enable_faults.tcl
	$(call must_fail,$(TILE_ORFS) do-scan-enable-report SCAN_ENABLE_ODB=$(SCAN_ENABLE_FAULTS)/chain.odb \
	  SCAN_ENABLE_SPEF=$(SCAN_TILE_WORK)/$(LAYOUT_NAME).spef SCAN_ENABLE_REPORT=$(SCAN_ENABLE_FAULTS)/chain.rpt \
	  LOG_DIR=$(SCAN_ENABLE_FAULTS)/chain,scan_enable/chain,^FAIL  ss shift: depth 4 over the stated 3)
	$(call must_fail,$(TILE_ORFS) do-scan-enable-report SCAN_ENABLE_ODB=$(SCAN_ENABLE_FAULTS)/loose.odb \
	  SCAN_ENABLE_SPEF=$(SCAN_TILE_WORK)/$(LAYOUT_NAME).spef SCAN_ENABLE_REPORT=$(SCAN_ENABLE_FAULTS)/loose.rpt \
	  LOG_DIR=$(SCAN_ENABLE_FAULTS)/loose,scan_enable/loose,^FAIL  ss shift: 1 of [0-9]* sinks are not on the tree)

# on the whole sign-off runs of both levels
SIGNOFF_OUT ?= $(CHECKS_ROOT)/build/signoff
ir-split:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_ir_split.py --tile $(SIGNOFF_OUT)/bp_tile/report.json \
	  --cluster $(SIGNOFF_OUT)/bp_cluster/report.json

# Each check must fail on a bad input, and for the right reason: a limit of 8 edges, an extra tag
# register in tile_pack, and a tile netlist in which one flop of chain 2 is bypassed.
FAULTS = $(CHECKS_WORK)/faults

checks-faults: scan-shift
	mkdir -p $(FAULTS)
	sed 's/localparam int DELAY = 3;/localparam int DELAY = 4;/' $(CHECKS_ROOT)/rtl/tile_pack.sv > $(FAULTS)/tile_pack.sv
	LANE_LATENCY_OUT=$(FAULTS)/limit bash $(CHECKS_ROOT)/tests/lane_latency/run.sh --limit 8 \
	  > $(FAULTS)/limit.log; test $$? -eq 1
	grep -q "^FAIL  pass 1 first word  *9 edges, limit 8" $(FAULTS)/limit.log
	LANE_LATENCY_OUT=$(FAULTS)/pack bash $(CHECKS_ROOT)/tests/lane_latency/run.sh \
	  --replace $(FAULTS)/tile_pack.sv > $(FAULTS)/pack.log; test $$? -eq 1
	grep -q "^FAIL  pass 1 first word  *10 edges, limit 9" $(FAULTS)/pack.log
	$(PYTHON) $(CHECKS_ROOT)/tests/scan_shift/break_chain.py $(SCAN_TILE_NETLIST) $(SCAN_TILE_REPORT) \
	  $(FAULTS)/bp_tile_broken.v --chain 2 --position 700
	$(SCAN_SHIFT) --netlist $(FAULTS)/bp_tile_broken.v --top bp_tile --report $(SCAN_TILE_REPORT) \
	  --work $(FAULTS)/scan_tile > $(FAULTS)/scan.log; test $$? -eq 1
	grep -q "^FAIL  chain  2 " $(FAULTS)/scan.log
	test $$(grep -c "^PASS  chain" $(FAULTS)/scan.log) -eq 3
	$(MAKE) -f $(CHECKS_ROOT)/tests/checks.mk layout-faults
	@echo "each check failed on its bad input"

# The layout checks on damaged copies of the databases, the report checks on the committed passing
# cases with one figure changed, and flat timing on a sign-off folder without its netlist. Each
# must exit non-zero and name the fault.
PLANT = $(PYTHON) $(CHECKS_ROOT)/tests/plant_fault.py
CASES = $(CHECKS_ROOT)/tests/cases
must_fail = $(1) > $(FAULTS)/$(2).log 2>&1; test $$? -ne 0 && grep -q "$(3)" $(FAULTS)/$(2).log && echo "$(2): failed on its bad input"

.PHONY: layout-faults
layout-faults:
	rm -rf $(FAULTS)/layout
	mkdir -p $(FAULTS)/layout/tile $(FAULTS)/layout/empty
	cp $(SCAN_TILE_WORK)/results/2_floorplan.odb $(SCAN_TILE_WORK)/results/3_place.odb $(FAULTS)/layout/tile/
	$(PLANT) $(FAULTS)/layout/tile/2_floorplan.odb $(FAULTS)/layout/tile/2_floorplan.odb --fault small-core
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_floorplan.py --level bp_tile \
	  --results $(FAULTS)/layout/tile,layout/utilization,^FAIL  floorplan utilization)
	$(PLANT) $(FINAL_TILE_ODB) $(FAULTS)/layout/slvt.odb --fault all-slvt
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_vt_share.py bp_tile=$(FAULTS)/layout/slvt.odb,layout/slvt,^FAIL  bp_tile)
	sed '0,/[.]D(/s/[.]D([^)]*)/.D(scan_in[1])/' $(FINAL_TILE_NETLIST) > $(FAULTS)/layout/scan_load.v
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_tile_scan_inputs.py $(FAULTS)/layout/scan_load.v,layout/scan_load,^FAIL  scan_in.1.  reaches D of)
	sed -E 's/[.]([A-Z]+)[(]scan_en[)]/.\1(rst_n)/' $(FINAL_TILE_NETLIST) > $(FAULTS)/layout/scan_enable.v
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_tile_scan_inputs.py $(FAULTS)/layout/scan_enable.v,layout/scan_enable,comes from input rst_n. not scan_en)
	sed 's/^chain 1 clk 1532$$/chain 1 clk 1533/' $(SCAN_TILE_REPORT) > $(FAULTS)/layout/chains.txt
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_chain_length.py bp_tile=$(FAULTS)/layout/chains.txt,layout/chains,^FAIL  bp_tile    chain  1)
	$(PLANT) $(FINAL_CLUSTER_ODB) $(FAULTS)/layout/notch_cell.odb --fault notch-cell
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_notch.py $(FAULTS)/layout/notch_cell.odb --routed,layout/notch_cell,^FAIL  cells)
	$(PLANT) $(FINAL_CLUSTER_ODB) $(FAULTS)/layout/notch_strap.odb --fault notch-strap
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_notch.py $(FAULTS)/layout/notch_strap.odb --routed,layout/notch_strap,^FAIL  supply shapes)
	$(PLANT) $(SCAN_CLUSTER_WORK)/results/3_place.odb $(FAULTS)/layout/notch_placed.odb --fault notch-cell
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_cluster_floorplan.py $(FAULTS)/layout/notch_placed.odb,layout/notch_placed,^FAIL  notch empty)
	$(PLANT) $(SCAN_CLUSTER_WORK)/results/3_place.odb $(FAULTS)/layout/channel.odb --fault wide-channel
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_channels.py $(FAULTS)/layout/channel.odb,layout/channel,13.958  FAIL)
	sed 's/mean 334.2 offset -2.0/mean 342.4 offset -10.2/' $(CASES)/clock_offset/pass.rpt > $(FAULTS)/layout/offset.rpt
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_clock_offset.py $(FAULTS)/layout/offset.rpt,layout/offset,^FAIL  fast u_tile_3  port registers  -10.2 ps)
	sed 's/offset -2.0/offset -9.9/' $(CASES)/clock_offset/pass.rpt > $(FAULTS)/layout/offset_sum.rpt
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_clock_offset.py $(FAULTS)/layout/offset_sum.rpt,layout/offset_sum,^FAIL  fast u_tile_3  offset -9.9 ps is not)
	sed '/^slow u_tile_5 clock pin/s/ offset .*//' $(CASES)/clock_offset/pass.rpt > $(FAULTS)/layout/offset_line.rpt
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_clock_offset.py $(FAULTS)/layout/offset_line.rpt,layout/offset_line,^FAIL  unparsed line)
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_clock_offset.py $(FAULTS)/layout/offset_missing.rpt,layout/offset_missing,^FAIL  no report)
	sed 's/1.31/1.45/' $(CASES)/ir_split/bp_cluster.json > $(FAULTS)/layout/ir_cluster.json
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_ir_split.py --tile $(CASES)/ir_split/bp_tile.json \
	  --cluster $(FAULTS)/layout/ir_cluster.json,layout/ir,^FAIL  bp_cluster drop 1.450%)
	sed 's/{ss 40 tt 40 ff 25}/{ss 40 tt 40}/' $(CHECKS_ROOT)/constraints/bp_tile.sdc > $(FAULTS)/layout/tile_no_ff.sdc
	$(call must_fail,$(MAKE) -f $(CHECKS_ROOT)/flow/bp_cluster.mk bp_cluster-clock-slew \
	  CLOCK_SLEW_TILE_SDC=$(FAULTS)/layout/tile_no_ff.sdc LOG_DIR=$(FAULTS)/layout/clock_slew,layout/clock_budget,^FAIL  no clk transition budget for ff)
	cp -r $(CASES)/flat_timing $(FAULTS)/layout/flat
	sed -i 's/^func fast hold into_tile +20.0/func fast hold into_tile -0.4/' $(FAULTS)/layout/flat/flat_func_fast.summary
	$(call must_fail,$(PYTHON) $(CHECKS_ROOT)/tests/check_flat_timing.py $(FAULTS)/layout/flat,layout/flat_slack,^FAIL  func  fast hold  into_tile)
	$(call must_fail,$(MAKE) -f $(CHECKS_ROOT)/flow/bp_cluster.mk bp_cluster-flat TILE_SIGNOFF=$(FAULTS)/layout/empty \
	  FLAT_OUT=$(FAULTS)/layout/flat_run,layout/flat_input,flat_timing: .*/final.v is missing)

# The ECO's marker count must pass an empty router report, and stop on one marker and on a
# missing report.
DRC_MARKERS = tclsh $(CHECKS_ROOT)/flow/common/drc_markers.tcl
MARKER_CASES = $(CHECKS_ROOT)/tests/cases/drc_markers

.PHONY: drc-markers-faults
drc-markers-faults:
	mkdir -p $(FAULTS)
	DRC_REPORT=$(MARKER_CASES)/clean.rpt $(DRC_MARKERS)
	DRC_REPORT=$(MARKER_CASES)/one_marker.rpt $(DRC_MARKERS) > $(FAULTS)/markers.log 2>&1; test $$? -eq 1
	grep -q "left 1 markers" $(FAULTS)/markers.log
	DRC_REPORT=$(MARKER_CASES)/missing.rpt $(DRC_MARKERS) > $(FAULTS)/missing.log 2>&1; test $$? -eq 1
	grep -q "no such file" $(FAULTS)/missing.log
	@echo "the marker count failed on each bad report"

# The functional ECO of the cluster, with the tiles as released: scan shift through its database,
# a four-state reset simulation of its netlist, the preset test of SUBIMAGES and the hold register
# watch of a read across rst_n on its RTL
FUNCTION_ECO_WORK ?= $(CHECKS_ROOT)/build/bp_cluster_eco
SCAN_ECO_ODB ?= $(FUNCTION_ECO_WORK)/results/8_function_eco.odb
SCAN_ECO_REPORT ?= $(FUNCTION_ECO_WORK)/reports/scan_chains.txt
XCHECK_ECO_NETLIST ?= $(FUNCTION_ECO_WORK)/results/8_function_eco.v
XCHECK_ECO_CYCLES ?= 400

.PHONY: scan-shift-eco xcheck-eco subimages-eco read-reset-eco eco-faults
scan-shift-eco:
	$(SCAN_SHIFT) --netlist $(SCAN_ECO_ODB) --netlist $(SCAN_TILE_ODB) --top bp_cluster \
	  --report $(SCAN_ECO_REPORT) --tile-report $(SCAN_TILE_REPORT) --work $(CHECKS_WORK)/scan_eco

xcheck-eco:
	XCHECK_OUT=$(CHECKS_WORK)/xcheck_eco XCHECK_NETLISTS="$(XCHECK_ECO_NETLIST) $(FINAL_TILE_NETLIST)" \
	  bash $(CHECKS_ROOT)/tests/xcheck/run.sh -DCHECK_CYCLES=$(XCHECK_ECO_CYCLES)

subimages-eco:
	bash $(CHECKS_ROOT)/tests/eco_bench/run.sh subimages

read-reset-eco:
	bash $(CHECKS_ROOT)/tests/eco_bench/run.sh read_reset

# The cluster's own layout checks again on the functional ECO's layout, and on its sign-off
ECO_LAYOUT_CHECKS = notch-eco vt-share-eco chain-length-eco clock-offset-eco bp_cluster_eco-clock-slew \
  bp_cluster_eco-scan-enable scan-shift-eco xcheck-eco subimages-eco read-reset-eco
ECO_SIGNOFF_CHECKS = ir-split-eco bp_cluster_eco-flat
.PHONY: notch-eco vt-share-eco chain-length-eco clock-offset-eco ir-split-eco

notch-eco:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_notch.py $(SCAN_ECO_ODB) --routed

vt-share-eco:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_vt_share.py bp_cluster=$(SCAN_ECO_ODB)

chain-length-eco:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_chain_length.py bp_tile=$(SCAN_TILE_REPORT) bp_cluster=$(SCAN_ECO_REPORT)

clock-offset-eco:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_clock_offset.py $(FUNCTION_ECO_WORK)/reports/6_final_tile_clock_offset.rpt

ir-split-eco:
	$(PYTHON) $(CHECKS_ROOT)/tests/check_ir_split.py --tile $(SIGNOFF_OUT)/bp_tile/report.json \
	  --cluster $(SIGNOFF_OUT)/bp_cluster_eco/report.json

# Each must fail on a bad input: the netlist that scan-shift-eco wrote with one spine flop out of
# its chain, the ECO's netlist simulated without its resets, the preset test on the released
# RTL, whose SUBIMAGES has 16 bits, the read across rst_n on the released RTL, whose core reset
# clears ack_level and so lets the core make the read again as the register side samples it, and
# the commit test on the released RTL, whose angle unit takes a clockwise ANGLE_STEP unsigned.
written_netlist = $(CHECKS_WORK)/scan_eco/$(notdir $(patsubst %/eco,%,$(patsubst %/results/,%,$(dir $(1)))))_$(basename $(notdir $(1))).v

eco-faults: scan-shift-eco
	mkdir -p $(FAULTS)/eco
	$(PYTHON) $(CHECKS_ROOT)/tests/scan_shift/bypass_flop.py $(call written_netlist,$(SCAN_ECO_ODB)) $(FAULTS)/eco/bypassed.v
	$(call must_fail,$(SCAN_SHIFT) --netlist $(FAULTS)/eco/bypassed.v --netlist $(call written_netlist,$(SCAN_TILE_ODB)) \
	  --top bp_cluster --report $(SCAN_ECO_REPORT) --tile-report $(SCAN_TILE_REPORT) --work $(FAULTS)/eco/scan_work,eco/scan,^FAIL  chain 3[2-7] )
	test $$(grep -c "^PASS  chain" $(FAULTS)/eco/scan.log) -eq 37
	$(call must_fail,XCHECK_OUT=$(FAULTS)/eco/xcheck_work XCHECK_NETLISTS="$(XCHECK_ECO_NETLIST) $(FINAL_TILE_NETLIST)" \
	  bash $(CHECKS_ROOT)/tests/xcheck/run.sh -DRESET_CYCLES=0 -DCHECK_CYCLES=$(XCHECK_ECO_CYCLES),eco/xcheck,^FAIL .* is unknown from)
	$(call must_fail,ECO_BENCH_OUT=$(FAULTS)/eco/subimages_work bash $(CHECKS_ROOT)/tests/eco_bench/run.sh \
	  --rtl $(CHECKS_ROOT)/rtl subimages,eco/subimages,SUBIMAGES carry from bit 15: read 00000000)
	$(call must_fail,ECO_BENCH_OUT=$(FAULTS)/eco/read_reset_work bash $(CHECKS_ROOT)/tests/eco_bench/run.sh \
	  --rtl $(CHECKS_ROOT)/rtl read_reset,eco/read_reset,read_reset: rdata_hold changed to 00000400)
	$(call must_fail,ECO_BENCH_OUT=$(FAULTS)/eco/commit_work bash $(CHECKS_ROOT)/tests/eco_bench/run.sh \
	  --rtl $(CHECKS_ROOT)/rtl commit +seed=3,eco/commit,0 of 8 subimages used angle set 6)
	@echo "each ECO check failed on its bad input"
