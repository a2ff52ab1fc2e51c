# Cluster after the tree: constraints with the built tree, timing repair, tree reports

source $::env(COMMON_FLOW)/scan_reorder.tcl

# constraints again
# Port budgets count from the mean clock arrival, which is known only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A re-ordered chain can hop between leaves far apart, and such SI nets get repeaters here. The
# margin keeps 64 ps of the slew limit for what the estimate misses.
repair_design -slew_margin 20
estimate_parasitics -placement

# tile clock trunk
source $::env(CLUSTER_FLOW)/tile_clock.tcl

# ports with long nets
source $::env(CLUSTER_FLOW)/port_buffers.tcl

# timing repair
set ::env(SETUP_SLACK_MARGIN) $::env(TECH_SETUP_MARGIN_CTS)
repair_timing_helper
source $::env(COMMON_FLOW)/vt_cap.tcl
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source $::env(CLUSTER_FLOW)/stage_report.tcl
