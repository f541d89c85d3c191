# Warbler-RQN tile
include = "signoff/rqn_tile.limits.toml"
design = "designs/rqn_tile.json"
