# Tile top level after its second late change by ECO: the tile's own limits, unchanged
include = "signoff/l2_data_tile.limits.toml"
