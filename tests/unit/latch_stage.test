source [file join [file dirname [info script]] lib later_rounds.tcl]

# A chain of two bus flops and two core flops in reverse id order (3, 2, 1, 0), whose hop 2 from bus element 2 to
# core element 1 carries a lockup latch. Its latch stage is timed at the latch's D pin as latch_hold,
# latch_slow_hold and latch_setup. Cells for that stage sit beside the launching flop, in the room of element 2.

set latch_domains {core core bus bus}
set latched [hop_with $fine_hop latch_hold 40 latch_slow_hold 45 latch_setup 300]

proc latch_problem {name latch_hop args} {
    set hops [list $::port_hop $::fine_hop $latch_hop $::fine_hop $::port_hop]
    return [later_problem $name $hops domains $::latch_domains {*}$args]
}

# Short latch stages

test latch_stage_fast "a latch stage short at FF gets latch-stage cells beside the launching flop" -body {
    lassign [latch_problem latch_stage_fast [hop_with $latched latch_hold 4]] problem plan
    concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 fixed] \
        [later_hop_messages $problem $plan 2 none]
} -result {}

test latch_stage_slow "a latch stage short at SS alone is padded with the slow delays" -body {
    lassign [latch_problem latch_stage_slow [hop_with $latched latch_slow_hold -15]] problem plan
    set messages [concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 fixed]]
    expect messages {[stage_cells $plan 2 latch] eq "HB2xp67_ASAP7_75t_R"} \
        "the latch stage has {[stage_cells $plan 2 latch]}, one HB2xp67 covers 25 ps at SS"
    set messages
} -result {}

test latch_stage_two_cells "a latch stage 30 ps short at FF gets two cells" -body {
    lassign [latch_problem latch_stage_two_cells [hop_with $latched latch_hold -20]] problem plan
    set messages [concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 fixed]]
    expect messages {[llength [stage_cells $plan 2 latch]] == 2} \
        "the latch stage has {[stage_cells $plan 2 latch]}, two cells expected"
    set messages
} -result {}

test latch_stage_met "a latch stage at the hold margin at both corners gets no cells" -body {
    lassign [latch_problem latch_stage_met [hop_with $latched latch_hold 10 latch_slow_hold 10.5]] problem plan
    concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 none] \
        [later_hop_messages $problem $plan 2 none]
} -result {}

test latch_stage_hold_margin "the latch stage aims at the hold margin, not the port or cross-clock margin" -body {
    lassign [latch_problem latch_stage_hold_margin [hop_with $latched latch_hold 12 latch_slow_hold 14] \
        port_hold_margin 40 cross_clock_hold_margin 25] problem plan
    concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 none]
} -result {}

# Both stages of one hop

test latch_and_hop_short "a latched hop short on both stages gets cells on each" -body {
    lassign [latch_problem latch_and_hop_short [hop_with $latched hold 4 latch_hold 4]] problem plan
    concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 fixed] \
        [later_hop_messages $problem $plan 2 fixed]
} -result {}

test hop_short_latch_met "a latched hop short after the latch gets SI-branch cells only" -body {
    lassign [latch_problem hop_short_latch_met [hop_with $latched hold 4 slow_hold -15]] problem plan
    concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 none] \
        [later_hop_messages $problem $plan 2 fixed]
} -result {}

# Hops without a latch

test no_latch_no_stage "short hops without a latch get SI-branch cells only" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 4] [hop_with $fine_hop hold -20 slow_hold -15] \
        [hop_with $fine_hop slow_hold 2] $port_hop]
    lassign [later_problem no_latch_no_stage $hops domains $latch_domains] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 fixed] \
        [later_hop_messages $problem $plan 2 fixed] [later_hop_messages $problem $plan 3 fixed]]
    foreach position {0 1 2 3 4} {
        expect messages {[llength [stage_cells $plan $position latch]] == 0} \
            "hop $position has latch-stage cells {[stage_cells $plan $position latch]} and no latch"
    }
    set messages
} -result {}

test no_latch_beside_latch "a short hop ahead of the latched hop gets no latch-stage cells" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 4] [hop_with $latched latch_hold 4] $fine_hop $port_hop]
    lassign [later_problem no_latch_beside_latch $hops domains $latch_domains] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 fixed] \
        [latch_stage_messages $problem $plan 1 none] [latch_stage_messages $problem $plan 2 fixed]
} -result {}

# Latch stages that cannot be fixed

test latch_setup_small "a short latch stage whose cells would break latch_setup gets none and is unfixed" -body {
    lassign [latch_problem latch_setup_small [hop_with $latched latch_hold 4 latch_setup 6]] problem plan
    set messages [concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 unfixed] \
        [later_hop_messages $problem $plan 1 none] [later_hop_messages $problem $plan 3 none]]
    puts "latch_setup_small: \[unfixed\] causes of hop 2: [unfixed_causes $plan 2]"
    set messages
} -result {}

test latch_setup_already_short "a latch stage short of hold with latch_setup below the margin gets none" -body {
    lassign [latch_problem latch_setup_already_short [hop_with $latched latch_hold 4 latch_setup 2]] problem plan
    concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 unfixed]
} -result {}

test latch_no_room "a latch stage gets no cells from the capture element's room" -body {
    lassign [latch_problem latch_no_room [hop_with $latched latch_hold 4] room {2 0}] problem plan
    set messages [concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 unfixed]]
    puts "latch_no_room: \[unfixed\] causes of hop 2: [unfixed_causes $plan 2]"
    set messages
} -result {}

test latch_shared_room "the launching element's room holds its own SI-branch cells and the latch stage's together" -body {
    set hops [list $port_hop $fine_hop [hop_with $fine_hop hold 4] [hop_with $latched latch_hold 4] $fine_hop \
        $port_hop]
    lassign [later_problem latch_shared_room $hops domains {core core bus bus bus} room {2 3}] problem plan
    set messages [later_round_messages $problem $plan]
    set placed [expr {[llength [stage_cells $plan 2 hop]] + [llength [stage_cells $plan 3 latch]]}]
    expect messages {$placed == 1} "$placed cells in a room of 3 sites where each stage asks for one of 2 sites"
    set messages
} -result {}

# The checks see a planted fault

test check_sees_missing_latch_cell "the latch stage check rejects a short stage left without cells" -body {
    set name planted_latch
    lassign [latch_problem $name $latched] problem plan
    set rows [dict get $problem measured]
    lset rows 2 [dict replace [lindex $rows 2] latch_hold 4]
    dict set problem measured $rows
    set messages [latch_stage_messages $problem $plan 2 fixed]
    expr {[lsearch -glob $messages "*short of 10*"] >= 0 ? {} : [list "no hold margin message in: $messages"]}
} -result {}

finish_tests
