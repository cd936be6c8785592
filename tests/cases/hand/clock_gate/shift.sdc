# clock_gate shift mode (ps)

create_clock -name clk -period 400 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en has no case analysis here, because an ICG whose SE is held at 1 passes no rising edge in OpenSTA
# and the gated flops would go untimed.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan ports
set_input_delay -clock clk -clock_fall -max 80 [get_ports {scan_in[*]}]
set_input_delay -clock clk -clock_fall -min 20 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 80 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0 [get_ports {scan_out[*]}]
set_input_delay -clock clk -max 100 [get_ports {scan_en enable data_in[*]}]
set_input_delay -clock clk -min 0 [get_ports {scan_en enable data_in[*]}]
