source [file join [file dirname [info script]] .. support platform.tcl]
start_case synchronizer synchronizer {18 14}

# scan ports at fixed heights
pin_at {scan_in[0]} 0 4
pin_at {scan_in[1]} 0 10
pin_at {scan_out[0]} 18 4
pin_at {scan_out[1]} 18 10

# synchronizers apart, so that a free order would split them
place_at u_scan_tie 2 2
place_at u_scan_out_tie_0 15 4
place_at u_scan_out_tie_1 15 10
place_at sync_reg_0 2 4
place_at sync_reg_1 13 10
place_at half_sync_0 13 4
place_at half_sync_1 2 10
place_row {work_reg_0 work_reg_1 work_reg_2 work_reg_3} 4 6 2.2
place_row {work_reg_4 work_reg_5 work_reg_6 neg_reg_0 neg_reg_1} 4 8 2.2
place_row {u_work_mix_1 u_work_inv_2 u_work_inv_3 u_work_inv_4 u_work_inv_5 u_work_inv_6} 4 12 1.4
place_row {u_out_0 u_out_1} 14 12 1

finish_case synchronizer
