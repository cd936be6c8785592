# judge_chain shift mode (ps, fF)

set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 500}]

# scan_clk
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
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
set outside [at_mean_arrival scan_clk]

# scan ports
# scan_in changes after scan_clk falls and holds through the next high pulse.
set_input_delay {*}$outside -clock_fall -max [expr {0.2 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min [expr {0.05 * $period}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.2 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports data_in]
set_input_delay {*}$outside -min 0 [get_ports data_in]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports data_out]
set_output_delay {*}$outside -min 0 [get_ports data_out]
