# rv64_core shift mode (ps, fF)

if {![info exists ::env(PERIOD)]} {
  error "rv64_core shift.sdc: set PERIOD to the functional core period in ps"
}
set period $::env(PERIOD)

# scan_clk
# Shift runs at the functional core period, so the last shift of a launch-on-shift pattern is at speed.
create_clock -name scan_clk -period $period [get_ports scan_clk]
# Each mux output carries its own clock, so the core and bus trees are told apart as shift domains.
create_generated_clock -name scan_clk_core -combinational -source [get_pins u_clk_root_mux.u_mux/B1] \
  -master_clock scan_clk [get_pins u_clk_root_mux.u_mux/Y]
# The bus tree's shift clock passes the bypass input of the bus mux.
create_generated_clock -name scan_clk_bus -combinational -source [get_pins u_clk_bus_mux.u_mux/B1] \
  -master_clock scan_clk_core [get_pins u_clk_bus_mux.u_mux/Y]
# clk_bus_out forwards the bus tree's shift clock to the bus partner.
create_generated_clock -name scan_clk_bus_out -combinational -source [get_pins u_clk_bus_mux.u_mux/Y] \
  -master_clock scan_clk_bus [get_ports clk_bus_out]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# Shift mode: both muxes select scan_clk, and the divider is bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI, and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# The tester holds clk_core low in shift mode.
set_case_analysis 0 [get_ports clk_core]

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

# scan ports
# scan_in changes after scan_clk falls and holds through the next high pulse, so a chain may start on either edge.
# A chain may start and end in either domain, so each port is budgeted against both trees.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set add {}
foreach clock {scan_clk_core scan_clk_bus} {
  set_input_delay {*}[at_mean_arrival $clock] -clock_fall -max [expr {0.2 * $period}] {*}$add $scan_inputs
  set_input_delay {*}[at_mean_arrival $clock] -clock_fall -min [expr {0.05 * $period}] -add_delay $scan_inputs
  set_output_delay {*}[at_mean_arrival $clock] -max [expr {0.2 * $period}] {*}$add $scan_outputs
  set_output_delay {*}[at_mean_arrival $clock] -min 0 -add_delay $scan_outputs
  set add -add_delay
}

# bus interface
set bus_inputs [get_ports {bus_req_ready bus_resp_valid bus_resp_data[*]}]
set_input_delay {*}[at_mean_arrival scan_clk_bus] -max [expr {0.4 * $period}] $bus_inputs
set_input_delay {*}[at_mean_arrival scan_clk_bus] -min 0 $bus_inputs
set bus_outputs [get_ports {bus_req_valid bus_req_write bus_req_addr[*] bus_req_wdata[*] bus_req_wstrb[*]}]
set_output_delay {*}[at_mean_arrival scan_clk_bus] -max [expr {0.4 * $period}] $bus_outputs
set_output_delay {*}[at_mean_arrival scan_clk_bus] -min 0 $bus_outputs

# reset and interrupt
# The input delay names the clock without a register reference, whose latency would count into the bound.
set async_ports [get_ports {rst_n irq}]
set_input_delay -clock scan_clk_core 0 $async_ports
# rst_n and irq are asynchronous and enter through two-stage synchronizers, so only a delay bound applies.
set_max_delay -ignore_clock_latency $period -from $async_ports
# An asynchronous input has no hold requirement at its first synchronizer stage.
set_false_path -hold -from $async_ports
