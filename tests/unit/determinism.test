source [file join [file dirname [info script]] lib scan_files.tcl]

proc same_output {name problem} {
    set messages {}
    foreach run {first second} {
        set plan [solve ${name}_$run $problem]
        set text($run) [read_text [work_file ${name}_$run.plan]]
        set def($run) [read_text [write_scandef ${name}_$run]]
    }
    expect messages {$text(first) eq $text(second)} "$name: two runs give different plans"
    expect messages {$def(first) eq $def(second)} "$name: two runs give different SCANDEF"
    return $messages
}

test form_repeatable "the same form problem and seed give the same plan" -body {
    set elements [scattered_elements {core rise 120 core fall 12 bus rise 50 bus fall 6} 200 3]
    lappend elements [segment_element 188 {sync_reg_0 sync_reg_1} segment 90 90 core rise core rise]
    set problem [form_problem 6 $elements]
    dict set problem obstacles [list [dict create name ram_0 llx 60 lly 60 urx 120 ury 140]]
    same_output form_repeatable $problem
} -result {}

test form_repeatable_ties "a symmetric grid full of ties gives the same plan" -body {
    set elements {}
    set id 0
    foreach x {10 20 30 40 50 60} {
        foreach y {10 20 30 40 50 60} {
            lappend elements [flop_element $id grid_reg_$id $x $y core rise]
            incr id
        }
    }
    same_output form_repeatable_ties [form_problem 4 $elements]
} -result {}

test refine_repeatable "the same refine problem gives the same plan" -body {
    set elements [scattered_elements {core rise 30 bus rise 12} 100 9]
    set leaves {}
    foreach element $elements {
        set id [dict get $element id]
        dict set leaves $id [expr {[dict get $element entry_domain] eq "bus" ? {bus_l1 40} : "core_l[expr {1 + $id % 2}] 40"}]
    }
    set rows {}
    for {set chain 0} {$chain < 3} {incr chain} {
        set ids {}
        for {set id $chain} {$id < 42} {incr id 3} {
            lappend ids $id
        }
        lappend rows [chain_row $chain $ids]
    }
    set timing {}
    foreach element $elements {
        lappend timing {*}[leaf_timing [dict get $element id] {*}[dict get $leaves [dict get $element id]]]
    }
    set problem [refine_problem_base 3 $elements $rows $timing [two_trees]]
    same_output refine_repeatable $problem
} -result {}

finish_tests
