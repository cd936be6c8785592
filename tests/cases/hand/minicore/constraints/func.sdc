# minicore functional mode (ps, fF)

set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 500}]

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
# The root mux output is a clock of its own so that its registers share one name in every mode.
create_generated_clock -name clk_core_root -combinational -source [get_pins u_clk_root_mux/B2] \
  -master_clock clk_core [get_pins u_clk_root_mux/Y]

# clk_bus
# The divided clock is defined on the buffer after the divider flop, where the tree builder accepts it.
create_generated_clock -name clk_bus_div -divide_by 2 -source [get_pins u_clk_div/CLK] \
  -master_clock clk_core_root [get_pins u_clk_div_buf/Y]
# The bus mux output carries the divided clock as its own master, so its latency is traced through the mux.
create_generated_clock -name clk_bus -combinational -source [get_pins u_clk_bus_mux/B2] \
  -master_clock clk_bus_div [get_pins u_clk_bus_mux/Y]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# Functional mode: the muxes select clk_core and the divider, and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# scan ports
# The scan ports carry no functional data, but they are given the shift budgets against both functional clocks so
# that no port is left unconstrained.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set add {}
foreach clock {clk_core_root clk_bus} {
  set_input_delay {*}[at_mean_arrival $clock] -clock_fall -max [expr {0.2 * $period}] {*}$add $scan_inputs
  set_input_delay {*}[at_mean_arrival $clock] -clock_fall -min [expr {0.05 * $period}] -add_delay $scan_inputs
  set_output_delay {*}[at_mean_arrival $clock] -max [expr {0.2 * $period}] {*}$add $scan_outputs
  set_output_delay {*}[at_mean_arrival $clock] -min 0 -add_delay $scan_outputs
  set add -add_delay
}

# request interface
set request_ports [get_ports {req_valid req_write req_addr[*] req_wdata[*]}]
set_input_delay {*}[at_mean_arrival clk_bus] -max [expr {0.4 * $period}] $request_ports
set_input_delay {*}[at_mean_arrival clk_bus] -min 0 $request_ports

# response and status
set response_ports [get_ports {resp_valid resp_data[*] status[*]}]
set_output_delay {*}[at_mean_arrival clk_bus] -max [expr {0.4 * $period}] $response_ports
set_output_delay {*}[at_mean_arrival clk_bus] -min 0 $response_ports

# reset and interrupt
# The input delay names the clock without a register reference, whose latency would count into the bound.
set async_ports [get_ports {rst_n irq}]
set_input_delay -clock clk_core_root 0 $async_ports
# rst_n and irq are asynchronous and enter through two-stage synchronizers, so only a delay bound applies.
set_max_delay -ignore_clock_latency $period -from $async_ports
# An asynchronous input has no hold requirement at its first synchronizer stage.
set_false_path -hold -from $async_ports
