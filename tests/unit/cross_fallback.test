source [file join [file dirname [info script]] lib later_rounds.tcl]

# Cross-clock hops that cannot reach their margins and step their targets down toward the hold margin. The hold
# margin is 10 ps and the setup margin 5 ps. HB1xp67 adds 12 ps fast and 20 ps slow in 2 sites, HB2xp67 18 ps and
# 30 ps in 3 sites. The chains run in reverse id order, so hop 2 of a three-element chain ends at element 0.

set hb1 HB1xp67_ASAP7_75t_R
set hb2 HB2xp67_ASAP7_75t_R

# Register to register

# At the 40 ps cross margin the 26 ps shortfall needs two cells, which the 40 ps of setup cannot pay for. One HB2xp67
# leaves 10 ps of setup and takes the cross path to 32 ps.
set setup_capped [hop_with $fine_hop hold 30 slow_hold 40 setup 40 cross_hold 14 slow_cross_hold 30]

test flop_setup_capped "a cross shortfall that setup caps gets the one HB2xp67 that reaches 32 ps" -body {
    lassign [later_problem flop_setup_capped [list $port_hop $fine_hop $setup_capped $port_hop] \
        cross_clock_hold_margin 40] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 2 setup] \
        [pair_messages $problem $plan 2 {10 32}] [cells_messages $plan 2 $hb2] \
        [later_hop_messages $problem $plan 1 none] [single_unfixed_messages $plan]
} -result {}

# The same hop with setup to spare and 2 sites of room, so one HB1xp67 is all it can take
test flop_one_cell_room "a cross shortfall with room for one HB1xp67 falls back to the 26 ps it reaches" -body {
    lassign [later_problem flop_one_cell_room [list $port_hop $fine_hop [hop_with $setup_capped setup 300] $port_hop] \
        cross_clock_hold_margin 40 room {0 2}] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 2 no_room] \
        [pair_messages $problem $plan 2 {10 26}] [cells_messages $plan 2 $hb1] [single_unfixed_messages $plan]
} -result {}

# scan_in hops with a port and a cross margin of their own

# The port margin is 30 ps and the cross margin 40 ps. Setup allows one cell, and one HB2xp67 takes the hold to 38 ps
# and the cross path to 28 ps, so both targets come down 12 ps together, to 18 and 28 ps.
test scan_in_targets_together "a scan_in hop lowers its port and cross targets together until one cell reaches both" -body {
    set scan_in [hop_with $port_hop hold 20 slow_hold 60 cross_hold 10 slow_cross_hold 60 setup 36]
    lassign [later_problem scan_in_targets_together [list $scan_in $fine_hop $port_hop] port_hold_margin 30 \
        cross_clock_hold_margin 40] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 0 setup] \
        [pair_messages $problem $plan 0 {18 28}] [cells_messages $plan 0 $hb2] [single_unfixed_messages $plan]
} -result {}

# The port margin is 40 ps and the cross margin 15 ps. The cross target meets the hold margin after 5 ps and stays
# there while the port target comes down to the 13 ps that one HB2xp67 reaches on both paths.
test scan_in_cross_at_hold_margin "a cross target held at the hold margin waits while the port target comes down" -body {
    set scan_in [hop_with $port_hop hold -5 slow_hold 50 cross_hold -5 slow_cross_hold 50 setup 36]
    lassign [later_problem scan_in_cross_at_hold_margin [list $scan_in $fine_hop $port_hop] port_hold_margin 40 \
        cross_clock_hold_margin 15] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 0 setup] \
        [pair_messages $problem $plan 0 {13 10}] [cells_messages $plan 0 $hb2] [single_unfixed_messages $plan]
} -result {}

# Hops that cannot reach the hold margin

# Setup leaves room for one HB1xp67, which takes the hold from -15 to -3 ps
test flop_below_hold_margin "a cross-clock hop that no cell set takes to the hold margin is unfixed hold_and_setup" -body {
    set short [hop_with $fine_hop hold -15 slow_hold 30 setup 26 cross_hold -15 slow_cross_hold 30]
    lassign [later_problem flop_below_hold_margin [list $port_hop $fine_hop $short $port_hop] \
        cross_clock_hold_margin 40] problem plan
    set messages [concat [later_round_messages $problem $plan] \
        [later_hop_messages $problem $plan 2 hold_and_setup] [single_unfixed_messages $plan]]
    expect messages {[cross_fallback $problem 2 200] eq ""} "the test wants a hop that cannot reach the hold margin"
    set messages
} -result {}

# At the 100 ps cross margin the 300 ps shortfall is beyond 16 HB2xp67 (288 ps). At the hold margin 210 ps would take
# 12 of them, 36 sites, and 30 sites give 180 ps at most, so the last attempt fails on room.
test flop_last_cause "a hop unfixed after the fallback gives the cause of its last attempt, not of its first" -body {
    set far [hop_with $fine_hop hold -200 slow_hold 300 setup 2000 cross_hold -200 slow_cross_hold 300]
    lassign [later_problem flop_last_cause [list $port_hop $fine_hop $far $port_hop] cross_clock_hold_margin 100 \
        room {0 30}] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 no_room] \
        [single_unfixed_messages $plan]]
    expect messages {[cross_fallback $problem 2 30] eq "" && [cross_fallback $problem 2 36] ne ""} \
        "the test wants a hop that room alone keeps from the hold margin"
    set messages
} -result {}

# Setup alone

test setup_only_cross_met "a hop whose hold and cross holds are met and whose setup is short is unfixed setup" -body {
    set short [hop_with $fine_hop hold 20 slow_hold 25 cross_hold 30 slow_cross_hold 32 setup 3]
    lassign [later_problem setup_only_cross_met [list $port_hop $fine_hop $short $port_hop] \
        cross_clock_hold_margin 25] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 setup] \
        [single_unfixed_messages $plan]
} -result {}

# A latched hop

# Hop 2 runs from bus element 2 through its lockup latch into core element 1, with the figures of flop_setup_capped
# after the latch and a latch stage well above its margins
test latch_keeps_reason "a latched hop falls back on its SI branch and no fallback reason takes the latch's place" -body {
    set latched [hop_with $setup_capped latch_hold 40 latch_slow_hold 45 latch_setup 300]
    lassign [later_problem latch_keeps_reason [list $port_hop $fine_hop $latched $fine_hop $port_hop] \
        domains {core core bus bus} cross_clock_hold_margin 40] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 2 latch] \
        [pair_messages $problem $plan 2 {10 32}] [cells_messages $plan 2 $hb2] \
        [latch_stage_messages $problem $plan 2 none] [single_unfixed_messages $plan]
} -result {}

# scan_out hops

# Setup leaves 25 ps, so one HB1xp67 at most, which takes the cross path from 20 to 32 ps. The port margin does not
# apply to a scan_out hop, whose hold target stays at the hold margin.
test scan_out_setup_capped "a scan_out hop that setup caps below the cross margin gets the one HB1xp67" -body {
    set scan_out [hop_with $port_hop hold 60 slow_hold 30 cross_hold 20 slow_cross_hold 20 setup 30]
    lassign [later_problem scan_out_setup_capped [list $port_hop $fine_hop $scan_out] port_hold_margin 50 \
        cross_clock_hold_margin 40] problem plan
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 2 setup] \
        [pair_messages $problem $plan 2 {10 32}] [cells_messages $plan 2 $hb1] \
        [later_hop_messages $problem $plan 0 none] [single_unfixed_messages $plan]
} -result {}

# The checks see a planted fault

# The plan of flop_setup_capped as the earlier rule gave it: no cells, unfixed hold_and_setup
test check_sees_earlier_rule "the fallback check rejects a hop left unfixed hold_and_setup without cells" -body {
    lassign [later_problem planted_earlier_rule [list $port_hop $fine_hop $setup_capped $port_hop] \
        cross_clock_hold_margin 40] problem plan
    dict set plan sections delays {}
    dict set plan sections unfixed [list [dict create chain chain_0 position 2 object 0 cause hold_and_setup]]
    set plan [plant_hop [plant_hop [plant_hop $plan 2 delay_cells -] 2 status unfixed] 2 cause hold_and_setup]
    set messages [cross_fallback_messages $problem $plan 2 setup]
    expr {[llength $messages] >= 4 ? {} : [list "the planted plan passed: $messages"]}
} -result {}

test check_sees_extra_cell "the fallback check rejects a second cell beyond the first pair that fits" -body {
    lassign [later_problem planted_extra_cell [list $port_hop $fine_hop [hop_with $setup_capped setup 300] $port_hop] \
        cross_clock_hold_margin 40 room {0 2}] problem plan
    set delays [list [dict create name ladysmith_delay_1000000 cell $hb1 chain chain_0 position 2 index 0 x 10 y 50 \
        stage hop] [dict create name ladysmith_delay_1000001 cell $hb1 chain chain_0 position 2 index 1 x 10 y 50 \
        stage hop]]
    dict set plan sections delays $delays
    set messages [cross_fallback_messages $problem [plant_hop $plan 2 delay_cells $hb1,$hb1] 2 no_room]
    expr {[lsearch -glob $messages "*fewest cells*"] >= 0 && [lsearch -glob $messages "*sites*"] >= 0 ? {} :
        [list "no cell count and room messages in: $messages"]}
} -result {}

test check_sees_wrong_pair "the pair check rejects a figure that the rule does not give" -body {
    lassign [later_problem planted_wrong_pair [list $port_hop $fine_hop $setup_capped $port_hop] \
        cross_clock_hold_margin 40] problem plan
    set messages [pair_messages $problem $plan 2 {10 33}]
    expr {[llength $messages] == 1 ? {} : [list "the wrong pair passed: $messages"]}
} -result {}

test check_sees_fallback_reason_on_latch "the fallback check rejects the setup reason on a latched hop" -body {
    set latched [hop_with $setup_capped latch_hold 40 latch_slow_hold 45 latch_setup 300]
    lassign [later_problem planted_latch_reason [list $port_hop $fine_hop $latched $fine_hop $port_hop] \
        domains {core core bus bus} cross_clock_hold_margin 40] problem plan
    set messages [cross_fallback_messages $problem [plant_hop $plan 2 cause setup] 2 latch]
    expr {[lsearch -glob $messages "*latch reason*"] >= 0 ? {} : [list "no latch reason message in: $messages"]}
} -result {}

# The plan of flop_setup_capped as the fallback gives it, written by hand, passes every check
test check_accepts_fallback_plan "the checks accept the plan the fallback gives flop_setup_capped" -body {
    lassign [later_problem planted_fallback_plan [list $port_hop $fine_hop $setup_capped $port_hop] \
        cross_clock_hold_margin 40] problem plan
    dict set plan sections delays [list [dict create name ladysmith_delay_1000000 cell $hb2 chain chain_0 position 2 \
        index 0 x 10 y 50 stage hop]]
    dict set plan sections unfixed {}
    foreach {column value} [list delay_cells $hb2 status delay cause setup hold 38 setup 5] {
        set plan [plant_hop $plan 2 $column $value]
    }
    concat [later_round_messages $problem $plan] [cross_fallback_messages $problem $plan 2 setup] \
        [pair_messages $problem $plan 2 {10 32}] [cells_messages $plan 2 $hb2] [single_unfixed_messages $plan]
} -result {}

finish_tests
