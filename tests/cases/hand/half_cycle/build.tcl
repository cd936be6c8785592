source [file join [file dirname [info script]] .. support platform.tcl]
start_case half_cycle half_cycle {20 16}

pin_at {scan_in[0]} 0 5
pin_at {scan_out[0]} 20 11

# clock cells along the bottom
place_at u_test_mode_inv 8 1.5
place_at u_clk_root_mux 8.5 2
place_at u_clk_div 9 2.5
place_at u_clk_div_buf 9.5 3
place_row {u_bypass_0 u_bypass_1 u_bypass_2 u_bypass_3 u_bypass_4 u_bypass_5} 10 2 0.8
place_at u_clk_bus_mux 15 2.5
place_at u_scan_tie 2 2
place_at u_scan_out_tie_0 17 11

# falling core flops and rising bus flops alternate, so a purely local order would mix the edges
place_row {core_neg_0 bus_reg_0 core_neg_1 bus_reg_1} 2 5 3.5
place_row {bus_reg_2 core_neg_2 bus_reg_3 core_neg_3} 2 11 3.5
place_row {u_core_mix_1 u_bus_in_0 u_core_mix_2 u_bus_in_1 u_core_mix_3 u_bus_in_2 u_bus_in_3} 2 8 1.8
place_row {u_out_0 u_out_1 u_out_2 u_out_3} 15 14 1.2

finish_case half_cycle
