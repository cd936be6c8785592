source [file join [file dirname [info script]] .. support session.tcl]

open_case cts.odb
load_stitcher

# corners
set saved_fast $env(FAST_LIB_FILES)
unset env(FAST_LIB_FILES)
expect_error refine_missing_fast_corner {fast FAST_LIB_FILES} {
    refine_scan_chains {*}[refine_arguments]
}
set env(FAST_LIB_FILES) $saved_fast

set saved_slow $env(SLOW_LIB_FILES)
unset env(SLOW_LIB_FILES)
expect_error refine_missing_slow_corner {slow SLOW_LIB_FILES} {
    refine_scan_chains {*}[refine_arguments]
}
set env(SLOW_LIB_FILES) $saved_slow

# files
expect_error refine_missing_shift_sdc {no_such_shift.sdc} {
    refine_scan_chains -shift_sdc [file join $out_dir no_such_shift.sdc] -period $case_period
}

expect_error check_missing_scandef {no_such.scandef} {
    check_scan_chains -shift_sdc [shift_sdc] -scandef [file join $out_dir no_such.scandef] -chains $case_chains \
        -exclude $case_exclude
}

finish
