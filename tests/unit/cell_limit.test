source [file join [file dirname [info script]] lib later_rounds.tcl]

# At most 16 delay cells a stage in every round. With the standard cells the largest is HB2xp67 at 18 ps fast and
# 30 ps slow, so 16 of them cover 288 ps at FF.

# First round

# Two core flops on one leaf whose SI pins both carry the given fast hold time, so the inner hop is short in either
# order while the scan_in hop keeps its half cycle
proc first_round {name hold_time} {
    set elements [list [flop_element 0 first_reg 30 50 core rise] [flop_element 1 second_reg 42 50 core rise]]
    return [solve_refine $name 1 $elements [list [chain_row 0 {0 1}]] \
        [list 0 [list core_l1 $hold_time] 1 [list core_l1 $hold_time]]]
}

proc inner_hop {plan} {
    return [hop_at $plan chain_0 1]
}

proc beyond_limit_messages {problem plan} {
    set hop [inner_hop $plan]
    set messages [single_unfixed_messages $plan]
    set predicted [lindex [model_slacks $problem [dict get $hop from] [dict get $hop to]] 0]
    expect messages {$predicted < -288} "the test wants a shortfall beyond 16 HB2xp67, the model gives $predicted"
    expect messages {[dict get $hop delay_cells] eq "-"} "the hop has cells [dict get $hop delay_cells]"
    expect messages {[dict get $hop status] eq "unfixed" && [dict get $hop cause] eq "cell_limit"} \
        "the hop is [dict get $hop status] [dict get $hop cause], unfixed cell_limit expected"
    expect messages {[unfixed_causes $plan 1] eq "cell_limit"} "\[unfixed\] gives '[unfixed_causes $plan 1]'"
    return $messages
}

test first_round_beyond_limit "a first-round hop about 330 ps short is unfixed cell_limit, not hold_and_setup" -body {
    lassign [first_round first_round_beyond_limit 350] problem plan
    concat [structure_messages $problem $plan] [beyond_limit_messages $problem $plan]
} -result {}

test first_round_within_limit "a first-round hop about 260 ps short gets its cells" -body {
    lassign [first_round first_round_within_limit 280] problem plan
    set hop [inner_hop $plan]
    set cells [cell_list [dict get $hop delay_cells]]
    set messages [refine_messages $problem $plan]
    expect messages {[llength $cells] > 0 && [llength $cells] <= 16} "the hop has [llength $cells] cells"
    expect messages {[dict get $hop status] eq "delay"} "the hop is [dict get $hop status] [dict get $hop cause]"
    set messages
} -result {}

# Later rounds

# Two cell types that lead at opposite corners: 16 cells give 160 + 10a ps at FF and 320 - 10a ps at SS with a of
# the first type, so no 16 reach 295 ps at both corners while 30 do
proc split_cells {} {
    return [list \
        [dict create cell HB1xp67_ASAP7_75t_R edge - fast 20 slow 10 sites 2] \
        [dict create cell HB2xp67_ASAP7_75t_R edge - fast 10 slow 20 sites 2]]
}

proc split_problem {name hold} {
    set hops [list $::port_hop [hop_with $::fine_hop hold $hold slow_hold $hold setup 2000] $::port_hop]
    set problem [later_setup $hops]
    dict set problem delay_cells [split_cells]
    return [list $problem [solve $name $problem]]
}

test later_split_corners "a later hop that 30 cells would fix and no 16 do is unfixed cell_limit" -body {
    lassign [split_problem later_split_corners -285] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 cell_limit] \
        [single_unfixed_messages $plan]]
    set fewest [fewest_cells_for $problem [hop_targets $problem 1] 2000 200]
    expect messages {$fewest ne "" && $fewest > 16} "the test wants a hop that more than 16 cells fix, fewest $fewest"
    set messages
} -result {}

test later_split_sixteen "a later hop that 16 split cells fix at both corners gets all 16" -body {
    lassign [split_problem later_split_sixteen -230] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 fixed]]
    expect messages {[llength [stage_cells $plan 1 hop]] == 16} "hop 1 has [llength [stage_cells $plan 1 hop]] cells"
    set messages
} -result {}

# The checks see a planted fault

test check_sees_wrong_cause "the first-round check rejects a hop 330 ps short given as hold_and_setup" -body {
    lassign [first_round planted_cause 350] problem plan
    set planted [plant_hop [plant_hop $plan 1 status unfixed] 1 cause hold_and_setup]
    set messages [beyond_limit_messages $problem $planted]
    expr {[lsearch -glob $messages "*cell_limit expected*"] >= 0 ? {} : [list "no cause message in: $messages"]}
} -result {}

test check_sees_split_cells "the later-round check rejects a 16-cell hop given as cell_limit" -body {
    lassign [split_problem planted_split -230] problem plan
    set messages [later_hop_messages $problem $plan 1 cell_limit]
    expr {[llength $messages] > 0 ? {} : [list "a fixed hop passed as cell_limit"]}
} -result {}

finish_tests
