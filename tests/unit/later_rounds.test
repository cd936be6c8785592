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


# The report of a refine pass with its last timing

# Header and rows of one report section: the title line, a header line, then rows up to a blank line
proc report_section {path title} {
    set rows {}
    set header {}
    set inside 0
    foreach line [split [read_text $path] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {!$inside} {
            set inside [expr {[string trim $line] eq $title}]
            continue
        }
        if {[llength $fields] == 0} {
            break
        }
        if {$header eq ""} {
            set header $fields
            continue
        }
        set row [dict create]
        foreach column $header field $fields {
            dict set row $column $field
        }
        lappend rows $row
    }
    if {!$inside || $header eq ""} {
        error "$path has no $title section"
    }
    return [list $header $rows]
}

# Raw row lines of one report section, for rows whose columns hold blanks
proc section_lines {text title} {
    set lines {}
    set inside 0
    set header 0
    foreach line [split $text "\n"] {
        if {!$inside} {
            set inside [expr {[string trim $line] eq $title}]
            continue
        }
        if {[string trim $line] eq ""} {
            break
        }
        if {$header} {
            lappend lines $line
        }
        set header 1
    }
    return $lines
}

# A rising core flop and a rising bus flop 150 ps apart, whose hop takes a DLLx1
proc latched_report {name} {
    set elements [list [flop_element 0 first_reg 30 50 core rise] [flop_element 1 second_reg 42 55 bus rise]]
    lassign [solve_refine $name 1 $elements [list [chain_row 0 {0 1}]] {0 {core_l2 150} 1 {bus_l1 150}}] problem plan
    if {[llength [section_rows $plan lockups]] != 1} {
        error "the report test needs one latch, the plan has [llength [section_rows $plan lockups]]"
    }
    set last [list \
        [dict create chain chain_0 position 0 hold 61.25 slow_hold 47.5 setup 400.25 cross_hold - slow_cross_hold - \
            latch_hold - latch_slow_hold - latch_setup -] \
        [dict create chain chain_0 position 1 hold 33.5 slow_hold 28.75 setup 212.125 cross_hold - slow_cross_hold - \
            latch_hold 54.625 latch_slow_hold 62.375 latch_setup 410.5] \
        [dict create chain chain_0 position 2 hold 120.5 slow_hold 140.25 setup 300.5 cross_hold - slow_cross_hold - \
            latch_hold - latch_slow_hold - latch_setup -]]
    set results [work_file $name.results]
    write_problem $results [dict create design [dict create block unit pass refine chains 1] measured $last]
    set report [work_file $name.report]
    lassign [run_core report [work_file $name.problem] [work_file $name.plan] $results $report] status output
    if {$status != 0} {
        error "scan_plan report exited $status: $output"
    }
    return [list $plan $last $report]
}

test report_hops_both_corners "the report's hops give the last timed hold at both corners" -body {
    lassign [latched_report report_hops_both_corners] plan last report
    lassign [report_section $report hops] header rows
    set messages {}
    set slow [lsearch -inline -glob $header *slow*hold*]
    expect messages {$slow ne ""} "the hops section has no slow-corner hold column: $header"
    foreach row $rows measured $last {
        set where "hop [dict get $row position]"
        expect messages {[near [dict get $row timed_hold] [dict get $measured hold]]} \
            "$where: timed_hold [dict get $row timed_hold], results give [dict get $measured hold]"
        if {$slow ne ""} {
            expect messages {[near [dict get $row $slow] [dict get $measured slow_hold]]} \
                "$where: $slow [dict get $row $slow], results give [dict get $measured slow_hold]"
        }
    }
    set messages
} -result {}

test report_latch_stage "the report's latches give the latch stage's last timing" -body {
    lassign [latched_report report_latch_stage] plan last report
    lassign [report_section $report latches] header rows
    set messages {}
    expect messages {[llength $rows] == 1} "the latches section has [llength $rows] rows, one latch expected"

    # The reason column holds blanks, so the row is searched as a whole
    set name [dict get [lindex [section_rows $plan lockups] 0] name]
    set line [lsearch -inline -regexp [section_lines [read_text $report] latches] "\\m$name\\M"]
    set values [regexp -all -inline {\S+} $line]
    foreach column {latch_hold latch_slow_hold latch_setup} {
        set value [dict get [lindex $last 1] $column]
        set found 0
        foreach field $values {
            if {[string is double -strict $field] && [near $field $value]} {
                set found 1
            }
        }
        expect messages {$found} "the latch's row does not give its $column of $value: $line"
    }
    set messages
} -result {}

test report_worst_both_corners "the report's summary gives the worst timed hold at each corner" -body {
    lassign [latched_report report_worst_both_corners] plan last report
    lassign [report_section $report summary] header rows
    set figures [dict create]
    foreach row $rows {
        dict set figures [dict get $row figure] [dict get $row value]
    }
    set messages {}
    expect messages {[dict exists $figures worst_timed_hold] && [near [dict get $figures worst_timed_hold] 33.5]} \
        "worst_timed_hold is [expr {[dict exists $figures worst_timed_hold] ? [dict get $figures worst_timed_hold] : "absent"}], 33.5 expected"
    set slow [lsearch -inline -glob [dict keys $figures] *slow*hold*]
    expect messages {$slow ne "" && [near [dict get $figures $slow] 28.75]} \
        "the summary gives no worst slow-corner timed hold of 28.75: $figures"
    set messages
} -result {}

finish_tests
