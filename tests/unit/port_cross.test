source [file join [file dirname [info script]] lib later_rounds.tcl]

# Port hops whose functional path changes clock. The hold margin is 10 ps, the setup margin 5 ps, and HB1xp67 adds
# 12 ps fast and 20 ps slow in 2 sites, HB2xp67 18 ps and 30 ps in 3 sites. The chains run in reverse id order, so
# the scan_out hop of a chain of n elements starts at element 0 and the scan_in hop ends at element n - 1.

proc cross_port_problem {name hops args} {
    return [later_problem $name $hops cross_clock_hold_margin 40 {*}$args]
}

# The scan_in tests ask for a port margin of 40 ps and a cross margin of 35 ps
proc cross_scan_in_problem {name scan_in args} {
    return [later_problem $name [list $scan_in $::fine_hop $::port_hop] port_hold_margin 40 \
        cross_clock_hold_margin 35 {*}$args]
}

# The same problem with every cross-clock hold taken away
proc without_cross {problem} {
    set rows {}
    foreach row [dict get $problem measured] {
        dict set row cross_hold -
        dict set row slow_cross_hold -
        lappend rows $row
    }
    dict set problem measured $rows
    return $problem
}

proc cross_targets_met {problem plan position} {
    set messages {}
    set row [measured_row $problem $position]
    lassign [cell_sums $problem [stage_cells $plan $position hop]] fast slow
    set margin [design_value $problem cross_clock_hold_margin]
    foreach column {cross_hold slow_cross_hold} added [list $fast $slow] {
        expect messages {[dict get $row $column] + $added >= $margin} \
            "hop $position: $column [dict get $row $column] plus $added ps is short of the $margin ps cross margin"
    }
    return $messages
}

# scan_out hops

test scan_out_cross_fast "a scan_out hop 20 ps short of the cross margin at FF gets the two cells that reach it" -body {
    set scan_out [hop_with $port_hop hold 20 slow_hold 45 cross_hold 20 slow_cross_hold 45]
    lassign [cross_port_problem scan_out_cross_fast [list $port_hop $fine_hop $scan_out]] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 fixed] \
        [cross_targets_met $problem $plan 2] [later_hop_messages $problem $plan 1 none]]
    expect messages {[llength [stage_cells $plan 2 hop]] == 2} \
        "the scan_out hop has {[stage_cells $plan 2 hop]}, one HB2xp67 adds 18 ps of the 20 ps"
    set messages
} -result {}

test scan_out_cross_both "a scan_out hop short of the cross margin at both corners reaches it at both" -body {
    set scan_out [hop_with $port_hop hold 4 slow_hold 8 cross_hold 4 slow_cross_hold 8]
    lassign [cross_port_problem scan_out_cross_both [list $port_hop $fine_hop $scan_out]] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 fixed] \
        [cross_targets_met $problem $plan 2]
} -result {}

test scan_out_cross_above_hold "a scan_out hop above the hold margin is padded for its cross path" -body {
    set scan_out [hop_with $port_hop hold 15 slow_hold 60 cross_hold 30 slow_cross_hold 60]
    lassign [cross_port_problem scan_out_cross_above_hold [list $port_hop $fine_hop $scan_out]] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 fixed] \
        [cross_targets_met $problem $plan 2]]
    expect messages {[llength [stage_cells $plan 2 hop]] == 1} \
        "the scan_out hop has {[stage_cells $plan 2 hop]}, one cell takes the cross path from 30 ps past 40"
    set messages
} -result {}

test scan_out_cross_slow "a scan_out hop short of the cross margin at SS alone is padded with the slow delays" -body {
    set scan_out [hop_with $port_hop hold 60 slow_hold 15 cross_hold 60 slow_cross_hold 15]
    lassign [cross_port_problem scan_out_cross_slow [list $port_hop $fine_hop $scan_out]] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 fixed] \
        [cross_targets_met $problem $plan 2]]
    expect messages {[stage_cells $plan 2 hop] eq "HB2xp67_ASAP7_75t_R"} \
        "the scan_out hop has {[stage_cells $plan 2 hop]}, one HB2xp67 covers 25 ps at SS, two cells at FF delays"
    set messages
} -result {}

test scan_out_cross_met "a scan_out hop at the cross margin at both corners gets no cells" -body {
    set scan_out [hop_with $port_hop hold 40 slow_hold 40.5 cross_hold 40 slow_cross_hold 40.5]
    lassign [cross_port_problem scan_out_cross_met [list $port_hop $fine_hop $scan_out]] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 none]
} -result {}

# The 20 ps cross shortfall at FF needs two cells, which the 40 ps of setup cannot pay for. One HB2xp67 keeps 10 ps of
# setup and takes the cross path to 38 ps.
test scan_out_cross_setup "a scan_out cross shortfall that setup caps gets the HB2xp67 that reaches 38 ps" -body {
    set scan_out [hop_with $port_hop hold 20 slow_hold 45 cross_hold 20 slow_cross_hold 45 setup 40]
    lassign [cross_port_problem scan_out_cross_setup [list $port_hop $fine_hop $scan_out]] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 2 setup] \
        [pair_messages $problem $plan 2 {10 38}] [cells_messages $plan 2 HB2xp67_ASAP7_75t_R] \
        [single_unfixed_messages $plan]
} -result {}

# Whether the hop is then unfixed for its setup is left open, but nothing stands in for setup
test scan_out_cross_setup_short "a scan_out hop short of the cross and setup margins gets no cells, reason setup" -body {
    set scan_out [hop_with $port_hop hold 30 slow_hold 45 cross_hold 30 slow_cross_hold 45 setup -20]
    lassign [cross_port_problem scan_out_cross_setup_short [list $port_hop $fine_hop $scan_out]] problem plan
    concat [later_round_messages $problem $plan] [setup_bound_messages $problem $plan 2] \
        [single_unfixed_messages $plan]
} -result {}

# Element 0 has 3 sites, enough for one HB2xp67 and not for the two cells that reach 40 ps
test scan_out_cross_no_room "a scan_out cross shortfall with room for one cell gets the HB2xp67 that reaches 38 ps" -body {
    set scan_out [hop_with $port_hop hold 20 slow_hold 45 cross_hold 20 slow_cross_hold 45]
    lassign [cross_port_problem scan_out_cross_no_room [list $port_hop $fine_hop $scan_out] room {0 3}] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 2 no_room] \
        [pair_messages $problem $plan 2 {10 38}] [cells_messages $plan 2 HB2xp67_ASAP7_75t_R]
} -result {}

test scan_out_own_clock "a scan_out hop between the margins without a cross path keeps the hold margin" -body {
    set scan_out [hop_with $port_hop hold 20 slow_hold 25]
    lassign [cross_port_problem scan_out_own_clock [list $port_hop $fine_hop $scan_out]] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 none]
} -result {}

test scan_out_own_clock_short "a scan_out hop without a cross path is padded to the hold margin only" -body {
    set scan_out [hop_with $port_hop hold 4 slow_hold 30]
    lassign [cross_port_problem scan_out_own_clock_short [list $port_hop $fine_hop $scan_out]] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 fixed]]
    expect messages {[llength [stage_cells $plan 2 hop]] == 1} \
        "the scan_out hop has {[stage_cells $plan 2 hop]}, one cell reaches the 10 ps hold margin"
    set messages
} -result {}

# scan_in hops that reach the port margin

test scan_in_cross_above_port "a scan_in hop is padded to a cross margin above its port margin" -body {
    set scan_in [hop_with $port_hop hold 4 slow_hold 30 cross_hold 4 slow_cross_hold 30]
    lassign [later_problem scan_in_cross_above_port [list $scan_in $fine_hop $port_hop] port_hold_margin 40 \
        cross_clock_hold_margin 45] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 fixed] \
        [cross_targets_met $problem $plan 0]]
    expect messages {[llength [stage_cells $plan 0 hop]] == 3} \
        "the scan_in hop has {[stage_cells $plan 0 hop]}, two HB2xp67 reach the port margin and three the cross margin"
    set messages
} -result {}

test scan_in_cross_slow "a scan_in cross path short at SS alone is padded to the cross margin with slow delays" -body {
    set scan_in [hop_with $port_hop hold 60 slow_hold 45 cross_hold 75 slow_cross_hold 45]
    lassign [later_problem scan_in_cross_slow [list $scan_in $fine_hop $port_hop] port_hold_margin 40 \
        cross_clock_hold_margin 70] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 fixed] \
        [cross_targets_met $problem $plan 0]]
    expect messages {[stage_cells $plan 0 hop] eq "HB2xp67_ASAP7_75t_R"} \
        "the scan_in hop has {[stage_cells $plan 0 hop]}, one HB2xp67 covers 25 ps at SS"
    set messages
} -result {}

# scan_in hops under the port fallback

# Setup allows one HB1xp67, which takes the hold to 16 ps and the cross path to 32 ps. The port and cross targets come
# down together from 40 and 35 ps until the hold target reaches 16 ps, with the cross target at 11 ps.
test fallback_cross_setup "a scan_in hop whose targets setup rules out gets the one HB1xp67 it allows" -body {
    set scan_in [hop_with $port_hop hold 4 slow_hold 30 cross_hold 20 slow_cross_hold 30 setup 27]
    lassign [cross_scan_in_problem fallback_cross_setup $scan_in] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 0 setup] \
        [pair_messages $problem $plan 0 {16 11}] [cells_messages $plan 0 HB1xp67_ASAP7_75t_R] \
        [single_unfixed_messages $plan]
} -result {}

test fallback_cross_room "a scan_in hop whose targets room rules out gets the one HB1xp67 that fits" -body {
    set scan_in [hop_with $port_hop hold 4 slow_hold 30 cross_hold 20 slow_cross_hold 30]
    lassign [cross_scan_in_problem fallback_cross_room $scan_in room {1 2}] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 0 no_room] \
        [pair_messages $problem $plan 0 {16 11}] [cells_messages $plan 0 HB1xp67_ASAP7_75t_R] \
        [single_unfixed_messages $plan]
} -result {}

# One HB1xp67 takes both slow paths from 4 to 24 ps, so the targets stop at 24 and 19 ps
test fallback_cross_slow_setup "a scan_in cross path that setup keeps short at SS gets the one HB1xp67" -body {
    set scan_in [hop_with $port_hop hold 60 slow_hold 4 cross_hold 60 slow_cross_hold 4 setup 30]
    lassign [cross_scan_in_problem fallback_cross_slow_setup $scan_in] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 0 setup] \
        [pair_messages $problem $plan 0 {24 19}] [cells_messages $plan 0 HB1xp67_ASAP7_75t_R]
} -result {}

# Both margins are 300 ps, 298 ps above the fast holds. Sixteen HB2xp67 add 288 ps, so the targets come down to 290 ps.
test fallback_cross_cell_limit "a scan_in cross shortfall beyond 16 cells gets the 16 that reach 290 ps" -body {
    set scan_in [hop_with $port_hop hold 2 slow_hold 300 cross_hold 2 slow_cross_hold 300 setup 2000]
    lassign [later_problem fallback_cross_cell_limit [list $scan_in $fine_hop $port_hop] port_hold_margin 300 \
        cross_clock_hold_margin 300] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 0 cell_limit] \
        [pair_messages $problem $plan 0 {290 290}] [cells_messages $plan 0 [lrepeat 16 HB2xp67_ASAP7_75t_R]] \
        [single_unfixed_messages $plan]
} -result {}

test fallback_cross_reached "under the fallback the fewest cells also reach the cross margin" -body {
    set scan_in [hop_with $port_hop hold 4 slow_hold 30 cross_hold 25 slow_cross_hold 30 setup 27]
    lassign [cross_scan_in_problem fallback_cross_reached $scan_in] problem plan
    concat [later_round_messages $problem $plan] [port_fallback_messages $problem $plan] \
        [cross_targets_met $problem $plan 0] [single_unfixed_messages $plan]
} -result {}

test fallback_without_cross "a scan_in hop without a cross path falls back as before" -body {
    set scan_in [hop_with $port_hop hold 4 slow_hold 30 setup 27]
    lassign [cross_scan_in_problem fallback_without_cross $scan_in] problem plan
    set messages [concat [later_round_messages $problem $plan] [port_fallback_messages $problem $plan]]
    expect messages {[stage_cells $plan 0 hop] eq "HB1xp67_ASAP7_75t_R"} \
        "the scan_in hop has {[stage_cells $plan 0 hop]}, one HB1xp67 is all that setup allows"
    set messages
} -result {}

# Port hops without a cross path

test port_dash_margin_ignored "port hops without cross-clock holds plan the same under any cross margin" -body {
    set hops [list [hop_with $port_hop hold 4 slow_hold 30 setup 27] $fine_hop [hop_with $fine_hop hold 4] \
        [hop_with $port_hop hold 20 slow_hold 25]]
    lassign [later_problem port_dash_wide $hops port_hold_margin 40 cross_clock_hold_margin 60] problem wide
    lassign [later_problem port_dash_equal $hops port_hold_margin 40 cross_clock_hold_margin 10] problem equal
    plan_differences $wide $equal
} -result {}

# The report

test report_port_cross "the cross-clock hops section lists port hops with a cross path and their last values" -body {
    set name report_port_cross
    set hops [list [hop_with $port_hop cross_hold 200 slow_cross_hold 220] $fine_hop \
        [hop_with $fine_hop cross_hold 40 slow_cross_hold 45] \
        [hop_with $port_hop hold 20 slow_hold 45 cross_hold 20 slow_cross_hold 45]]
    lassign [cross_port_problem $name $hops] problem plan
    set last [list \
        [dict create chain chain_0 position 0 hold 61.25 slow_hold 47.5 setup 400.25 cross_hold 61.25 \
            slow_cross_hold 52.75] \
        [dict create chain chain_0 position 1 hold 40 slow_hold 45 setup 300] \
        [dict create chain chain_0 position 2 hold 40 slow_hold 45 setup 300 cross_hold 44.5 slow_cross_hold 51] \
        [dict create chain chain_0 position 3 hold 44.125 slow_hold 85.5 setup 360.5 cross_hold 44.125 \
            slow_cross_hold 85.5]]
    set report [write_report $name $problem $last]
    lassign [report_table $report "cross-clock hops"] found header rows
    set messages {}
    expect messages {$found} "the report has no cross-clock hops section"
    set fast [lsearch -inline -regexp $header {^(?!.*slow).*cross_hold}]
    set slow [lsearch -inline -glob $header *slow*cross_hold*]
    expect messages {$fast ne "" && $slow ne ""} "the cross-clock hops section has no column for each corner: $header"
    if {$fast eq "" || $slow eq ""} {
        return $messages
    }
    set listed [lmap row $rows {list [dict get $row chain] [dict get $row position] [dict get $row $fast] \
        [dict get $row $slow]}]
    expect messages {[lmap item $listed {lrange $item 0 1}] eq {{chain_0 0} {chain_0 2} {chain_0 3}}} \
        "the section lists {$listed}, hops 0, 2 and 3 expected"
    foreach item $listed {
        lassign $item chain position fast_value slow_value
        set row [lindex $last $position]
        expect messages {[near $fast_value [dict get $row cross_hold]]
            && [near $slow_value [dict get $row slow_cross_hold]]} \
            "hop $position is listed at $fast_value and $slow_value, the last timing gives\
            [dict get $row cross_hold] and [dict get $row slow_cross_hold]"
    }
    set messages
} -result {}

# The checks see a planted fault

test check_sees_scan_out_hold_margin "the hop check rejects a scan_out hop padded to the hold margin alone" -body {
    set scan_out [hop_with $port_hop hold 4 slow_hold 45 cross_hold 4 slow_cross_hold 45]
    lassign [cross_port_problem planted_scan_out [list $port_hop $fine_hop $scan_out]] problem plan
    set delays [list [dict create name ladysmith_delay_1000000 cell HB1xp67_ASAP7_75t_R chain chain_0 position 2 \
        index 0 x 10 y 50 stage hop]]
    dict set plan sections delays $delays
    set messages [later_hop_messages $problem [plant_hop $plan 2 delay_cells HB1xp67_ASAP7_75t_R] 2 fixed]
    expr {[lsearch -glob $messages "*short of 40*"] >= 0 ? {} : [list "no cross margin message in: $messages"]}
} -result {}

test check_sees_stepped_cross "the fallback check rejects an HB2xp67 that setup does not allow on a scan_in hop" -body {
    set scan_in [hop_with $port_hop hold 4 slow_hold 30 cross_hold 20 slow_cross_hold 30 setup 27]
    lassign [cross_scan_in_problem planted_stepped_cross $scan_in] problem plan
    set delays [list [dict create name ladysmith_delay_1000000 cell HB2xp67_ASAP7_75t_R chain chain_0 position 0 \
        index 0 x 26 y 50 stage hop]]
    dict set plan sections delays $delays
    dict set plan sections unfixed {}
    set plan [plant_hop [plant_hop [plant_hop $plan 0 delay_cells HB2xp67_ASAP7_75t_R] 0 status delay] 0 cause setup]
    set messages [cross_fallback_messages $problem $plan 0 setup]
    expr {[lsearch -glob $messages "*below the setup margin*"] >= 0 ? {} : [list "the planted cell passed: $messages"]}
} -result {}

finish_tests
