# minicore shift mode (ps, fF)

set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 500}]

# scan_clk
# Shift runs at the functional core period, so the last shift of a launch-on-shift pattern is at speed.
create_clock -name scan_clk -period $period [get_ports scan_clk]
# Each mux output carries its own clock, so the core and bus trees are told apart as shift domains.
create_generated_clock -name scan_clk_core -combinational -source [get_pins u_clk_root_mux/A2] \
  -master_clock scan_clk [get_pins u_clk_root_mux/Y]
create_generated_clock -name scan_clk_bus -combinational -source [get_pins u_clk_bus_mux/A2] \
  -master_clock scan_clk_core [get_pins u_clk_bus_mux/Y]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# Shift mode: both muxes select scan_clk, the divider is bypassed, and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# scan_in changes after scan_clk falls and holds through the next high pulse, so a chain may start on either edge.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk_core] -clock_fall -max [expr {0.2 * $period}] $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk_core] -clock_fall -min [expr {0.05 * $period}] $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk_bus] -clock_fall -max [expr {0.2 * $period}] -add_delay $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk_bus] -clock_fall -min [expr {0.05 * $period}] -add_delay $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk_core] -max [expr {0.2 * $period}] $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk_core] -min 0 $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk_bus] -max [expr {0.2 * $period}] -add_delay $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk_bus] -min 0 -add_delay $scan_outputs

# request interface
set request_ports [get_ports {req_valid req_write req_addr[*] req_wdata[*]}]
set_input_delay {*}[at_mean_arrival scan_clk_bus] -max [expr {0.4 * $period}] $request_ports
set_input_delay {*}[at_mean_arrival scan_clk_bus] -min 0 $request_ports

# response and status
set response_ports [get_ports {resp_valid resp_data[*] status[*]}]
set_output_delay {*}[at_mean_arrival scan_clk_bus] -max [expr {0.4 * $period}] $response_ports
set_output_delay {*}[at_mean_arrival scan_clk_bus] -min 0 $response_ports

# reset and interrupt
# The input delay names the clock without a register reference, whose latency would count into the bound.
set async_ports [get_ports {rst_n irq}]
set_input_delay -clock scan_clk_core 0 $async_ports
# rst_n and irq are asynchronous and enter through two-stage synchronizers, so only a delay bound applies.
set_max_delay -ignore_clock_latency $period -from $async_ports
# An asynchronous input has no hold requirement at its first synchronizer stage.
set_false_path -hold -from $async_ports
