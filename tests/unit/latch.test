source [file join [file dirname [info script]] lib scan_files.tcl]

# Two-element chains, so that every order of the pair gives the hop under test

proc pair_problem {name edge_a domain_a leaf_a edge_b domain_b leaf_b hold_fast args} {
    set elements [list \
        [flop_element 0 first_reg 30 50 $domain_a $edge_a] \
        [flop_element 1 second_reg 42 55 $domain_b $edge_b]]
    set leaves [list 0 [list $leaf_a $hold_fast] 1 [list $leaf_b $hold_fast]]
    return [solve_refine $name 1 $elements [list [chain_row 0 {0 1}]] $leaves {*}$args]
}

proc unlatched_hold {problem hop} {
    return [lindex [model_slacks $problem [dict get $hop from] [dict get $hop to]] 0]
}

proc latched_hop {problem plan master} {
    set messages [refine_messages $problem $plan]
    set hop [hop_at $plan chain_0 1]
    set hold [unlatched_hold $problem $hop]
    expect messages {$hold < -18} "test needs a shortfall beyond one delay cell, model gives $hold"
    expect messages {[dict get $hop status] eq "latch"} "hop status [dict get $hop status], expected latch"
    set latch [plan_latch $plan chain_0 1]
    if {$latch eq ""} {
        lappend messages "no \[lockups\] row on the hop"
        return $messages
    }
    expect messages {[dict get $latch cell] eq $master} "latch master [dict get $latch cell], expected $master"
    expect messages {[dict get $hop hold] >= 0 && [dict get $hop setup] >= 0} \
        "latched hop still misses: hold [dict get $hop hold] setup [dict get $hop setup]"
    expect messages {[string match *core* [dict get $latch reason]] && [string match *bus* [dict get $latch reason]]} \
        "latch reason '[dict get $latch reason]' does not name both domains"
    return $messages
}

# Latches across domains

test latch_rising "rising hop across trees with a large shortfall gets DLLx1" -body {
    lassign [pair_problem latch_rising rise core core_l2 rise bus bus_l1 150] problem plan
    latched_hop $problem $plan DLLx1_ASAP7_75t_R
} -result {}

test latch_falling "falling hop across trees with a large shortfall gets DHLx1" -body {
    lassign [pair_problem latch_falling fall core core_l2 fall bus bus_l1 150] problem plan
    latched_hop $problem $plan DHLx1_ASAP7_75t_R
} -result {}

# Hops that never get a latch

proc delayed_hop {problem plan} {
    set messages [refine_messages $problem $plan]
    set hop [hop_at $plan chain_0 1]
    set hold [unlatched_hold $problem $hop]
    set cells [cell_list [dict get $hop delay_cells]]
    expect messages {$hold < 0} "test needs a hold shortfall, model gives $hold"
    expect messages {[dict get $hop lockup] eq "-"} "hop got latch [dict get $hop lockup]"
    expect messages {[llength [section_rows $plan lockups]] == 0} "plan has lockup rows"
    expect messages {[dict get $hop status] eq "delay"} "hop status [dict get $hop status], expected delay"
    expect messages {[llength $cells] == [fewest_cells $problem $hold]} \
        "[llength $cells] delay cells for a $hold ps shortfall, fewest is [fewest_cells $problem $hold]"
    expect messages {[dict get $hop hold] >= 0 && [dict get $hop setup] >= 0} \
        "delayed hop still misses: hold [dict get $hop hold] setup [dict get $hop setup]"
    return $messages
}

test same_domain_no_latch "a large shortfall inside one domain gets delay cells" -body {
    lassign [pair_problem same_domain_no_latch rise core core_l1 rise core core_l2 150] problem plan
    delayed_hop $problem $plan
} -result {}

test same_domain_falling_no_latch "a large falling shortfall inside one domain gets delay cells" -body {
    lassign [pair_problem same_domain_falling_no_latch fall bus bus_l1 fall bus bus_l1 150] problem plan
    delayed_hop $problem $plan
} -result {}

test falling_to_rising_no_latch "a falling-to-rising hop across trees never gets a latch" -body {
    lassign [pair_problem falling_to_rising_no_latch fall core core_l2 rise bus bus_l1 650] problem plan
    set messages [delayed_hop $problem $plan]
    expect messages {[dict get [hop_at $plan chain_0 1] edges] eq "fr"} "hop is not falling to rising"
    set messages
} -result {}

test small_shortfall_delay "a shortfall one delay cell covers gets the cell, not a latch" -body {
    lassign [pair_problem small_shortfall_delay rise core core_l2 rise bus bus_l1 21] problem plan
    set messages [delayed_hop $problem $plan]
    set hold [unlatched_hold $problem [hop_at $plan chain_0 1]]
    expect messages {$hold > -18} "test needs a shortfall within one delay cell, model gives $hold"
    set messages
} -result {}

# Hops left unfixed

proc unfixed_hop {problem plan cause} {
    set messages [refine_messages $problem $plan]
    set hop [hop_at $plan chain_0 1]
    expect messages {[unlatched_hold $problem $hop] < 0} "test needs a hold shortfall"
    expect messages {[dict get $hop status] eq "unfixed"} "hop status [dict get $hop status], expected unfixed"
    expect messages {[dict get $hop cause] eq $cause} "hop cause [dict get $hop cause], expected $cause"
    expect messages {[dict get $hop lockup] eq "-" && [dict get $hop delay_cells] eq "-"} \
        "unfixed hop has [dict get $hop lockup] [dict get $hop delay_cells]"
    set listed 0
    foreach row [section_rows $plan unfixed] {
        if {[dict get $row chain] eq "chain_0" && [dict get $row position] eq "1" && [dict get $row cause] eq $cause} {
            set listed 1
        }
    }
    expect messages {$listed} "no \[unfixed\] row for chain_0 1 with cause $cause"
    return $messages
}

test no_room "a shortfall with no free sites is unfixed no_room" -body {
    lassign [pair_problem no_room rise core core_l1 rise core core_l2 150] problem plan
    dict set problem room [room_rows [dict get $problem elements] 0]
    set plan [solve no_room_empty $problem]
    unfixed_hop $problem $plan no_room
} -result {}

test dont_touch "a shortfall on a dont-touch net is unfixed dont_touch" -body {
    set elements [list \
        [flop_element 0 first_reg 30 50 core rise - 1] \
        [flop_element 1 second_reg 42 55 core rise - 1]]
    set leaves {0 {core_l1 150} 1 {core_l2 150}}
    lassign [solve_refine dont_touch 1 $elements [list [chain_row 0 {0 1}]] $leaves] problem plan
    unfixed_hop $problem $plan dont_touch
} -result {}

# Report lists latches and unfixed hops

test report_lists_latch "the report names every latch and its reason" -body {
    lassign [pair_problem report_latch rise core core_l2 rise bus bus_l1 150] problem plan
    set report [work_file report_latch.report]
    lassign [run_core report [work_file report_latch.problem] [work_file report_latch.plan] $report] status output
    set messages {}
    expect messages {$status == 0} "scan_plan report exited $status: $output"
    if {$status == 0} {
        set text [read_text $report]
        foreach latch [section_rows $plan lockups] {
            expect messages {[string first [dict get $latch name] $text] >= 0} "report misses [dict get $latch name]"
        }
        expect messages {[llength [section_rows $plan lockups]] > 0} "plan has no latch to report"
        foreach section {chains latches {delay cells} unfixed hops summary} {
            expect messages {[string first $section [string tolower $text]] >= 0} "report has no $section section"
        }
    }
    set messages
} -result {}

test report_lists_unfixed "the report names every unfixed hop with its cause" -body {
    lassign [pair_problem report_unfixed rise core core_l1 rise core core_l2 150] problem plan
    dict set problem room [room_rows [dict get $problem elements] 0]
    set plan [solve report_unfixed $problem]
    set report [work_file report_unfixed.report]
    lassign [run_core report [work_file report_unfixed.problem] [work_file report_unfixed.plan] $report] status output
    set messages {}
    expect messages {$status == 0} "scan_plan report exited $status: $output"
    if {$status == 0} {
        set text [read_text $report]
        expect messages {[string first no_room $text] >= 0} "report does not give the cause no_room"
    }
    set messages
} -result {}

finish_tests
