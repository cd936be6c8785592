# demo shift mode (ps)
create_clock -name scan_clk -period 400 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock scan_clk -clock_fall -max 80 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 80 [get_ports {scan_out[*]}]
