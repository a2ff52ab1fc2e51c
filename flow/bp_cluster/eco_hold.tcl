# Hold allowance of the cluster's ECO: the tiles' early arcs get the derate TILE_HOLD_DERATE that
# the flow's own mode gives them (constraints/bp_cluster.sdc), so that the routed cluster keeps the
# margin that flat timing needs on the paths from the tiles. The ECO reads func, which does not.
foreach tile [get_cells -filter "ref_name == bp_tile" *] {
  set_timing_derate -early -cell_delay $::env(TILE_HOLD_DERATE) $tile
}
