# rv64_core limits shared by both sizes and both flows (times in ns)

kind = "block"
kit = "asap7"

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# clocks
# The functional period is design.json's target_ns. The divided bus clock has its own entry in each size's file.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]

# scan ports
# scan_in is launched after the falling edge of scan_clk, so its budget is a fraction of the period on that edge.
[[timing.port]]
name = ["scan_in*"]
input_pct = [5, 20]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 20]

# bus interface
# Budgets count in periods of clk_bus, which is twice the core period, so 20% here is 40% of a core period.
[[timing.port]]
name = ["bus_*"]
input_pct = [0, 20]
output_pct = [0, 20]

# core and test ports
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# asynchronous inputs
# Shift mode only shifts the chains and is not searched for crossings, so the reset entry names the functional mode.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
gated_by = ["u_reset_seq.count*"]
reason = "outside pin; the bus reset is also held by the core's release counter"

[[crossing]]
scheme = "synchroniser"
from = ["irq"]
reason = "outside pin into a two-stage synchronizer on clk_core"
