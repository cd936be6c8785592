# lockup: inputs that the later rounds would meet only after the first edit stop refine before any edit

source [file join [file dirname [info script]] .. support session.tcl]

open_case cts.odb
load_stitcher

# The flow SDC with one line added, as a functional SDC that OpenSTA rejects. A child process failure may be named
# by its corner instead of the file.
proc bad_func_sdc {tag line} {
    set path [file join $::out_dir $tag.sdc]
    write_text $path "[read_text [file join $::case_dir flow.sdc]]\n$line\n"
    return $path
}

# lockup master without D setup and hold at FF
# The copy drops the timing groups of DLLx1's D pin and keeps the rest of the library as it is.
proc lockup_liberty_check {} {
    global env out_dir case_macros
    set fast_libs [corner_libs fast $case_macros]
    set sequential [lsearch -inline -glob $fast_libs *SEQ*]
    set lines {}
    set cell ""
    set in_d 0
    set skipping 0
    set dropped 0
    foreach line [split [read_text $sequential] "\n"] {
        if {[regexp {^\s*cell \(([^)]+)\)} $line -> name]} {
            set cell $name
            set in_d 0
        }
        if {$cell eq "DLLx1_ASAP7_75t_R" && [regexp {^    pin \((\w+)\)} $line -> pin]} {
            set in_d [expr {$pin eq "D"}]
        }
        if {$in_d && $line eq "      timing () \{"} {
            set skipping 1
            incr dropped
        }
        if {!$skipping} {
            lappend lines $line
        } elseif {$line eq "      \}"} {
            set skipping 0
        }
    }
    require {$dropped == 2} "the Liberty copy dropped $dropped timing groups from DLLx1's D pin, two expected"
    set stripped [file join $out_dir no_latch_checks_[file tail $sequential]]
    write_text $stripped [join $lines "\n"]
    set saved_fast $env(FAST_LIB_FILES)
    set env(FAST_LIB_FILES) [join [lreplace $fast_libs [lsearch -exact $fast_libs $sequential] \
        [lsearch -exact $fast_libs $sequential] $stripped]]
    expect_error lockup_without_checks {DLLx1_ASAP7_75t_R} {
        refine_scan_chains {*}[refine_arguments -lockup_cells {DLLx1_ASAP7_75t_R DHLx1_ASAP7_75t_R}]
    }
    set env(FAST_LIB_FILES) $saved_fast
}

# negative setup margin
proc setup_margin_check {value} {
    set tag setup_margin_$value
    set before [design_hash $tag.before]
    set failed [catch {refine_scan_chains {*}[refine_arguments -setup_margin $value]} message]
    set after [design_hash $tag.after]
    require {$failed} "$tag: refine_scan_chains -setup_margin $value did not stop"
    if {$failed} {
        puts "$tag: $message"
        require {[string match "*ladysmith: error: *" $message]} "$tag: message not in the documented form: $message"
        require {[string first -setup_margin $message] >= 0} "$tag: message does not name -setup_margin: $message"
        require {[string first $value $message] >= 0} "$tag: message does not give the value $value: $message"
    }
    require {$before eq $after} "$tag: netlist or placement changed"
}

# Each variant runs on its own session, since a failed check may leave edits behind
set variant $env(INPUT_CHECK)
switch -- $variant {
    func_sdc_syntax {
        set sdc [bad_func_sdc $variant {set_input_delay -clock clk -min 0 [get_ports {data_in[*]}}]
        expect_error $variant [list [file tail $sdc] "fast corner" "slow corner"] {
            refine_scan_chains {*}[refine_arguments -func_sdc $sdc]
        }
    }
    func_sdc_bad_value {
        set sdc [bad_func_sdc $variant {set_clock_uncertainty -hold ten [all_clocks]}]
        expect_error $variant [list [file tail $sdc] "fast corner" "slow corner"] {
            refine_scan_chains {*}[refine_arguments -func_sdc $sdc]
        }
    }
    func_sdc_unknown_command {
        set sdc [bad_func_sdc $variant {set_scan_window 40 [all_clocks]}]
        expect_error $variant [list [file tail $sdc] "fast corner" "slow corner"] {
            refine_scan_chains {*}[refine_arguments -func_sdc $sdc]
        }
    }
    lockup_liberty {
        lockup_liberty_check
    }
    setup_margin {
        setup_margin_check -5
    }
    setup_margin_small {
        setup_margin_check -0.5
    }
    default {
        error "unknown variant $variant"
    }
}

finish
