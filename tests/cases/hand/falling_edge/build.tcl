source [file join [file dirname [info script]] .. support platform.tcl]
start_case falling_edge falling_edge {18 14}

# scan ports at fixed heights
pin_at {scan_in[0]} 0 4
pin_at {scan_in[1]} 0 10
pin_at {scan_out[0]} 18 4
pin_at {scan_out[1]} 18 10

# rising and falling flops alternate along two rows
place_at u_scan_tie 2 2
place_at u_scan_out_tie_0 15 4
place_at u_scan_out_tie_1 15 10
place_row {rise_reg_0 fall_reg_0 rise_reg_1 fall_reg_1 rise_reg_2 fall_reg_2} 2 5 2.2
place_row {rise_reg_3 fall_reg_3 rise_reg_4 fall_reg_4 rise_reg_5} 2 9 2.2
place_row {u_rise_inv_1 u_fall_buf_1 u_rise_inv_2 u_fall_buf_2 u_rise_inv_3 u_fall_buf_3} 2 7 1.5
place_row {u_rise_inv_4 u_fall_buf_4 u_rise_inv_5 u_out_0 u_out_1} 2 11 1.5

finish_case falling_edge
