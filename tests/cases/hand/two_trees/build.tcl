source [file join [file dirname [info script]] .. support platform.tcl]
start_case two_trees two_trees {24 24}

# scan ports at fixed heights
pin_at {scan_in[0]} 0 6
pin_at {scan_in[1]} 0 18
pin_at {scan_out[0]} 24 6
pin_at {scan_out[1]} 24 18

# clock cells in the middle
place_at u_test_mode_inv 11 2
place_at u_clk_root_mux 11.5 2.5
place_at u_clk_div 12 3
place_at u_clk_div_buf 12.5 3.5
place_at u_clk_bus_mux 13 4
place_at u_scan_tie 2 2
place_at u_scan_out_tie_0 21 6
place_at u_scan_out_tie_1 21 18

# core on the west half
place_row {core_reg_0 core_reg_1 core_reg_2 core_reg_3} 2 8 2.5
place_row {core_reg_4 core_reg_5 core_reg_6 core_reg_7} 2 14 2.5
place_row {u_core_mix_1 u_core_mix_2 u_core_mix_3 u_core_mix_4 u_core_mix_5 u_core_mix_6 u_core_mix_7} 2 11 1.2
place_row {core_neg_0 u_core_neg_inv core_neg_1 u_core_neg_buf} 3 19 2

# bus on the east half
place_row {bus_reg_0 bus_reg_1 bus_reg_2} 14 8 2.5
place_row {bus_reg_3 bus_reg_4 bus_reg_5} 14 14 2.5
place_row {u_bus_in_0 u_bus_in_1 u_bus_in_2 u_bus_in_3 u_bus_in_4 u_bus_in_5} 13 11 1.2
place_row {bus_neg_0 u_out_0 u_out_1 u_out_2 u_out_3} 14 19 1.5

finish_case two_trees
