source [file join [file dirname [info script]] .. support platform.tcl]
start_case macro macro {30 20} {fakeram7_64x21}

# one scan port pair on each side of the SRAM
pin_at {scan_in[0]} 0 3
pin_at {scan_out[0]} 0 17
pin_at {scan_in[1]} 30 3
pin_at {scan_out[1]} 30 17

place_fixed_macro u_ram 12.204 4.32
place_at u_scan_tie 2 2
place_at u_scan_out_tie_0 2 18
place_at u_scan_out_tie_1 27 18
place_row {west_reg_0 west_reg_1 west_reg_2} 2 6 2.5
place_row {west_reg_3 west_reg_4 west_reg_5} 2 12 2.5
place_row {east_reg_0 east_reg_1 east_reg_2} 20 6 2.5
place_row {east_reg_3 east_reg_4 east_reg_5} 20 12 2.5
place_row {u_out_0 u_out_1} 22 15 1.5

finish_case macro
