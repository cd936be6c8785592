source [file join [file dirname [info script]] lib scan_files.tcl]

# Three balanced chains with both edges, two domains and two segments
proc base_problem {} {
    set elements [scattered_elements {core fall 3 core rise 8 bus rise 6 bus fall 2}]
    lappend elements \
        [segment_element 19 {sync_reg_0 sync_reg_1} segment 30 60 core rise core rise]
    return [form_problem 3 $elements]
}

# One chain with a falling run, then two rising domains
proc single_chain_problem {} {
    return [form_problem 1 [scattered_elements {core fall 3 core rise 3 bus rise 3}]]
}

proc solved {name problem} {
    set plan [solve $name $problem]
    set def [write_scandef $name]
    return [list $plan $def [plan_trace_chains $problem $plan] [scannable_rows $problem]]
}

proc swap_items {chains chain first second} {
    set items [dict get [lindex $chains $chain] items]
    set item [lindex $items $first]
    lset items $first [lindex $items $second]
    lset items $second $item
    lset chains $chain [dict replace [lindex $chains $chain] items $items]
    return $chains
}

# Position of the first item in a chain after which the class changes as asked
proc class_change {chains chain test} {
    set items [dict get [lindex $chains $chain] items]
    for {set position 0} {$position < [llength $items] - 1} {incr position} {
        lassign [lindex $items $position] - - - edge_a domain_a
        lassign [lindex $items $position+1] - - - edge_b domain_b
        if {[expr $test]} {
            return $position
        }
    }
    error "no such change in chain $chain"
}

proc failed_check {status output {names {}}} {
    set messages {}
    expect messages {$status eq "1"} "check exited $status, expected 1: $output"
    foreach name $names {
        expect messages {[string first $name $output] >= 0} "check output does not name $name: $output"
    }
    return $messages
}

# Traces that match

test check_passes "a trace equal to the SCANDEF passes" -body {
    lassign [solved check_passes [base_problem]] plan def chains scannable
    lassign [check_trace check_passes $chains $scannable $def 3] status output
    expr {$status == 0 ? "" : "check exited $status: $output"}
} -result {}

test check_passes_latch "a trace through a lockup latch passes" -body {
    set elements [list \
        [flop_element 0 core_reg_0 30 50 core rise] \
        [flop_element 1 bus_reg_0 42 55 bus rise] \
        [flop_element 2 core_reg_1 20 30 core rise] \
        [flop_element 3 core_reg_2 60 30 core rise]]
    set leaves {0 {core_l2 150} 1 {bus_l1 150} 2 {core_l1 5} 3 {core_l1 5}}
    lassign [solve_refine check_passes_latch 2 $elements [list [chain_row 0 {0 1}] [chain_row 1 {2 3}]] $leaves] \
        problem plan
    set def [write_scandef check_passes_latch]
    set chains [plan_trace_chains $problem $plan]
    set messages {}
    expect messages {[llength [section_rows $plan lockups]] == 1} "test needs one latch"
    lassign [check_trace check_passes_latch $chains [scannable_rows $problem] $def 2] status output
    expect messages {$status == 0} "check exited $status: $output"

    # the same trace without its latch must fail
    set items {}
    foreach item [dict get [lindex $chains 0] items] {
        if {[lindex $item 2] ne "lockup"} {
            lappend items $item
        }
    }
    lset chains 0 [dict replace [lindex $chains 0] items $items]
    lassign [check_trace check_missing_latch $chains [scannable_rows $problem] $def 2] status output
    concat $messages [failed_check $status $output]
} -result {}

# Broken and reordered chains

test broken_chain "a chain that stops short of its scan_out fails" -body {
    lassign [solved broken_chain [base_problem]] plan def chains scannable
    set chain [lindex $chains 0]
    lset chains 0 [dict replace $chain items [lrange [dict get $chain items] 0 2] scan_out ""]
    lassign [check_trace broken_chain $chains $scannable $def 3] status output
    failed_check $status $output
} -result {}

test wrong_scan_out "a chain that ends on another chain's scan_out fails" -body {
    lassign [solved wrong_scan_out [base_problem]] plan def chains scannable
    set first [dict get [lindex $chains 0] scan_out]
    set second [dict get [lindex $chains 1] scan_out]
    lset chains 0 [dict replace [lindex $chains 0] scan_out $second]
    lset chains 1 [dict replace [lindex $chains 1] scan_out $first]
    lassign [check_trace wrong_scan_out $chains $scannable $def 3] status output
    failed_check $status $output
} -result {}

test swap_across_edge "two flops swapped across the edge change fail" -body {
    lassign [solved swap_across_edge [single_chain_problem]] plan def chains scannable
    set position [class_change $chains 0 {$edge_a eq "fall" && $edge_b eq "rise"}]
    set chains [swap_items $chains 0 $position [expr {$position + 1}]]
    lassign [check_trace swap_across_edge $chains $scannable $def 1] status output
    failed_check $status $output
} -result {}

test swap_across_domain "two rising flops swapped across a domain change fail" -body {
    lassign [solved swap_across_domain [single_chain_problem]] plan def chains scannable
    set position [class_change $chains 0 {$edge_a eq "rise" && $edge_b eq "rise" && $domain_a ne $domain_b}]
    set chains [swap_items $chains 0 $position [expr {$position + 1}]]
    lassign [check_trace swap_across_domain $chains $scannable $def 1] status output
    failed_check $status $output
} -result {}

test swap_inside_run "two flops swapped inside one run fail, the full order is compared" -body {
    lassign [solved swap_inside_run [single_chain_problem]] plan def chains scannable
    set position [class_change $chains 0 {$edge_a eq $edge_b && $domain_a eq $domain_b}]
    set chains [swap_items $chains 0 $position [expr {$position + 1}]]
    lassign [check_trace swap_inside_run $chains $scannable $def 1] status output
    failed_check $status $output
} -result {}

# Membership

test missing_flop "a flop left off its chain fails and is named" -body {
    lassign [solved missing_flop [base_problem]] plan def chains scannable
    set items [dict get [lindex $chains 1] items]
    set flop [lindex $items 2 0]
    lset chains 1 [dict replace [lindex $chains 1] items [lreplace $items 2 2]]
    lassign [check_trace missing_flop $chains $scannable $def 3] status output
    failed_check $status $output [list $flop]
} -result {}

test unchained_flop "a scannable flop on no chain and in no SCANDEF fails and is named" -body {
    lassign [solved unchained_flop [base_problem]] plan def chains scannable
    lappend scannable {orphan_reg rise core}
    lassign [check_trace unchained_flop $chains $scannable $def 3] status output
    failed_check $status $output {orphan_reg}
} -result {}

# Edge and balance rules

test rising_to_falling_trace "a trace with a rising-to-falling hop fails though its order matches" -body {
    lassign [solved rising_to_falling_trace [single_chain_problem]] plan def chains scannable
    set items [dict get [lindex $chains 0] items]
    set flop [lindex $items end 0]
    lset items end 3 fall
    lset chains 0 [dict replace [lindex $chains 0] items $items]
    set rows {}
    foreach row $scannable {
        if {[lindex $row 0] eq $flop} {
            lset row 1 fall
        }
        lappend rows $row
    }
    lassign [check_trace rising_to_falling_trace $chains $rows $def 1] status output
    failed_check $status $output
} -result {}

test unbalanced "chains of 4 and 1 flops fail though trace and SCANDEF agree" -body {
    set problem [form_problem 2 [scattered_elements {core rise 5}]]
    set plan [solve unbalanced $problem]
    set short [lindex [plan_chains $plan] 0]
    set long [lindex [plan_chains $plan] 1]
    if {[llength [chain_ids $short]] > [llength [chain_ids $long]]} {
        lassign [list $long $short] short long
    }
    set moved [lindex [chain_ids $short] 0]
    edit_plan_chains $problem $plan [work_file unbalanced.plan] [dict create \
        [dict get $short chain] [lrange [chain_ids $short] 1 end] \
        [dict get $long chain] [concat [chain_ids $long] $moved]]
    set plan [read_sections [work_file unbalanced.plan]]
    set def [write_scandef unbalanced]
    lassign [check_trace unbalanced [plan_trace_chains $problem $plan] [scannable_rows $problem] $def 2] status output
    failed_check $status $output
} -result {}

test chain_count "a trace with fewer chains than asked fails" -body {
    lassign [solved chain_count [base_problem]] plan def chains scannable
    lassign [check_trace chain_count $chains $scannable $def 4] status output
    failed_check $status $output
} -result {}

finish_tests
