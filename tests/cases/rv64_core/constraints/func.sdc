# rv64_core functional mode (ps, fF)

if {![info exists ::env(PERIOD)]} {
  error "rv64_core func.sdc: set PERIOD to the functional core period in ps"
}
set period $::env(PERIOD)

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
# The root mux output is a clock of its own, so its registers carry one clock name in every mode.
create_generated_clock -name clk_core_root -combinational -source [get_pins u_clk_root_mux.u_mux/A1] \
  -master_clock clk_core [get_pins u_clk_root_mux.u_mux/Y]

# clk_bus
# The divided clock is defined on the buffer after the divider flop, where the tree builder accepts it.
create_generated_clock -name clk_bus_div -divide_by 2 -source [get_pins u_clk_div.u_flop/CLK] \
  -master_clock clk_core_root [get_pins u_clk_div.u_buf/Y]
# The bus mux output carries the divided clock as its master, so the bus tree's latency is traced through the mux.
create_generated_clock -name clk_bus -combinational -source [get_pins u_clk_bus_mux.u_mux/A1] \
  -master_clock clk_bus_div [get_pins u_clk_bus_mux.u_mux/Y]
# clk_bus_out forwards the bus clock to the bus partner.
create_generated_clock -name clk_bus_out -combinational -source [get_pins u_clk_bus_mux.u_mux/Y] \
  -master_clock clk_bus [get_ports clk_bus_out]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# Functional mode: both muxes select the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan is off, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram7 macros have a typical view only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl

# bus interface
# Budgets are 20% of the bus period, which is 40% of the core period.
set bus_inputs [get_ports {bus_req_ready bus_resp_valid bus_resp_data[*]}]
set_input_delay {*}[at_mean_arrival clk_bus] -max [expr {0.4 * $period}] $bus_inputs
set_input_delay {*}[at_mean_arrival clk_bus] -min 0 $bus_inputs
set bus_outputs [get_ports {bus_req_valid bus_req_write bus_req_addr[*] bus_req_wdata[*] bus_req_wstrb[*]}]
set_output_delay {*}[at_mean_arrival clk_bus] -max [expr {0.4 * $period}] $bus_outputs
set_output_delay {*}[at_mean_arrival clk_bus] -min 0 $bus_outputs

# scan ports
# The scan ports carry no functional data. They keep their shift budgets against the core clock, so that no port is
# left unconstrained.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_core_root] -clock_fall -max [expr {0.2 * $period}] $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core_root] -clock_fall -min [expr {0.05 * $period}] $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_core_root] -max [expr {0.2 * $period}] $scan_outputs
set_output_delay {*}[at_mean_arrival clk_core_root] -min 0 $scan_outputs

# reset and interrupt
# The input delay names the clock without a register reference, whose latency would count into the bound.
set async_ports [get_ports {rst_n irq}]
set_input_delay -clock clk_core_root 0 $async_ports
# rst_n and irq are asynchronous and enter through two-stage synchronizers, so only a delay bound applies.
set_max_delay -ignore_clock_latency $period -from $async_ports
# An asynchronous input has no hold requirement at its first synchronizer stage.
set_false_path -hold -from $async_ports
