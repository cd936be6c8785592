# minicore

minicore is a small hand case with the clock structure of rv64_core, for the stitcher's own tests. It has 315 scan flops and the divider flop,
three clock gates and one SRAM (fakeram7_256x32) in the middle of a 48.6 um by 59.4 um die, and three scan chains.
The clock cells are ASAP7 cells instantiated in the RTL, so their flat names are fixed.

| object | instance | pins |
|---|---|---|
| root mux, clk_core_root | `u_clk_root_mux` (AO22x2) with `u_test_mode_inv` | A1 test_mode, A2 scan_clk, B1 test_mode inverted, B2 clk_core |
| divider | `u_clk_div` (DFFHQNx1), `u_clk_div_rst` (AND2x2) | excluded from scan |
| divided clock | `u_clk_div_buf/Y` (BUFx4) | |
| bus mux, clk_bus_root | `u_clk_bus_mux` (AO22x2) | A2 clk_core_root (bypass), B2 divided clock |
| clock gates | `u_bank_low_gate`, `u_bank_high_gate` (core), `u_bus_write_gate` (bus) | SE on scan_en |
| synchronizers | `u_rst_core_sync1/2`, `u_irq_sync1/2` (core), `u_rst_bus_sync1/2` (bus) | DFFHQNx1, stage 1 drives only stage 2 |
| SRAM | `u_sram` | clocked by clk_bus_root |

The core domain holds an accumulator, a 4-entry register bank behind two clock gates and 16 falling-edge flops. The
bus domain holds the request and response registers, a gated write-data register, 8 falling-edge flops and the SRAM.
The request and response ports belong to the bus domain. rst_n and irq are asynchronous. minicore is a structural case, so its request, response and status ports carry no specified protocol and their behaviour is free. scan_out is tied low until stitching.

| domain | rising | falling |
|---|---|---|
| core | 166 | 16 |
| bus | 125 | 8 |

`make minicore` builds it unstitched to the clock tree at PERIOD 500 ps. The scan ports sit on the die edge at fixed
heights: scan_in on the west edge and scan_out on the east edge, a quarter, a half and three quarters up.
