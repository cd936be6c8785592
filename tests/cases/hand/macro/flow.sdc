# macro flow constraints (ps)

create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay -clock clk -max 100 [get_ports {data_in[*] scan_en}]
set_input_delay -clock clk -min 0 [get_ports {data_in[*] scan_en}]
set_output_delay -clock clk -max 100 [get_ports {data_out[*]}]
set_output_delay -clock clk -min 0 [get_ports {data_out[*]}]
set_input_delay -clock clk -clock_fall -max 80 [get_ports {scan_in[*]}]
set_input_delay -clock clk -clock_fall -min 20 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 80 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0 [get_ports {scan_out[*]}]
