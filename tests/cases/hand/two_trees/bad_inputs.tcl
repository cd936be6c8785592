source [file join [file dirname [info script]] .. support session.tcl]

proc bad_segments {name} {
    return [file join $::case_dir bad_segments $name]
}

open_case placed.odb
load_stitcher
# scan flops in the case
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        incr flops
    }
}

# corners
set saved_fast $env(FAST_LIB_FILES)
unset env(FAST_LIB_FILES)
expect_error missing_fast_corner {fast FAST_LIB_FILES} {
    form_scan_chains {*}[form_arguments]
}
set env(FAST_LIB_FILES) $saved_fast

set env(SLOW_LIB_FILES) [file join $out_dir no_such_slow.lib]
expect_error missing_slow_liberty {no_such_slow.lib} {
    form_scan_chains {*}[form_arguments]
}
export_corner_lists $case_macros

# counts and ports
expect_error more_chains_than_flops {1 2} {
    form_scan_chains -chains 2 -scan_in $case_scan_in -scan_out $case_scan_out \
        -scan_enable $case_scan_enable -shift_sdc [shift_sdc] -exclude {u_clk_div core_* bus_reg_*}
}

expect_error more_chains_than_port_pairs [list [expr {$flops + 1}]] {
    form_scan_chains {*}[lreplace [form_arguments] 1 1 [expr {$flops + 1}]]
}

expect_error zero_chains {0} {
    form_scan_chains {*}[lreplace [form_arguments] 1 1 0]
}

expect_error missing_scan_in_port {scan_in[7]} {
    form_scan_chains -chains 2 -scan_in {scan_in[0] scan_in[7]} -scan_out $case_scan_out \
        -scan_enable $case_scan_enable -shift_sdc [shift_sdc] -exclude $case_exclude
}

expect_error missing_scan_out_port {scan_out[7]} {
    form_scan_chains -chains 2 -scan_in $case_scan_in -scan_out {scan_out[0] scan_out[7]} \
        -scan_enable $case_scan_enable -shift_sdc [shift_sdc] -exclude $case_exclude
}

expect_error missing_scan_enable {scan_enable_missing} {
    form_scan_chains -chains 2 -scan_in $case_scan_in -scan_out $case_scan_out \
        -scan_enable scan_enable_missing -shift_sdc [shift_sdc] -exclude $case_exclude
}

expect_error unequal_port_lists {scan_in scan_out} {
    form_scan_chains -chains 2 -scan_in $case_scan_in -scan_out {scan_out[0]} \
        -scan_enable $case_scan_enable -shift_sdc [shift_sdc] -exclude $case_exclude
}

expect_error missing_shift_sdc {no_such_shift.sdc} {
    form_scan_chains -chains 2 -scan_in $case_scan_in -scan_out $case_scan_out \
        -scan_enable $case_scan_enable -shift_sdc [file join $out_dir no_such_shift.sdc] -exclude $case_exclude
}

# segments
expect_error unknown_segment_member {no_such_reg} {
    form_scan_chains {*}[form_arguments -segments [bad_segments unknown_member.txt]]
}

expect_error member_in_two_segments {core_reg_2} {
    form_scan_chains {*}[form_arguments -segments [bad_segments member_twice.txt]]
}

expect_error excluded_segment_member {u_clk_div} {
    form_scan_chains {*}[form_arguments -segments [bad_segments excluded_member.txt]]
}

expect_error two_domain_segment {core_reg_5 bus_reg_5} {
    form_scan_chains {*}[form_arguments -segments [bad_segments two_domains.txt]]
}

expect_error rising_to_falling_segment {core_reg_7 core_neg_0} {
    form_scan_chains {*}[form_arguments -segments [bad_segments rise_then_fall.txt]]
}

expect_error rigid_segment_too_long {core_neg_0 core_reg_7} {
    form_scan_chains {*}[form_arguments -segments [bad_segments too_long.txt]]
}

# a flop with no scan twin
make_instance leftover_reg DFFHQx4_ASAP7_75t_R
connect_pin clk_core_root leftover_reg/CLK
connect_pin {data_in[0]} leftover_reg/D
expect_error leftover_flop {leftover_reg DFFHQx4_ASAP7_75t_R} {
    form_scan_chains {*}[form_arguments]
}

finish
