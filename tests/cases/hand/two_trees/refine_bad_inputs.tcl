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

# wirelength budget
# Both the option and the value must be named, so each is required on its own
proc expect_option_error {tag option value} {
    set before [design_hash $tag.before]
    set failed [catch {refine_scan_chains {*}[refine_arguments $option $value]} message]
    set after [design_hash $tag.after]
    require {$failed} "$tag: refine_scan_chains $option $value did not stop"
    if {$failed} {
        puts "$tag: $message"
        require {[string match "*ladysmith: error: *" $message]} "$tag: message not in the documented form: $message"
        require {[string first $option $message] >= 0} "$tag: message does not name $option: $message"
        require {[string first $value $message] >= 0} "$tag: message does not give the value $value: $message"
    }
    require {$before eq $after} "$tag: netlist or placement changed"
}

expect_option_error refine_negative_growth -max_wirelength_growth -0.1
expect_option_error refine_growth_not_a_number -max_wirelength_growth two_percent
expect_option_error refine_growth_infinite -max_wirelength_growth Inf
expect_option_error refine_growth_nan -max_wirelength_growth NaN
expect_option_error refine_growth_two_values -max_wirelength_growth {0.02 0.03}

finish
