source [file join [file dirname [info script]] .. support platform.tcl]
start_case lockup lockup {16 12}

pin_at {scan_in[0]} 0 3
pin_at {scan_out[0]} 16 9

place_at u_scan_tie 2 2
place_at u_scan_out_tie_0 13 9
place_row {u_clk_a u_clk_b} 7 1.5 1
for {set index 0} {$index < 30} {incr index} {
    place_at u_a_delay_$index [expr {2 + 0.4 * ($index % 10)}] [expr {3 + 0.3 * ($index / 10)}]
    place_at u_b_delay_$index [expr {9 + 0.4 * ($index % 10)}] [expr {3 + 0.3 * ($index / 10)}]
}
place_row {a_reg_0 a_reg_1 a_reg_2} 2 6 1.8
place_row {a_reg_3 a_reg_4 a_reg_5} 2 9 1.8
place_row {b_reg_0 b_reg_1 b_reg_2} 8.5 6 1.8
place_row {b_reg_3 b_reg_4 b_reg_5} 8.5 9 1.8
place_row {u_out_0 u_out_1} 14 6 1

finish_case lockup
