# half_cycle flow constraints, functional clocks only (ps)

# scan_clk is left out, so the tree builder never sees the shift bypass and does not balance the core tree against
# it. The shift mode is timed from the shift SDC alone.
create_clock -name clk_core -period 400 [get_ports clk_core]
# The divided clock sits on the buffer after the divider, where the tree builder accepts it.
create_generated_clock -name clk_bus -divide_by 2 -source [get_pins u_clk_div/CLK] \
  -master_clock clk_core [get_pins u_clk_div_buf/Y]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay -clock clk_core -max 100 [get_ports {data_in[*] scan_en test_mode}]
set_input_delay -clock clk_core -min 0 [get_ports {data_in[*] scan_en test_mode}]
set_output_delay -clock clk_bus -max 100 [get_ports {data_out[*]}]
set_output_delay -clock clk_bus -min 0 [get_ports {data_out[*]}]
set_input_delay -clock clk_core -clock_fall -max 80 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -clock_fall -min 20 [get_ports {scan_in[*]}]
set_output_delay -clock clk_bus -max 80 [get_ports {scan_out[*]}]
set_output_delay -clock clk_bus -min 0 [get_ports {scan_out[*]}]
