# rv64_core at full size

include = "signoff/rv64_core.limits.toml"
cells = 45000

[[timing.clock]]
name = ["clk_bus_div"]
period_ns = 1.0
