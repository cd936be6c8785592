# two_trees functional mode with scan ports budgeted on the clocks of other registers (ps)

# clk_core
create_clock -name clk_core -period 400 [get_ports clk_core]
# The second core leaf of the built tree stands in for a gated core clock, as in the cross-clock case.
create_generated_clock -name clk_core_gated -combinational -source [get_pins clkbuf_1_1__f_clk_core_root_regs/A] \
  -master_clock clk_core [get_pins clkbuf_1_1__f_clk_core_root_regs/Y]

# clk_bus
create_generated_clock -name clk_bus -divide_by 2 -source [get_pins u_clk_div/CLK] \
  -master_clock clk_core [get_pins u_clk_div_buf/Y]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# data ports
set_input_delay -clock clk_core -max 100 [get_ports {data_in[*] scan_en}]
set_input_delay -clock clk_core -min 0 [get_ports {data_in[*] scan_en}]
set_output_delay -clock clk_bus -max 100 [get_ports {data_out[*]}]
set_output_delay -clock clk_bus -min 0 [get_ports {data_out[*]}]

# scan ports
# Chain 0 runs from the bus flops into the ungated core flops, chain 1 from the gated core flops to the gated leaf.
# scan_in[1] and scan_out[0] are budgeted against a clock that their chain ends do not use, scan_in[0] and scan_out[1]
# against the clock of their own chain ends.
set_input_delay -clock clk_bus -clock_fall -max 80 [get_ports {scan_in[0]}]
set_input_delay -clock clk_bus -clock_fall -min 20 [get_ports {scan_in[0]}]
set_input_delay -clock clk_core -clock_fall -max 80 [get_ports {scan_in[1]}]
set_input_delay -clock clk_core -clock_fall -min 80 [get_ports {scan_in[1]}]
set_output_delay -clock clk_bus -max 80 [get_ports {scan_out[0]}]
set_output_delay -clock clk_bus -min 20 [get_ports {scan_out[0]}]
set_output_delay -clock clk_core_gated -max 80 [get_ports {scan_out[1]}]
set_output_delay -clock clk_core_gated -min -40 [get_ports {scan_out[1]}]
