source [file join [file dirname [info script]] .. support platform.tcl]
start_case clock_gate clock_gate {16 12}

# scan ports at fixed heights
pin_at {scan_in[0]} 0 3
pin_at {scan_in[1]} 0 9
pin_at {scan_out[0]} 16 3
pin_at {scan_out[1]} 16 9

place_at u_scan_tie 2 2
place_at u_scan_out_tie_0 13 3
place_at u_scan_out_tie_1 13 9
place_at u_clock_gate 7 6
place_row {gated_reg_0 gated_reg_1 gated_reg_2 gated_reg_3} 2 4 2.5
place_row {free_reg_0 free_reg_1 free_reg_2 free_reg_3} 2 8 2.5
place_row {u_out_0 u_out_1} 12 6 1

finish_case clock_gate
