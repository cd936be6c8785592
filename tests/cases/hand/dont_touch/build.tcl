source [file join [file dirname [info script]] .. support platform.tcl]
start_case dont_touch dont_touch {18 14}

# scan ports at fixed heights
pin_at {scan_in[0]} 0 4
pin_at {scan_in[1]} 0 10
pin_at {scan_out[0]} 18 4
pin_at {scan_out[1]} 18 10

place_at u_scan_tie 2 2
place_at u_dt_tie 8 2
place_at u_scan_out_tie_0 15 4
place_at u_scan_out_tie_1 15 10
place_row {dt_reg_0 dt_reg_1 dt_reg_2} 7 7 2.0
place_row {free_reg_0 free_reg_1 free_reg_2 free_reg_3} 2 4 2.5
place_row {free_reg_4 free_reg_5 free_reg_6 free_reg_7} 2 10 2.5
place_row {u_free_mix_1 u_free_inv_2 u_free_inv_3 u_free_inv_4 u_free_inv_5 u_free_inv_6 u_free_inv_7} 2 12 1.4
place_row {u_out_0 u_out_1} 14 12 1

# the group and its inner nets are dont-touch
set block [ord::get_db_block]
foreach name {dt_reg_0 dt_reg_1 dt_reg_2} {
    [$block findInst $name] setDoNotTouch 1
}
foreach name {{dt_qn[0]} {dt_qn[1]}} {
    [$block findNet $name] setDoNotTouch 1
}

finish_case dont_touch
