# two_trees shift mode with a late scan_out strobe (ps)

create_clock -name scan_clk -period 400 [get_ports scan_clk]
create_generated_clock -name scan_clk_core -combinational -source [get_pins u_clk_root_mux/A2] \
  -master_clock scan_clk [get_pins u_clk_root_mux/Y]
create_generated_clock -name scan_clk_bus -combinational -source [get_pins u_clk_bus_mux/A2] \
  -master_clock scan_clk_core [get_pins u_clk_bus_mux/Y]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan ports
set_input_delay -clock scan_clk_core -clock_fall -max 80 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk_core -clock_fall -min 20 [get_ports {scan_in[*]}]
# The tester strobes scan_out 150 ps after the rising edge, which leaves the scan_out hops setup for delay cells.
set_output_delay -clock scan_clk_core -max -150 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk_core -min 0 [get_ports {scan_out[*]}]
