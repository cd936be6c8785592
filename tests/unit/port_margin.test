source [file join [file dirname [info script]] lib later_rounds.tcl]

# The scan_in hop of a later round is padded to port_hold_margin, 40 ps here against a hold margin of 10 ps, and
# falls back to the hold margin where setup or room rules the port margin out. The chains run in reverse id order,
# so the head of a chain of n elements is element n - 1.

proc port_problem {name hops args} {
    return [later_problem $name $hops port_hold_margin 40 {*}$args]
}

# The scan_in hop

test port_fast_short "a scan_in hop between the two margins at FF is padded to the port margin" -body {
    set hops [list [hop_with $port_hop hold 20 slow_hold 45] $fine_hop $port_hop]
    lassign [port_problem port_fast_short $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] \
        [later_hop_messages $problem $plan 0 fixed] [later_hop_messages $problem $plan 1 none]]
    expect messages {[llength [stage_cells $plan 0 hop]] == 2} \
        "the scan_in hop has {[stage_cells $plan 0 hop]}, two cells cover 20 ps at FF"
    set messages
} -result {}

test port_slow_short "a scan_in hop short of the port margin at SS alone is padded with the slow delays" -body {
    set hops [list [hop_with $port_hop hold 60 slow_hold 20] $fine_hop $port_hop]
    lassign [port_problem port_slow_short $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 fixed]]
    expect messages {[llength [stage_cells $plan 0 hop]] == 1} \
        "the scan_in hop has {[stage_cells $plan 0 hop]}, one cell covers 20 ps at SS"
    set messages
} -result {}

test port_met "a scan_in hop at the port margin at both corners gets no cells" -body {
    set hops [list [hop_with $port_hop hold 40 slow_hold 41] $fine_hop $port_hop]
    lassign [port_problem port_met $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 none]
} -result {}

test port_below_hold_margin "a scan_in hop below the hold margin is padded to the port margin" -body {
    set hops [list [hop_with $port_hop hold 4 slow_hold 8] $fine_hop $port_hop]
    lassign [port_problem port_below_hold_margin $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 fixed]]
    lassign [cell_sums $problem [stage_cells $plan 0 hop]] fast slow
    expect messages {4 + $fast >= 40 && 8 + $slow >= 40} "the scan_in hop's cells add $fast and $slow ps, short of 40"
    set messages
} -result {}

# Other hops keep the hold margin

test port_margin_other_hops "inner and scan_out hops between the two margins get no cells" -body {
    set between [hop_with $fine_hop hold 20 slow_hold 25]
    set hops [list [hop_with $port_hop hold 60 slow_hold 60] $between $between [hop_with $port_hop hold 20 slow_hold 25]]
    lassign [port_problem port_margin_other_hops $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 none] \
        [later_hop_messages $problem $plan 2 none] [later_hop_messages $problem $plan 3 none]
} -result {}

test port_margin_scan_out "a scan_out hop short of the hold margin is padded to the hold margin only" -body {
    set hops [list [hop_with $port_hop hold 60 slow_hold 60] $fine_hop [hop_with $port_hop hold 4 slow_hold 30]]
    lassign [port_problem port_margin_scan_out $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 2 fixed]]
    expect messages {[llength [stage_cells $plan 2 hop]] == 1} \
        "the scan_out hop has {[stage_cells $plan 2 hop]}, one cell reaches the 10 ps hold margin"
    set messages
} -result {}

# Fallback to the hold margin

test fallback_setup "where setup rules out the port margin the scan_in hop is padded to the hold margin" -body {
    set hops [list [hop_with $port_hop hold 4 slow_hold 30 setup 30] $fine_hop $port_hop]
    lassign [port_problem fallback_setup $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 fallback]
} -result {}

test fallback_room "where room rules out the port margin the scan_in hop is padded to the hold margin" -body {
    set hops [list [hop_with $port_hop hold 4 slow_hold 30] $fine_hop $port_hop]
    lassign [port_problem fallback_room $hops room {1 3}] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 fallback]
} -result {}

test fallback_already_met "a scan_in hop above the hold margin that setup keeps from the port margin is left alone" -body {
    set hops [list [hop_with $port_hop hold 20 slow_hold 25 setup 20] $fine_hop $port_hop]
    lassign [port_problem fallback_already_met $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 none]]
    expect messages {[fewest_cells_for $problem [hop_targets $problem 0] 20 200] eq ""} \
        "the test needs a hop that setup keeps from the port margin"
    set messages
} -result {}

test fallback_short "a scan_in hop that cannot reach even the hold margin is unfixed hold_and_setup" -body {
    set hops [list [hop_with $port_hop hold -30 slow_hold 30 setup 30] $fine_hop $port_hop]
    lassign [port_problem fallback_short $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 hold_and_setup]
} -result {}

test fallback_no_room "a scan_in hop short of the hold margin with no room is unfixed no_room" -body {
    set hops [list [hop_with $port_hop hold 4 slow_hold 30] $fine_hop $port_hop]
    lassign [port_problem fallback_no_room $hops room {1 1}] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 no_room]
} -result {}

# The port_hold_margin key

test key_absent "without port_hold_margin the scan_in hop is padded to the hold margin" -body {
    set hops [list [hop_with $port_hop hold 4 slow_hold 30] $fine_hop $port_hop]
    lassign [later_problem port_key_absent $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 fixed]]
    expect messages {[llength [stage_cells $plan 0 hop]] == 1} \
        "the scan_in hop has {[stage_cells $plan 0 hop]}, one cell reaches the 10 ps hold margin"
    lassign [later_problem port_key_equal $hops port_hold_margin 10] problem equal
    concat $messages [plan_differences $plan $equal]
} -result {}

test key_absent_between "without port_hold_margin a scan_in hop above the hold margin gets no cells" -body {
    set hops [list [hop_with $port_hop hold 20 slow_hold 25] $fine_hop $port_hop]
    lassign [later_problem port_key_absent_between $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 none]
} -result {}

test key_equal_accepted "a port margin equal to the hold margin is accepted" -body {
    set problem [later_setup [list [hop_with $port_hop hold 4] $port_hop] port_hold_margin 10]
    set path [work_file port_key_equal_accepted.problem]
    write_problem $path $problem
    lassign [run_core plan $path [work_file port_key_equal_accepted.plan]] status output
    expr {$status eq "0" ? {} : [list "exit status $status: $output"]}
} -result {}

test key_below_hold "a port margin below the hold margin is an input error naming the key and its value" -body {
    design_error port_key_below_hold [later_setup [list $port_hop $fine_hop $port_hop] port_hold_margin 7.5] \
        port_hold_margin 7.5
} -result {}

test key_below_given_hold "a port margin of 15 ps under a hold margin of 20 ps is an input error" -body {
    design_error port_key_below_given_hold \
        [later_setup [list $port_hop $fine_hop $port_hop] hold_margin 20 port_hold_margin 15.5] port_hold_margin 15.5
} -result {}

test key_unparsable "an unparsable port_hold_margin is rejected at its line" -body {
    set lines [problem_lines port_key_unparsable [later_setup [list $port_hop $fine_hop $port_hop] port_hold_margin 40]]
    set index [lsearch -regexp $lines "^port_hold_margin\t"]
    lset lines $index "port_hold_margin\twide"
    file_error port_key_unparsable $lines [expr {$index + 1}]
} -result {}

# The checks see a planted fault

test check_sees_hold_margin_only "the hop check rejects a scan_in hop padded to the hold margin alone" -body {
    set name planted_port
    set hops [list [hop_with $port_hop hold 4 slow_hold 45] $fine_hop $port_hop]
    lassign [later_problem $name $hops] problem plan
    dict set problem design port_hold_margin 40
    set messages [later_hop_messages $problem $plan 0 fixed]
    expr {[lsearch -glob $messages "*short of 40*"] >= 0 ? {} : [list "no port margin message in: $messages"]}
} -result {}

finish_tests
