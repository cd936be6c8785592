# rv64_core at full size

include = "signoff/rv64_core.limits.toml"
cells = 45000

# bus clocks
# The divider, the bus mux output and the forwarded clock each run at twice the frozen core period of 1700 ps.
[[timing.clock]]
name = ["clk_bus_div", "clk_bus", "clk_bus_out"]
period_ns = 3.4
