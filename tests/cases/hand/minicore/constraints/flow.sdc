# minicore flow constraints, functional and shift mode at once (ps, fF)

set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 500}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk_core and scan_clk
# Both pass the root mux to every register. Inside the flow no clock is generated at a mux output: with both corners
# loaded, OpenSTA gives a generated clock's source latency its slow-corner value in fast-corner hold checks and its
# fast-corner value in slow-corner setup checks (about 120 ps apart at the bus mux of this block), so the flow
# would repair false hold misses and miss real setup misses. The mode SDCs, read one corner at a time, keep them.
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name scan_clk -period $period [get_ports scan_clk]

# clk_bus
# Before the tree the divided clock is defined on the buffer after the divider flop, where the tree builder accepts
# it. Once the tree is built the bus registers are clocked through the bypass input, which the flow taps from the
# core tree where its arrival matches the divider output's. A second clock on the clk_core port, at the bus period,
# stands for the divided clock there, and clk_core itself stops at the bus mux, so the bus registers keep the bus
# period. Every clock involved is then a port clock, timed at each corner with its own latency.
if {!$tree_built} {
  create_generated_clock -name clk_bus_div -divide_by 2 -source [get_pins u_clk_div/CLK] \
    -master_clock clk_core [get_pins u_clk_div_buf/Y]
  set bus_clock clk_bus_div
} else {
  create_clock -name clk_bus -period [expr {2 * $period}] -add [get_ports clk_core]
  # clk_core reaches the bus registers only as clk_bus.
  set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] [get_pins u_clk_bus_mux/Y]
  # clk_bus reaches nothing else. It stops wherever the clock network branches off the way from the port to the
  # bypass input, because on a core register its falling edge would meet clk_core's half a core period apart.
  set bus_way [get_fanin -to [get_pins u_clk_bus_mux/A2] -flat -trace_arcs all]
  foreach pin $bus_way {
    if {[get_property $pin direction] ne "output" && ![$pin is_top_level_port]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      if {[lsearch -exact $bus_way $load] < 0} {
        set_sense -type clock -stop_propagation -clocks [get_clocks clk_bus] $load
      }
    }
  }
  set bus_clock clk_bus
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The root mux passes either the functional clocks or the scan clock, never both.
set_clock_groups -name mux_modes -physically_exclusive \
  -group [get_clocks [list clk_core $bus_clock]] -group [get_clocks scan_clk]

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
set_input_delay {*}[at_mean_arrival scan_clk] -clock_fall -max [expr {0.2 * $period}] $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -clock_fall -min [expr {0.05 * $period}] $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max [expr {0.2 * $period}] $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_outputs

# scan enable and test mode
# Both are held by case analysis in the mode SDCs. Here scan_en is taken to switch with the scan clock edge, because
# it reaches falling-edge flops half a cycle later through a tree of buffers.
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival scan_clk] 0 $test_ports

# request interface
set request_ports [get_ports {req_valid req_write req_addr[*] req_wdata[*]}]
set_input_delay {*}[at_mean_arrival $bus_clock] -max [expr {0.4 * $period}] $request_ports
set_input_delay {*}[at_mean_arrival $bus_clock] -min 0 $request_ports

# response and status
set response_ports [get_ports {resp_valid resp_data[*] status[*]}]
set_output_delay {*}[at_mean_arrival $bus_clock] -max [expr {0.4 * $period}] $response_ports
set_output_delay {*}[at_mean_arrival $bus_clock] -min 0 $response_ports

# reset and interrupt
# The input delay names the clock without a register reference, whose latency would count into the bound.
set async_ports [get_ports {rst_n irq}]
set_input_delay -clock clk_core 0 $async_ports
# rst_n and irq are asynchronous and enter through two-stage synchronizers, so only a delay bound applies.
set_max_delay -ignore_clock_latency $period -from $async_ports
# An asynchronous input has no hold requirement at its first synchronizer stage.
set_false_path -hold -from $async_ports
