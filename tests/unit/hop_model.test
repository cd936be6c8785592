source [file join [file dirname [info script]] lib scan_files.tcl]

# Every edge pair

test edge_pairs "ff, fr and rr hops against the model, margins applied" -body {
    set elements [list \
        [flop_element 0 fall_reg_0 20 30 core fall] \
        [flop_element 1 fall_reg_1 35 30 core fall] \
        [flop_element 2 rise_reg_0 50 40 bus rise] \
        [flop_element 3 rise_reg_1 70 45 bus rise]]
    set leaves {0 core_l1 1 core_l2 2 bus_l1 3 bus_l1}
    lassign [solve_refine edge_pairs 1 $elements [list [chain_row 0 {0 1 2 3}]] $leaves \
        hold_margin 3 setup_margin 7] problem plan
    set messages [refine_messages $problem $plan]
    set edges {}
    foreach hop [plan_hops $plan chain_0] {
        lappend edges [dict get $hop edges]
    }
    expect messages {$edges eq {in ff fr rr out}} "hop edges $edges"
    set messages
} -result {}

test edge_pairs_short_period "fr hop at a period where the half cycle dominates" -body {
    set elements [list \
        [flop_element 0 fall_reg_0 10 10 core fall] \
        [flop_element 1 rise_reg_0 80 90 bus rise]]
    lassign [solve_refine edge_pairs_short_period 1 $elements [list [chain_row 0 {0 1}]] {0 core_l2 1 bus_l1} \
        period 400] problem plan
    refine_messages $problem $plan
} -result {}

test no_rising_to_falling "rising elements never feed falling ones" -body {
    set elements {}
    set leaves {}
    set edges {fall rise rise fall rise fall}
    for {set id 0} {$id < 12} {incr id} {
        set edge [lindex $edges [expr {$id % 6}]]
        lappend elements [flop_element $id mixed_reg_$id [expr {5 + 7 * $id}] [expr {20 + 5 * ($id % 3)}] core $edge]
        dict set leaves $id [expr {$id % 2 ? "core_l1" : "core_l2"}]
    }
    lassign [solve_refine no_rising_to_falling 2 $elements \
        [list [chain_row 0 {0 3 5 1 2 4}] [chain_row 1 {6 9 11 7 8 10}]] $leaves] problem plan
    refine_messages $problem $plan
} -result {}

# Common-path credit

test credit_same_leaf "two flops on one leaf get the leaf's full credit" -body {
    set elements [list \
        [flop_element 0 leaf_reg_0 30 50 core rise] \
        [flop_element 1 leaf_reg_1 42 55 core rise]]
    lassign [solve_refine credit_same_leaf 1 $elements [list [chain_row 0 {0 1}]] {0 core_l1 1 core_l1}] problem plan
    set messages [refine_messages $problem $plan]
    set hop [hop_at $plan chain_0 1]
    lassign [model_slacks $problem [dict get $hop from] [dict get $hop to]] hold
    expect messages {[path_credit $problem core_l1 core_l1 fast] == 7} "credit in the test is not the leaf's"
    expect messages {[near [dict get $hop hold] $hold]} "hold [dict get $hop hold], with leaf credit $hold"
    set messages
} -result {}

test credit_two_leaves "flops on two leaves of one tree get the branch credit" -body {
    set elements [list \
        [flop_element 0 left_reg 30 50 core rise] \
        [flop_element 1 right_reg 42 55 core rise]]
    lassign [solve_refine credit_two_leaves 1 $elements [list [chain_row 0 {0 1}]] {0 core_l1 1 core_l2}] problem plan
    set messages [refine_messages $problem $plan]
    expect messages {[common_node $problem core_l1 core_l2] eq "core_mid"} "tree in the test is wrong"
    set messages
} -result {}

test credit_across_trees "a hop between the core and bus trees gets no credit" -body {
    set elements [list \
        [flop_element 0 core_reg 30 50 core rise] \
        [flop_element 1 bus_reg 42 55 bus rise]]
    lassign [solve_refine credit_across_trees 1 $elements [list [chain_row 0 {0 1}]] {0 core_l2 1 bus_l1}] problem plan
    set messages [refine_messages $problem $plan]
    set hop [hop_at $plan chain_0 1]
    expect messages {[dict get $hop lockup] eq "-" && [dict get $hop delay_cells] eq "-"} \
        "hop needs no fix but got [dict get $hop lockup] [dict get $hop delay_cells]"
    set messages
} -result {}

test credit_mixed_chains "same-leaf, same-tree and cross-tree hops in one problem" -body {
    set elements {}
    set leaves {}
    set plan_leaves {core_l1 core_l1 core_l1 core_l2 core_l2 bus_l1 bus_l1 bus_l1}
    for {set id 0} {$id < 8} {incr id} {
        set domain [expr {$id < 5 ? "core" : "bus"}]
        lappend elements [flop_element $id credit_reg_$id [expr {10 + 11 * $id}] [expr {30 + 3 * $id}] $domain rise]
        dict set leaves $id [lindex $plan_leaves $id]
    }
    lassign [solve_refine credit_mixed_chains 2 $elements \
        [list [chain_row 0 {0 1 2 3}] [chain_row 1 {4 5 6 7}]] $leaves] problem plan
    refine_messages $problem $plan
} -result {}

# Wire model

test long_wire "a 150 um hop carries the Elmore wire delay" -body {
    set elements [list \
        [flop_element 0 near_reg 5 5 core rise] \
        [flop_element 1 far_reg 95 65 core rise]]
    lassign [solve_refine long_wire 1 $elements [list [chain_row 0 {0 1}]] {0 core_l1 1 core_l1}] problem plan
    set messages [refine_messages $problem $plan]
    set hop [hop_at $plan chain_0 1]
    expect messages {[near [dict get $hop length] 150]} "hop length [dict get $hop length], expected 150"
    set messages
} -result {}

finish_tests
