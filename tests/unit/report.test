source [file join [file dirname [info script]] lib scan_files.tcl]

# The summary table of a report, as a dict of figure to value
proc report_summary {path} {
    set summary {}
    set inside 0
    foreach line [split [read_text $path] "\n"] {
        if {[string trim $line] eq "summary"} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[string trim $line] eq ""} {
            break
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] >= 2 && [lindex $fields 0] ne "figure"} {
            dict set summary [lindex $fields 0] [lindex $fields 1]
        }
    }
    return $summary
}

proc write_report {name problem} {
    set plan [solve $name $problem]
    set report [work_file $name.report]
    lassign [run_core report [work_file $name.problem] [work_file $name.plan] $report] status output
    if {$status != 0} {
        error "scan_plan report $name exited $status: $output"
    }
    return [list $plan $report]
}

test report_counts "the report's summary counts the chains, flops, elements and hops of the plan" -body {
    set elements [scattered_elements {core rise 40 core fall 6 bus rise 14} 120 5]
    lappend elements [segment_element 60 {sync_reg_0 sync_reg_1} segment 50 50 core rise core rise]
    set problem [form_problem 4 $elements]
    lassign [write_report report_counts $problem] plan report
    set summary [report_summary $report]
    set messages {}
    set hops 0
    set flops 0
    foreach chain [plan_chains $plan] {
        incr hops [expr {[llength [chain_ids $chain]] + 1}]
        incr flops [llength [chain_flops $problem $chain]]
    }
    foreach {figure expected} [list chains 4 flops $flops elements [llength $elements] hops $hops latches 0] {
        expect messages {[dict exists $summary $figure]} "summary has no $figure row"
        if {[dict exists $summary $figure]} {
            expect messages {[dict get $summary $figure] == $expected} \
                "summary $figure is [dict get $summary $figure], the plan gives $expected"
        }
    }
    set messages
} -result {}

test report_lists_chains "the report names every chain of the plan" -body {
    set problem [form_problem 3 [scattered_elements {core rise 30} 80 11]]
    lassign [write_report report_lists_chains $problem] plan report
    set text [read_text $report]
    set messages {}
    foreach chain [plan_chains $plan] {
        set name [dict get $chain chain]
        expect messages {[regexp "(^|\\s)[string map {\[ \\\[ \] \\\]} $name](\\s|$)" $text]} "report does not name $name"
    }
    set messages
} -result {}

finish_tests
