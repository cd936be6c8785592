source [file join [file dirname [info script]] lib later_rounds.tcl]

# Later rounds with hold timed at both corners. The hold margin is 10 ps and the setup margin 5 ps. HB1xp67 adds
# 12 ps fast and 20 ps slow, HB2xp67 18 ps and 30 ps, so a shortfall of 25 ps at the slow corner takes one HB2 while
# the fast delays alone would ask for two cells.

# Short at the slow corner only

test slow_only_short "a hop at the hold margin at FF but short at SS is padded with the slow delays" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 20 slow_hold -15] $fine_hop $port_hop]
    lassign [later_problem slow_only_short $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] \
        [later_hop_messages $problem $plan 1 fixed] [later_hop_messages $problem $plan 2 none]]
    expect messages {[stage_cells $plan 1 hop] eq "HB2xp67_ASAP7_75t_R"} \
        "hop 1 has {[stage_cells $plan 1 hop]}, one HB2xp67 covers 25 ps at the slow corner"
    set messages
} -result {}

test slow_only_small "a slow shortfall of 6 ps takes one HB1xp67" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 30 slow_hold 4] $port_hop]
    lassign [later_problem slow_only_small $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 fixed]
} -result {}

test slow_only_two_cells "a slow shortfall of 45 ps takes two cells" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 30 slow_hold -35] $fine_hop $port_hop]
    lassign [later_problem slow_only_two_cells $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 fixed]]
    expect messages {[llength [stage_cells $plan 1 hop]] == 2} "hop 1 has {[stage_cells $plan 1 hop]}, two cells expected"
    set messages
} -result {}

# Short at the fast corner, with the fast delays

test fast_only_short "a fast shortfall of 20 ps takes two cells, though one HB1xp67 adds 20 ps at SS" -body {
    set hops [list $port_hop [hop_with $fine_hop hold -10 slow_hold 40] $fine_hop $port_hop]
    lassign [later_problem fast_only_short $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 fixed]]
    expect messages {[llength [stage_cells $plan 1 hop]] == 2} "hop 1 has {[stage_cells $plan 1 hop]}, two cells expected"
    set messages
} -result {}

test both_corners_short "a hop short at both corners gets cells that cover the worse of the two" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 4 slow_hold -15] [hop_with $fine_hop hold -8 slow_hold 6] \
        $port_hop]
    lassign [later_problem both_corners_short $hops] problem plan
    concat [later_round_messages $problem $plan] \
        [later_hop_messages $problem $plan 1 fixed] [later_hop_messages $problem $plan 2 fixed]
} -result {}

test both_corners_met "hops at the hold margin at both corners get no cells" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 10 slow_hold 10] [hop_with $fine_hop hold 10.5 slow_hold 80] \
        [hop_with $fine_hop hold 60 slow_hold 12] $port_hop]
    lassign [later_problem both_corners_met $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 none] \
        [later_hop_messages $problem $plan 2 none] [later_hop_messages $problem $plan 3 none]
} -result {}

test slow_cross_hold "a cross-clock hold short at SS alone is padded to the cross margin with slow delays" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 30 slow_hold 32 cross_hold 30 slow_cross_hold 2] $port_hop]
    lassign [later_problem slow_cross_hold $hops cross_clock_hold_margin 25] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 fixed]]
    expect messages {[stage_cells $plan 1 hop] eq "HB2xp67_ASAP7_75t_R"} \
        "hop 1 has {[stage_cells $plan 1 hop]}, one HB2xp67 covers 23 ps at the slow corner"
    set messages
} -result {}

# Setup limits the slow-corner padding

test slow_fix_breaks_setup "a slow shortfall whose cells would break the setup margin is unfixed hold_and_setup" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 20 slow_hold -15 setup 24] $fine_hop $port_hop]
    lassign [later_problem slow_fix_breaks_setup $hops] problem plan
    concat [later_round_messages $problem $plan] \
        [later_hop_messages $problem $plan 1 hold_and_setup] [later_hop_messages $problem $plan 2 none]
} -result {}

test slow_short_setup_short "a hop short at SS and below the setup margin is unfixed hold_and_setup" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 20 slow_hold 4 setup 3] $port_hop]
    lassign [later_problem slow_short_setup_short $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 hold_and_setup]
} -result {}

test setup_only "a hop at the hold margin at both corners and below the setup margin is unfixed setup" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 20 slow_hold 20 setup 3] $port_hop]
    lassign [later_problem setup_only $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 setup]
} -result {}

test slow_smaller_cell "where HB2xp67 would break setup, one HB1xp67 covers a small slow shortfall" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 30 slow_hold 4 setup 30] $port_hop]
    lassign [later_problem slow_smaller_cell $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 fixed]]
    expect messages {[stage_cells $plan 1 hop] eq "HB1xp67_ASAP7_75t_R"} \
        "hop 1 has {[stage_cells $plan 1 hop]}, only one HB1xp67 meets both margins"
    set messages
} -result {}

test slow_no_room "a slow shortfall with no room left is unfixed no_room" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 20 slow_hold -15] $port_hop]
    lassign [later_problem slow_no_room $hops room {0 1}] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 no_room]
} -result {}

# At most 16 cells a hop a round

test cell_limit_exceeded "a hop that needs 18 cells is unfixed cell_limit and gets none" -body {
    set hops [list $port_hop [hop_with $fine_hop hold -300 slow_hold 300 setup 1000] [hop_with $fine_hop hold 4] \
        $port_hop]
    lassign [later_problem cell_limit_exceeded $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] \
        [later_hop_messages $problem $plan 1 cell_limit] [later_hop_messages $problem $plan 2 fixed]]
    set row [measured_row $problem 1]
    set fewest [fewest_cells_for $problem [hop_targets $problem 1] [dict get $row setup] 200]
    expect messages {$fewest ne "" && $fewest > 16} "the test needs a hop of more than 16 cells, it needs $fewest"
    set messages
} -result {}

test cell_limit_at_sixteen "a hop that needs exactly 16 cells gets them" -body {
    set hops [list $port_hop [hop_with $fine_hop hold -278 slow_hold 300 setup 1000] $port_hop]
    lassign [later_problem cell_limit_at_sixteen $hops] problem plan
    set messages [concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 fixed]]
    expect messages {[llength [stage_cells $plan 1 hop]] == 16} \
        "hop 1 has [llength [stage_cells $plan 1 hop]] cells, 16 HB2xp67 expected"
    set messages
} -result {}

test cell_limit_slow "a slow shortfall that needs 17 cells is unfixed cell_limit" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 300 slow_hold -500 setup 1000] $port_hop]
    lassign [later_problem cell_limit_slow $hops] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 1 cell_limit]
} -result {}

# Delay cell names of each round

proc round_numbers {plan} {
    set numbers {}
    foreach row [section_rows $plan delays] {
        regexp {^ladysmith_delay_([0-9]+)$} [dict get $row name] -> number
        lappend numbers $number
    }
    return [lsort -integer $numbers]
}

proc round_names_messages {name round} {
    set hops [list $::port_hop [hop_with $::fine_hop hold -20] [hop_with $::fine_hop slow_hold -15] $::port_hop]
    set extra [expr {$round eq "" ? {} : [list round $round]}]
    lassign [later_problem $name $hops {*}$extra] problem plan
    set messages [later_round_messages $problem $plan]
    set numbers [round_numbers $plan]
    set first [expr {([expr {$round eq "" ? 2 : $round}] - 1) * 1000000}]
    expect messages {[llength $numbers] >= 3} "round planned [llength $numbers] cells, the test needs three or more"
    expect messages {[llength $numbers] > 0 && [lindex $numbers 0] >= $first && [lindex $numbers end] < $first + 1000000} \
        "round $round names {$numbers}, expected $first upwards"
    return $messages
}

test round_names_default "without the round key the cells are named from 1,000,000" -body {
    round_names_messages round_names_default ""
} -result {}

test round_names_two "round 2 names its cells from 1,000,000" -body {
    round_names_messages round_names_two 2
} -result {}

test round_names_three "round 3 names its cells from 2,000,000" -body {
    round_names_messages round_names_three 3
} -result {}

test round_names_four "round 4 names its cells from 3,000,000" -body {
    round_names_messages round_names_four 4
} -result {}

test round_key_same_plan "the round key changes only the names" -body {
    set hops [list $port_hop [hop_with $fine_hop hold -20] [hop_with $fine_hop slow_hold -15] $port_hop]
    lassign [later_problem round_key_two $hops round 2] problem two
    lassign [later_problem round_key_four $hops round 4] problem four
    set messages {}
    foreach section {hops unfixed} {
        expect messages {[section_rows $two $section] eq [section_rows $four $section]} "\[$section\] differs"
    }
    set renamed [lmap row [section_rows $four delays] {dict set row name [regsub {_3(\d{6})$} [dict get $row name] {_1\1}]}]
    expect messages {[section_rows $two delays] eq $renamed} "\[delays\] differs beyond the names"
    set messages
} -result {}

# [measured] headers

# The same hops written with the earlier header, whose slow corner and latch columns are then absent
test earlier_header_accepted "\[measured\] with the earlier header plans as before, at the fast corner only" -body {
    set hops [list $port_hop [hop_with $fine_hop hold 4] [hop_with $fine_hop hold -18 cross_hold -18] \
        [hop_with $fine_hop hold 14 cross_hold 14] [hop_with $fine_hop setup 3] $port_hop]
    set problem [later_setup $hops cross_clock_hold_margin 25]
    set saved $columns(measured)
    set columns(measured) $earlier_measured_columns
    set path [work_file earlier_header.problem]
    write_problem $path $problem
    set columns(measured) $saved
    set messages {}
    expect messages {[lsearch -exact [split [read_text $path] "\n"] [join $earlier_measured_columns "\t"]] >= 0} \
        "the problem was not written with the earlier header"
    lassign [run_core plan $path [work_file earlier_header.plan]] status output
    expect messages {$status eq "0"} "exit status $status: $output"
    if {$status ne "0"} {
        return $messages
    }
    set earlier [read_sections [work_file earlier_header.plan]]

    # the same problem in the new header, with room to spare at the slow corner
    set measured {}
    foreach row [dict get $problem measured] {
        dict set row slow_hold 500
        if {[dict get $row cross_hold] ne "-"} {
            dict set row slow_cross_hold 500
        }
        lappend measured $row
    }
    dict set problem measured $measured
    set plan [solve earlier_header_new $problem]
    concat $messages [plan_differences $earlier $plan]
} -result {}

proc header_error {name header} {
    set problem [later_setup [list $::port_hop [hop_with $::fine_hop hold 4] $::port_hop]]
    set lines [problem_lines $name $problem]
    set index [lsearch -exact $lines {[measured]}]
    set columns [split $header]
    lset lines $index+1 [join $columns "\t"]
    for {set row [expr {$index + 2}]} {$row < [llength $lines]} {incr row} {
        set fields [split [lindex $lines $row] "\t"]
        if {[string index [lindex $lines $row] 0] eq "\["} {
            break
        }
        lset lines $row [join [lrange [concat $fields - - - - - - - -] 0 [llength $columns]-1] "\t"]
    }
    return [file_error $name $lines [expr {$index + 2}]]
}

test header_without_cross_hold "\[measured\] with chain position hold setup is an input error at the header" -body {
    header_error header_without_cross_hold {chain position hold setup}
} -result {}

test header_partial_new "\[measured\] with half of the new columns is an input error at the header" -body {
    header_error header_partial_new {chain position hold slow_hold setup cross_hold}
} -result {}

test header_swapped "\[measured\] with hold and slow_hold swapped is an input error at the header" -body {
    header_error header_swapped {chain position slow_hold hold setup cross_hold slow_cross_hold latch_hold latch_slow_hold latch_setup}
} -result {}

test header_earlier_extended "the earlier header with slow_hold added at its end is an input error" -body {
    header_error header_earlier_extended {chain position hold setup cross_hold slow_hold}
} -result {}

test slow_hold_unparsable "an unparsable slow_hold is rejected at its line" -body {
    set lines [problem_lines slow_hold_unparsable [later_setup [list $port_hop [hop_with $fine_hop hold 4] $port_hop]]]
    set index [lsearch -regexp $lines "^chain_0\t1\t"]
    set fields [split [lindex $lines $index] "\t"]
    lset lines $index [join [lreplace $fields 3 3 45ps] "\t"]
    file_error slow_hold_unparsable $lines [expr {$index + 1}]
} -result {}

# Plans without the stage column

proc drop_stage_column {path} {
    set lines [split [string trimright [read_text $path] "\n"] "\n"]
    set start [lsearch -exact $lines {[delays]}]
    if {$start < 0} {
        error "$path has no \[delays\] section"
    }
    set header [split [lindex $lines $start+1] "\t"]
    set column [lsearch -exact $header stage]
    if {$column < 0} {
        return 0
    }
    for {set row [expr {$start + 1}]} {$row < [llength $lines]} {incr row} {
        if {[string index [lindex $lines $row] 0] eq "\["} {
            break
        }
        lset lines $row [join [lreplace [split [lindex $lines $row] "\t"] $column $column] "\t"]
    }
    write_lines $path $lines
    return 1
}

test plan_without_stage "a plan whose \[delays\] has no stage column reads as hop cells" -body {
    set name plan_without_stage
    set hops [list $port_hop [hop_with $fine_hop hold 4] [hop_with $fine_hop slow_hold -15] $port_hop]
    lassign [later_problem $name $hops] problem plan
    set messages {}
    expect messages {[llength [section_rows $plan delays]] > 0} "the round planned no cells to read back"
    foreach row [section_rows $plan delays] {
        expect messages {[dict exists $row stage] && [dict get $row stage] eq "hop"} \
            "[dict get $row name] has no stage hop in the plan the core wrote"
    }
    set problem_path [work_file $name.problem]
    set with_stage [work_file $name.with.report]
    lassign [run_core report $problem_path [work_file $name.plan] $with_stage] status output
    expect messages {$status eq "0"} "report on the plan with its stage column exited $status: $output"

    set without [work_file $name.without.plan]
    file copy -force [work_file $name.plan] $without
    expect messages {[drop_stage_column $without]} "the plan has no stage column to drop"
    set without_stage [work_file $name.without.report]
    lassign [run_core report $problem_path $without $without_stage] status output
    expect messages {$status eq "0"} "report on the plan without a stage column exited $status: $output"
    if {[file exists $with_stage] && [file exists $without_stage]} {
        expect messages {[read_text $with_stage] eq [read_text $without_stage]} \
            "the report changes when the stage column is left out"
    }
    lassign [run_core scandef $problem_path $without [work_file $name.def]] status output
    expect messages {$status eq "0"} "scandef on the plan without a stage column exited $status: $output"
    set messages
} -result {}

finish_tests
