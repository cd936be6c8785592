# lockup: a port hold margin below the hold margin stops refine before any edit

source [file join [file dirname [info script]] .. support session.tcl]

open_case cts.odb
load_stitcher

# Both the option and the value must be named, so each is required on its own
proc expect_option_error {tag options option value} {
    set before [design_hash $tag.before]
    set failed [catch {refine_scan_chains {*}[refine_arguments {*}$options]} message]
    set after [design_hash $tag.after]
    require {$failed} "$tag: refine_scan_chains $options did not stop"
    if {$failed} {
        puts "$tag: $message"
        require {[string match "*ladysmith: error: *" $message]} "$tag: message not in the documented form: $message"
        require {[string first $option $message] >= 0} "$tag: message does not name $option: $message"
        require {[string first $value $message] >= 0} "$tag: message does not give the value $value: $message"
    }
    require {$before eq $after} "$tag: netlist or placement changed"
}

expect_option_error port_below_default_hold {-port_hold_margin 7.5} -port_hold_margin 7.5
expect_option_error port_below_given_hold {-hold_margin 20 -port_hold_margin 15.5} -port_hold_margin 15.5
expect_option_error port_far_below_hold {-hold_margin 10 -port_hold_margin -40} -port_hold_margin -40
expect_option_error port_not_a_number {-port_hold_margin wide} -port_hold_margin wide
expect_option_error port_not_finite {-port_hold_margin Inf} -port_hold_margin Inf

finish
