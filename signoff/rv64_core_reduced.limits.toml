# rv64_core in its reduced configuration

include = "signoff/rv64_core.limits.toml"
cells = 8000

[[timing.clock]]
name = ["clk_bus_div"]
period_ns = 1.0
