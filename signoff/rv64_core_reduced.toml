# rv64_core in its reduced configuration; -D flow=stitched judges the stitched flow, -D seed=N another placement seed

include = ["signoff/rv64_core_reduced.limits.toml", "signoff/rv64_core_common.toml", "signoff/rv64_core_latches_$latches.toml"]
name = "rv64_core_reduced-$flow"
design = "designs/rv64_core_reduced.json"

[vars]
flow = "baseline"
seed = "1"
latches = "none"
size = "reduced"
period = "1500"
