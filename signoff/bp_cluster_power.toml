# Power of bp_cluster at the corner that power_corner names (SS, TT or FF), for the integration
# notes: signoff run signoff/bp_cluster_power.toml --only power -D power_corner=SS. Sign-off counts
# each tile with the power of the tile's own run at TT; the integration notes put in the tile's
# power at the same corner from signoff/bp_tile_power.toml.
include = "signoff/bp_cluster.toml"
name = "bp_cluster-power-$power_corner"

[vars]
power_corner = "TT"

[power]
corner = "$power_corner"
