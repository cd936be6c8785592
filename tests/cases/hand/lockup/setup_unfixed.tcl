# Hops that meet their hold targets and miss setup, and how the plan and report must carry them

# Files are written with three decimals, so a figure copied from one to another agrees within this.
set ::copy_tolerance 0.01

proc below_margin {value margin} {
    return [expr {$value ne "-" && $value < $margin}]
}

# Rows of one report section, from its title line to the next blank line
proc report_section {text title} {
    set rows {}
    set header {}
    set inside 0
    foreach line [split $text "\n"] {
        if {!$inside} {
            set inside [expr {[string trim $line] eq $title}]
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0} {
            break
        }
        if {$header eq ""} {
            set header $fields
            continue
        }
        set row [dict create]
        foreach column $header field $fields {
            dict set row $column $field
        }
        lappend rows $row
    }
    return [list $inside $rows]
}

proc rows_at {rows chain position} {
    set found {}
    foreach row $rows {
        if {[dict get $row chain] eq $chain && [dict get $row position] eq $position} {
            lappend found $row
        }
    }
    return $found
}

# Kept [measured] rows whose holds, cross-clock holds and latch stage meet their targets while setup is short.
# margins holds hold, port, cross and setup in ps. A scan_in hop (position 0) is held to the port margin. A hop
# whose latch stage misses a margin is left out, because that stage has an [unfixed] row of its own.
proc setup_only_hops {results margins} {
    set found {}
    if {![dict exists $results measured]} {
        return $found
    }
    set hold_margin [dict get $margins hold]
    set cross_margin [dict get $margins cross]
    set setup_margin [dict get $margins setup]
    foreach row [dict get $results measured] {
        set target [expr {[dict get $row position] == 0 ? [dict get $margins port] : $hold_margin}]
        set short_hold 0
        foreach column {hold slow_hold} {
            if {[dict exists $row $column] && [below_margin [dict get $row $column] $target]} {
                set short_hold 1
            }
        }
        foreach column {cross_hold slow_cross_hold} {
            if {[dict exists $row $column] && [below_margin [dict get $row $column] $cross_margin]} {
                set short_hold 1
            }
        }
        foreach column {latch_hold latch_slow_hold} {
            if {[dict exists $row $column] && [below_margin [dict get $row $column] $hold_margin]} {
                set short_hold 1
            }
        }
        if {[dict exists $row latch_setup] && [below_margin [dict get $row latch_setup] $setup_margin]} {
            set short_hold 1
        }
        if {!$short_hold && [below_margin [dict get $row setup] $setup_margin]} {
            lappend found $row
        }
    }
    return $found
}

# Messages for every way the plan and report fail such a hop, empty when they agree
proc setup_unfixed_messages {plan_text results_text report_text margins} {
    set plan [table_sections $plan_text]
    set results [table_sections $results_text]
    set messages {}
    set hops [setup_only_hops $results $margins]
    if {[llength $hops] == 0} {
        lappend messages "no kept \[measured\] hop meets its hold targets with setup below\
            [dict get $margins setup] ps, so the case shows nothing of the setup cause"
    }
    lassign [report_section $report_text unfixed] has_unfixed report_unfixed
    lassign [report_section $report_text hops] has_hops report_hops
    lassign [report_section $report_text summary] has_summary summary
    foreach {has title} [list $has_unfixed unfixed $has_hops hops $has_summary summary] {
        if {!$has} {
            lappend messages "the report has no $title section"
        }
    }
    foreach section {unfixed hops delays} {
        if {![dict exists $plan $section]} {
            dict set plan $section {}
        }
    }

    foreach row $hops {
        set chain [dict get $row chain]
        set position [dict get $row position]
        set setup [dict get $row setup]
        set where "$chain hop $position (timed setup $setup ps, holds met)"

        # plan
        set unfixed [rows_at [dict get $plan unfixed] $chain $position]
        if {[llength $unfixed] != 1 || [dict get [lindex $unfixed 0] cause] ne "setup"} {
            lappend messages "$where: \[unfixed\] of the plan has [llength $unfixed] rows there, one with cause setup\
                expected: [lmap entry $unfixed {dict get $entry cause}]"
        }
        set planned [rows_at [dict get $plan hops] $chain $position]
        if {[llength $planned] != 1 || [dict get [lindex $planned 0] status] ne "unfixed" ||
                [dict get [lindex $planned 0] cause] ne "setup"} {
            lappend messages "$where: \[hops\] of the plan gives\
                [lmap entry $planned {list [dict get $entry status] [dict get $entry cause]}], unfixed setup expected"
        }
        foreach delay [rows_at [dict get $plan delays] $chain $position] {
            set name [dict get $delay name]
            if {![regexp {_([0-9]+)$} $name -> number] || $number >= 1000000} {
                lappend messages "$where: delay cell $name is not from the first round"
            }
        }

        # report
        set listed [rows_at $report_unfixed $chain $position]
        set expected [expr {[llength $unfixed] == 1 ? [dict get [lindex $unfixed 0] object] : "-"}]
        if {[llength $listed] != 1 || [dict get [lindex $listed 0] cause] ne "setup" ||
                [dict get [lindex $listed 0] object] ne $expected} {
            lappend messages "$where: the report's unfixed section gives\
                [lmap entry $listed {list [dict get $entry object] [dict get $entry cause]}], $expected setup expected"
        }
        set timed [rows_at $report_hops $chain $position]
        set value [expr {[llength $timed] == 1 && [dict exists [lindex $timed 0] timed_setup] ?
            [dict get [lindex $timed 0] timed_setup] : "-"}]
        if {![string is double -strict $value] || abs($value - $setup) > $::copy_tolerance} {
            lappend messages "$where: the report's hops section gives timed_setup $value"
        }
    }

    # The summary takes the worst timed setup over every hop and latch stage
    if {[llength $hops] > 0 && [dict exists $results measured]} {
        set lowest Inf
        foreach row [dict get $results measured] {
            foreach column {setup latch_setup} {
                if {[dict exists $row $column] && [string is double -strict [dict get $row $column]]} {
                    set lowest [expr {min($lowest, [dict get $row $column])}]
                }
            }
        }
        set worst -
        foreach row $summary {
            if {[dict get $row figure] eq "worst_timed_setup"} {
                set worst [dict get $row value]
            }
        }
        if {![string is double -strict $worst] || abs($worst - $lowest) > $::copy_tolerance} {
            lappend messages "the report's summary gives worst_timed_setup $worst, the kept timing $lowest"
        }
    }
    return $messages
}
