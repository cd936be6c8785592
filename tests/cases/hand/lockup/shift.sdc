# lockup shift mode (ps)

create_clock -name clk -period 1000 [get_ports clk]
# Each root buffer carries its own clock, so a and b are two shift domains.
create_generated_clock -name shift_a -combinational -source [get_ports clk] [get_pins u_clk_a/Y]
create_generated_clock -name shift_b -combinational -source [get_ports clk] [get_pins u_clk_b/Y]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Wide derates make the two deep trees drift apart by more than one delay cell covers. The slow period leaves
# setup room for the half cycle a latch costs.
set_timing_derate -early 0.90 -cell_delay
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -early 0.90 -net_delay
set_timing_derate -late 1.10 -net_delay

# scan ports
set_input_delay -clock shift_a -clock_fall -max 80 [get_ports {scan_in[*]}]
set_input_delay -clock shift_a -clock_fall -min 20 [get_ports {scan_in[*]}]
set_output_delay -clock shift_a -max 80 [get_ports {scan_out[*]}]
set_output_delay -clock shift_a -min 0 [get_ports {scan_out[*]}]
