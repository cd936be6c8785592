source [file join [file dirname [info script]] lib later_rounds.tcl]

# Later-round chains of one element per inner hop in reverse id order, as in later_rounds.tcl, with the launch edge
# of each element given too. A hop takes latch figures in [measured] only where a latch can stand: between like edges
# and two domains. Any other hop that carries them is an input error naming its chain and position.

set latch_figures [dict create latch_hold 40 latch_slow_hold 45 latch_setup 300]

proc figures_setup {hops domains edges} {
    set problem [later_setup $hops domains $domains]
    set elements {}
    foreach element [dict get $problem elements] {
        set edge [lindex $edges [dict get $element id]]
        lappend elements [dict replace $element entry_edge $edge exit_edge $edge]
    }
    dict set problem elements $elements
    return $problem
}

# Inner hops at fine_hop, with latch figures added to the hop at position (0 for none)
proc figures_hops {count position {figures ""}} {
    if {$figures eq ""} {
        set figures $::latch_figures
    }
    set hops [list $::port_hop]
    for {set hop 1} {$hop < $count} {incr hop} {
        lappend hops [expr {$hop == $position ? [dict merge $::fine_hop $figures] : $::fine_hop}]
    }
    lappend hops $::port_hop
    return $hops
}

# Exit 2, the message in the documented form, naming the chain and the hop position, and no plan written
proc figures_error {name problem chain position} {
    set problem_path [work_file $name.problem]
    set plan_path [work_file $name.plan]
    file delete -force $plan_path
    write_problem $problem_path $problem
    lassign [run_core plan $problem_path $plan_path] status output
    set messages [figures_message_messages $status $output $chain $position $problem_path]
    expect messages {![file exists $plan_path]} "a plan was written for a rejected problem"
    return $messages
}

proc figures_message_messages {status output chain position {problem_path ""}} {
    set messages [input_error_messages $status $output [list $chain]]
    set text [string map [list $problem_path {} [file tail $problem_path] {}] $output]
    set text [string range $text [string first "ladysmith: error:" $text] end]
    expect messages {[regexp "\\m$position\\M" $text]} "message does not give hop position $position: $output"
    return $messages
}

# A plan of the same problem without latch figures: order stands, no latch, the hops as timed
proc plain_messages {problem plan expected} {
    set messages [later_round_messages $problem $plan]
    expect messages {[llength [section_rows $plan lockups]] == 0} "plan adds latches: [section_rows $plan lockups]"
    foreach hop [section_rows $plan hops] {
        set position [dict get $hop position]
        expect messages {[llength [stage_cells $plan $position latch]] == 0} "hop $position has latch-stage cells"
        set wanted [expr {[dict exists $expected $position] ? [dict get $expected $position] : "none"}]
        lappend messages {*}[later_hop_messages $problem $plan $position $wanted]
    }
    return $messages
}

# Hops between unlike edges

test fall_rise_one_domain "latch figures on a falling-to-rising hop inside one domain are an input error" -body {
    set problem [figures_setup [figures_hops 4 2] {core core core core} {rise rise fall fall}]
    figures_error fall_rise_one_domain $problem chain_0 2
} -result {}

test fall_rise_two_domains "latch figures on a falling-to-rising hop between two domains are an input error" -body {
    set problem [figures_setup [figures_hops 4 2] {bus bus core core} {rise rise fall fall}]
    figures_error fall_rise_two_domains $problem chain_0 2
} -result {}

test fall_rise_hold_and_setup "latch_hold and latch_setup alone on a falling-to-rising hop are an input error" -body {
    set figures [dict create latch_hold 4 latch_setup 300]
    set problem [figures_setup [figures_hops 4 2 $figures] {bus bus core core} {rise rise fall fall}]
    figures_error fall_rise_hold_and_setup $problem chain_0 2
} -result {}

test fall_rise_plain "the falling-to-rising problem without latch figures plans as timed" -body {
    set hops [figures_hops 4 0]
    lset hops 2 [hop_with $fine_hop hold 4]
    set problem [figures_setup $hops {bus bus core core} {rise rise fall fall}]
    set plan [solve fall_rise_plain $problem]
    set messages [plain_messages $problem $plan {2 fixed}]
    expect messages {[dict get [hop_at $plan chain_0 2] edges] eq "fr"} \
        "hop 2 has edges [dict get [hop_at $plan chain_0 2] edges], the test wants fr"
    set messages
} -result {}

# Hops inside one domain

test rise_one_domain "latch figures on a rising hop inside one domain are an input error" -body {
    set problem [figures_setup [figures_hops 4 2] {core core core core} {rise rise rise rise}]
    figures_error rise_one_domain $problem chain_0 2
} -result {}

test fall_one_domain "latch figures on a falling hop inside one domain are an input error" -body {
    set problem [figures_setup [figures_hops 4 2] {bus bus bus bus} {fall fall fall fall}]
    figures_error fall_one_domain $problem chain_0 2
} -result {}

test one_domain_later_position "the message gives the position of the hop that carries the figures" -body {
    set problem [figures_setup [figures_hops 5 3] {core core core bus bus} {rise rise rise rise rise}]
    figures_error one_domain_later_position $problem chain_0 3
} -result {}

test one_domain_hold_and_setup "latch_hold and latch_setup alone inside one domain are an input error" -body {
    set figures [dict create latch_hold 4 latch_setup 300]
    set problem [figures_setup [figures_hops 4 2 $figures] {core core core core} {rise rise rise rise}]
    figures_error one_domain_hold_and_setup $problem chain_0 2
} -result {}

test one_domain_plain "the one-domain problem without latch figures plans as timed" -body {
    set hops [figures_hops 4 0]
    lset hops 2 [hop_with $fine_hop hold 4 slow_hold -15]
    set problem [figures_setup $hops {core core core core} {rise rise rise rise}]
    plain_messages $problem [solve one_domain_plain $problem] {2 fixed}
} -result {}

# Hops between like edges and two domains take the figures as a latch

# Hop 2 between like edges and two domains, its latch stage short at FF
proc latched_problem {name domains edges} {
    set figures [dict merge $::latch_figures [dict create latch_hold 4]]
    set problem [figures_setup [figures_hops 4 2 $figures] $domains $edges]
    return [list $problem [solve $name $problem]]
}

proc latched_messages {problem plan} {
    set messages [concat [later_round_messages $problem $plan] [latch_stage_messages $problem $plan 2 fixed] \
        [later_hop_messages $problem $plan 2 none]]
    expect messages {[llength [stage_cells $plan 2 latch]] > 0} "the latch stage of hop 2 got no cells"

    # slack of the worse stage
    set row [measured_row $problem 2]
    lassign [cell_sums $problem [stage_cells $plan 2 latch]] latch_fast latch_slow
    lassign [cell_sums $problem [stage_cells $plan 2 hop]] hop_fast hop_slow
    set hold_margin [design_value $problem hold_margin]
    set expected [expr {min([dict get $row hold] + $hop_fast, [dict get $row latch_hold] + $latch_fast) - $hold_margin}]
    set hold [dict get [hop_at $plan chain_0 2] hold]
    expect messages {[near $hold $expected]} "hop 2 plan hold $hold, the worse of its two stages is $expected"
    set setup_margin [design_value $problem setup_margin]
    set expected [expr {min([dict get $row setup] - $hop_slow, [dict get $row latch_setup] - $latch_slow) - $setup_margin}]
    set setup [dict get [hop_at $plan chain_0 2] setup]
    expect messages {[near $setup $expected]} "hop 2 plan setup $setup, the worse of its two stages is $expected"
    return $messages
}

test latched_rise "latch figures on a rising hop between two domains are taken as a latch" -body {
    latched_messages {*}[latched_problem latched_rise {core core bus bus} {rise rise rise rise}]
} -result {}

test latched_fall "latch figures on a falling hop between two domains are taken as a latch" -body {
    latched_messages {*}[latched_problem latched_fall {core core bus bus} {fall fall fall fall}]
} -result {}

test latched_plain "the two-domain problem without latch figures gets no latch-stage cells" -body {
    set problem [figures_setup [figures_hops 4 0] {core core bus bus} {rise rise rise rise}]
    plain_messages $problem [solve latched_plain $problem] {}
} -result {}

# The checks see a planted fault

test check_sees_wrong_position "the message check rejects a message that names another position" -body {
    set messages [figures_message_messages 2 "ladysmith: error: latch figures on a hop without a latch: chain_0 hop 3" \
        chain_0 2]
    expr {[lsearch -glob $messages "*position 2*"] >= 0 ? {} : [list "no position message in: $messages"]}
} -result {}

test check_sees_accepted_figures "the error check rejects a problem that plans" -body {
    set problem [figures_setup [figures_hops 4 2] {core core bus bus} {rise rise rise rise}]
    set messages [figures_error check_sees_accepted_figures $problem chain_0 2]
    expr {[lsearch -glob $messages "*exit status 0*"] >= 0 && [lsearch -glob $messages "*plan was written*"] >= 0
        ? {} : [list "no status or plan file message in: $messages"]}
} -result {}

test check_sees_stage_slack "the latched check rejects a hop slack that ignores the latch stage" -body {
    lassign [latched_problem check_sees_stage_slack {core core bus bus} {rise rise rise rise}] problem plan
    set messages [latched_messages $problem [plant_hop $plan 2 hold 30]]
    expr {[lsearch -glob $messages "*plan hold 30*"] >= 0 ? {} : [list "no hold slack message in: $messages"]}
} -result {}

test check_sees_latch_cells "the plain check rejects latch-stage cells" -body {
    lassign [latched_problem check_sees_latch_cells {core core bus bus} {rise rise rise rise}] problem plan
    set rows [dict get $problem measured]
    lset rows 2 [dict replace [lindex $rows 2] latch_hold - latch_slow_hold - latch_setup -]
    dict set problem measured $rows
    set messages [plain_messages $problem $plan {}]
    expr {[lsearch -glob $messages "*latch-stage cells*"] >= 0 ? {} : [list "no latch-stage message in: $messages"]}
} -result {}

test check_sees_missing_latch_cells "the latched check rejects a latch stage left without cells" -body {
    set problem [figures_setup [figures_hops 4 2] {core core bus bus} {rise rise rise rise}]
    set plan [solve check_sees_missing_latch_cells $problem]
    set rows [dict get $problem measured]
    lset rows 2 [dict replace [lindex $rows 2] latch_hold 4]
    dict set problem measured $rows
    set messages [latch_stage_messages $problem $plan 2 fixed]
    expr {[lsearch -glob $messages "*short of 10*"] >= 0 ? {} : [list "no hold margin message in: $messages"]}
} -result {}

finish_tests
