# Power of bp_tile at the corner that power_corner names (SS, TT or FF), for the integration
# notes: signoff run signoff/bp_tile_power.toml --only power -D power_corner=SS
include = "signoff/bp_tile.toml"
name = "bp_tile-power-$power_corner"

[vars]
power_corner = "TT"

[power]
corner = "$power_corner"
