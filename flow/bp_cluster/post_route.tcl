# Cluster after global routing: long nets, then tree and timing on global-route parasitics

source $::env(CLUSTER_FLOW)/long_nets.tcl

# The stock repair at this stage ran before the port buffers and the long nets' move, so
# timing is repaired once more on the new global route.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set ::report_stage 5_1_grt
source $::env(CLUSTER_FLOW)/stage_report.tcl
