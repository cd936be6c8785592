# rv64_core at full size; -D flow=stitched judges the stitched flow, -D seed=N another placement seed

include = ["signoff/rv64_core_full.limits.toml", "signoff/rv64_core_common.toml", "signoff/rv64_core_latches_$latches.toml"]
name = "rv64_core-$flow"
design = "designs/rv64_core.json"

[vars]
flow = "baseline"
seed = "1"
latches = "none"
size = "full"
period = "1700"
