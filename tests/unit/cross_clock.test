source [file join [file dirname [info script]] lib scan_files.tcl]

# Second-round problems with a cross-clock hold per hop. Every SI pin gets a fast hold time of 60 ps, so a round that
# read the hop model instead of [measured] would pad every hop. The hold margin is 10 ps, the cross margin 25 ps and
# the setup margin 5 ps unless a test says otherwise. Timed hold is the worse of the two modes, so it never lies
# above the cross-clock hold of the same hop.

proc cross_setup {hops {room 200} args} {
    set elements {}
    set leaves {}
    set count [expr {[llength $hops] - 1}]
    for {set id 0} {$id < $count} {incr id} {
        lappend elements [flop_element $id shift_reg_$id [expr {10 + 16 * $id}] 50 core rise]
        dict set leaves $id [list [expr {$id % 2 ? "core_l1" : "core_l2"}] 60]
    }
    set timing {}
    foreach element $elements {
        lappend timing {*}[leaf_timing [dict get $element id] {*}[dict get $leaves [dict get $element id]]]
    }
    set order {}
    for {set id $count} {$id > 0} {incr id -1} {
        lappend order [expr {$id - 1}]
    }
    set problem [refine_problem_base 1 $elements [list [chain_row 0 $order]] $timing [two_trees] \
        hold_margin 10 setup_margin 5 cross_clock_hold_margin 25 {*}$args]
    dict set problem room [room_rows $elements $room]

    # hops is a list of {hold setup ?cross_hold?}, raw timed slack from position 0 to the scan_out hop
    set measured {}
    set position 0
    foreach hop $hops {
        lassign $hop hold setup cross_hold
        set row [dict create chain chain_0 position $position hold $hold setup $setup]
        if {$cross_hold ne ""} {
            dict set row cross_hold $cross_hold
        }
        lappend measured $row
        incr position
    }
    dict set problem measured $measured
    return $problem
}

proc cross_problem {name hops {room 200} args} {
    set problem [cross_setup $hops $room {*}$args]
    return [list $problem [solve $name $problem]]
}

proc without_key {problem key} {
    dict unset problem design $key
    return $problem
}

# The cross margin a problem asks for, the hold margin where the key is absent
proc cross_margin {problem} {
    if {[dict exists $problem design cross_clock_hold_margin]} {
        return [design_value $problem cross_clock_hold_margin]
    }
    return [design_value $problem hold_margin]
}

proc measured_row {problem position} {
    foreach row [dict get $problem measured] {
        if {[dict get $row position] == $position} {
            return $row
        }
    }
    error "problem has no measured row at $position"
}

proc unfixed_cause {plan position} {
    foreach row [section_rows $plan unfixed] {
        if {[dict get $row chain] eq "chain_0" && [dict get $row position] eq $position} {
            return [dict get $row cause]
        }
    }
    return ""
}

proc cell_sums {problem cells} {
    set fast 0.0
    set slow 0.0
    foreach cell $cells {
        set row [cell_row $problem delay_cells $cell]
        set fast [expr {$fast + [dict get $row fast]}]
        set slow [expr {$slow + [dict get $row slow]}]
    }
    return [list $fast $slow]
}

proc room_of {problem id} {
    foreach row [dict get $problem room] {
        if {[dict get $row element] == $id} {
            return [dict get $row free_sites]
        }
    }
    return 0
}

# Fewest cells, by search over every multiset of the listed types, whose fast delays cover need while the timed
# setup stays at the setup margin, within the entry element's room. Empty when no set does.
proc fewest_cells_for {problem need setup free_sites} {
    set setup_margin [design_value $problem setup_margin]
    set types [dict get $problem delay_cells]
    set sets [list [list]]
    for {set count 1} {$count <= 8} {incr count} {
        set larger {}
        foreach cells $sets {
            set first [expr {[llength $cells] ? [lindex $cells end] : 0}]
            for {set type $first} {$type < [llength $types]} {incr type} {
                lappend larger [concat $cells $type]
            }
        }
        set sets $larger
        foreach cells $sets {
            set fast 0.0
            set slow 0.0
            set sites 0
            foreach type $cells {
                set row [lindex $types $type]
                set fast [expr {$fast + [dict get $row fast]}]
                set slow [expr {$slow + [dict get $row slow]}]
                incr sites [dict get $row sites]
            }
            if {$fast >= $need && $setup - $slow >= $setup_margin && $sites <= $free_sites} {
                return $count
            }
        }
    }
    return ""
}

# The order stands, no latch is added, and the [delays] rows belong to the hops and use second-round names
proc round_messages {problem plan} {
    set messages [concat [structure_messages $problem $plan] [delay_messages $problem $plan]]
    set present [chain_ids [lindex [dict get $problem chains] 0]]
    set planned [chain_ids [lindex [plan_chains $plan] 0]]
    expect messages {$planned eq $present} "order $present became $planned"
    expect messages {[llength [section_rows $plan lockups]] == 0} "second round adds latches"
    foreach row [section_rows $plan delays] {
        if {[regexp {^ladysmith_delay_([0-9]+)$} [dict get $row name] -> number]} {
            expect messages {$number >= 1000000} "[dict get $row name] numbered below 1,000,000"
        }
    }
    return $messages
}

# Checks one hop against its timed slacks. Expected is fixed, none or an unfixed cause.
proc cross_hop_messages {problem plan position expected} {
    set messages {}
    set measured [measured_row $problem $position]
    set hold [dict get $measured hold]
    set setup [dict get $measured setup]
    set cross_hold [expr {[dict exists $measured cross_hold] ? [dict get $measured cross_hold] : "-"}]
    set hop [hop_at $plan chain_0 $position]
    set cells [cell_list [dict get $hop delay_cells]]
    lassign [cell_sums $problem $cells] fast slow
    set hold_margin [design_value $problem hold_margin]
    set cross_margin [cross_margin $problem]
    set setup_margin [design_value $problem setup_margin]
    set where "hop $position (timed hold $hold setup $setup cross_hold $cross_hold)"
    switch -- $expected {
        none {
            expect messages {[llength $cells] == 0} "$where: delay cells [dict get $hop delay_cells], expected none"
            expect messages {[dict get $hop status] ne "unfixed"} "$where: unfixed [dict get $hop cause]"
        }
        fixed {
            set need [expr {$hold_margin - $hold}]
            if {$cross_hold ne "-"} {
                set need [expr {max($need, $cross_margin - $cross_hold)}]
            }
            set fewest [fewest_cells_for $problem $need $setup [room_of $problem [dict get $hop to]]]
            expect messages {[dict get $hop status] eq "delay"} "$where: status [dict get $hop status], expected delay"
            expect messages {$hold + $fast >= $hold_margin} \
                "$where: cells [dict get $hop delay_cells] add $fast ps, short of the $hold_margin ps hold margin"
            if {$cross_hold ne "-"} {
                expect messages {$cross_hold + $fast >= $cross_margin} \
                    "$where: cells [dict get $hop delay_cells] add $fast ps, short of the $cross_margin ps cross margin"
            }
            expect messages {$setup - $slow >= $setup_margin} \
                "$where: cells [dict get $hop delay_cells] take $slow ps, below the $setup_margin ps setup margin"
            expect messages {$fewest ne "" && [llength $cells] == $fewest} \
                "$where: [llength $cells] delay cells, fewest is $fewest"
            set expected_hold [expr {$hold + $fast - $hold_margin}]
            set expected_setup [expr {$setup - $slow - $setup_margin}]
            expect messages {[near [dict get $hop hold] $expected_hold]} \
                "$where: plan hold [dict get $hop hold], timed plus cells less hold margin is $expected_hold"
            expect messages {[near [dict get $hop setup] $expected_setup]} \
                "$where: plan setup [dict get $hop setup], timed less cells less margin is $expected_setup"
        }
        default {
            expect messages {[llength $cells] == 0} "$where: delay cells [dict get $hop delay_cells] on an unfixed hop"
            expect messages {[dict get $hop status] eq "unfixed"} \
                "$where: status [dict get $hop status], expected unfixed"
            expect messages {[dict get $hop cause] eq $expected} \
                "$where: cause [dict get $hop cause], expected $expected"
            expect messages {[unfixed_cause $plan $position] eq $expected} \
                "$where: \[unfixed\] row gives '[unfixed_cause $plan $position]', expected $expected"
        }
    }
    return $messages
}

# The hops, delay cells and unfixed rows of two plans, which must match
proc plan_differences {first second} {
    set messages {}
    foreach section {hops delays unfixed} {
        expect messages {[section_rows $first $section] eq [section_rows $second $section]} \
            "\[$section\] differs: {[section_rows $first $section]} against {[section_rows $second $section]}"
    }
    return $messages
}

# Port hops are timed with room to spare, so only the inner hops change
set port_hop {200 400}

# Hops short of the cross margin alone

test cross_short_hold_met "a hop above the hold margin but short of the cross margin is padded to it" -body {
    lassign [cross_problem cross_short_hold_met [list $port_hop {14 300 14} {30 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] \
        [cross_hop_messages $problem $plan 1 fixed] [cross_hop_messages $problem $plan 2 none]
} -result {}

test cross_two_cells "a cross shortfall of 23 ps gets two cells where the hold shortfall needs one" -body {
    lassign [cross_problem cross_two_cells [list $port_hop {2 300 2} {30 300} $port_hop]] problem plan
    set messages [concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 1 fixed]]
    set cells [cell_list [dict get [hop_at $plan chain_0 1] delay_cells]]
    expect messages {[llength $cells] == 2} "hop 1 has {$cells}, two cells cover 23 ps"
    set messages
} -result {}

test cross_at_margin "hops at or above the cross margin get no cells" -body {
    lassign [cross_problem cross_at_margin [list $port_hop {25 300 25} {30 300 30} {12 300 40} $port_hop]] problem plan
    concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 1 none] \
        [cross_hop_messages $problem $plan 2 none] [cross_hop_messages $problem $plan 3 none]
} -result {}

test cross_larger_margin "a cross margin of 40 ps takes the hop to 40 ps" -body {
    lassign [cross_problem cross_larger_margin [list $port_hop {14 300 14} {30 300} $port_hop] 200 \
        cross_clock_hold_margin 40] problem plan
    concat [round_messages $problem $plan] \
        [cross_hop_messages $problem $plan 1 fixed] [cross_hop_messages $problem $plan 2 none]
} -result {}

# Hops short of both margins

test both_short_cross_larger "a hop short of both margins gets cells for the larger cross shortfall" -body {
    lassign [cross_problem both_short_cross_larger [list $port_hop {4 300 -10} {30 300} $port_hop]] problem plan
    set messages [concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 1 fixed]]
    lassign [cell_sums $problem [cell_list [dict get [hop_at $plan chain_0 1] delay_cells]]] fast
    expect messages {$fast >= 35} "hop 1 cells add $fast ps, the cross shortfall is 35 ps"
    set messages
} -result {}

test both_short_hold_larger "a hop short of both margins gets cells for the larger hold shortfall" -body {
    lassign [cross_problem both_short_hold_larger [list $port_hop {-18 300 20} {30 300} $port_hop]] problem plan
    set messages [concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 1 fixed]]
    lassign [cell_sums $problem [cell_list [dict get [hop_at $plan chain_0 1] delay_cells]]] fast
    expect messages {$fast >= 28} "hop 1 cells add $fast ps, the hold shortfall is 28 ps"
    set messages
} -result {}

# Hops without a cross-clock path

test dash_as_before "hops with cross_hold - are padded to the hold margin only" -body {
    lassign [cross_problem dash_as_before [list $port_hop {4 300} {15 300} {-18 300} $port_hop] 200 \
        cross_clock_hold_margin 40] problem plan
    concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 1 fixed] \
        [cross_hop_messages $problem $plan 2 none] [cross_hop_messages $problem $plan 3 fixed]
} -result {}

test dash_margin_ignored "without cross_hold values the cross margin changes nothing in the plan" -body {
    set hops [list $port_hop {4 300} {15 300} {-18 300} {4 20} $port_hop]
    lassign [cross_problem dash_margin_wide $hops 200 cross_clock_hold_margin 60] problem wide
    lassign [cross_problem dash_margin_equal $hops 200 cross_clock_hold_margin 10] problem equal
    plan_differences $wide $equal
} -result {}

test dash_beside_cross "a hop with - keeps the hold margin beside a padded cross-clock hop" -body {
    lassign [cross_problem dash_beside_cross [list $port_hop {14 300 14} {14 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] \
        [cross_hop_messages $problem $plan 1 fixed] [cross_hop_messages $problem $plan 2 none]
} -result {}

# The plan's slacks

test plan_hold_ordinary "a hop padded for the cross margin shows timed hold plus cells less the hold margin" -body {
    lassign [cross_problem plan_hold_ordinary [list $port_hop {14 300 14} $port_hop]] problem plan
    set hop [hop_at $plan chain_0 1]
    set messages {}
    expect messages {[dict get $hop delay_cells] eq "HB1xp67_ASAP7_75t_R"} \
        "hop 1 has [dict get $hop delay_cells], one HB1xp67 covers the 11 ps"
    expect messages {[near [dict get $hop hold] 16]} "plan hold [dict get $hop hold], 14 + 12 - 10 = 16 expected"
    expect messages {[near [dict get $hop setup] 275]} "plan setup [dict get $hop setup], 300 - 20 - 5 = 275 expected"
    set messages
} -result {}

# Cross shortfalls that cannot be covered

# A hop short of the cross margin that falls back: exactly the cells given, not unfixed, the reason it stopped short in
# its cause column, and the plan's slacks from its timed figures and those cells
proc fallback_messages {problem plan position reason cells} {
    set messages {}
    set measured [measured_row $problem $position]
    set hop [hop_at $plan chain_0 $position]
    set planned [cell_list [dict get $hop delay_cells]]
    lassign [cell_sums $problem $planned] fast slow
    set where "hop $position (timed hold [dict get $measured hold] setup [dict get $measured setup]\
        cross_hold [dict get $measured cross_hold])"
    expect messages {$planned eq $cells} "$where: delay cells {$planned}, expected {$cells}"
    if {[llength $cells] > 0} {
        expect messages {[dict get $hop status] eq "delay"} "$where: status [dict get $hop status], expected delay"
    } else {
        expect messages {[dict get $hop status] ne "unfixed"} "$where: unfixed [dict get $hop cause]"
    }
    expect messages {[dict get $hop cause] eq $reason} "$where: cause [dict get $hop cause], expected $reason"
    expect messages {[unfixed_cause $plan $position] eq ""} \
        "$where: \[unfixed\] row gives '[unfixed_cause $plan $position]', expected none"
    set expected_hold [expr {[dict get $measured hold] + $fast - [design_value $problem hold_margin]}]
    set expected_setup [expr {[dict get $measured setup] - $slow - [design_value $problem setup_margin]}]
    expect messages {[near [dict get $hop hold] $expected_hold]} \
        "$where: plan hold [dict get $hop hold], timed plus cells less hold margin is $expected_hold"
    expect messages {[near [dict get $hop setup] $expected_setup]} \
        "$where: plan setup [dict get $hop setup], timed less cells less margin is $expected_setup"
    return $messages
}

# Any HB1xp67 would take the setup from 24 to 4 ps, below the 5 ps margin, so the cross target comes down to the
# 14 ps the hop already holds
test cross_breaks_setup "a cross shortfall that any cell would break setup for falls back to what it holds" -body {
    lassign [cross_problem cross_breaks_setup [list $port_hop {14 24 14} {30 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] \
        [fallback_messages $problem $plan 1 setup {}] [cross_hop_messages $problem $plan 2 none]
} -result {}

# One HB1xp67 keeps 8 ps of setup and takes both paths from 2 to 14 ps, and HB2xp67 would leave -2 ps
test cross_setup_part "a hop short of the hold and cross margins gets the one cell that setup allows" -body {
    lassign [cross_problem cross_setup_part [list $port_hop {2 28 2} {30 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] [fallback_messages $problem $plan 1 setup HB1xp67_ASAP7_75t_R]
} -result {}

# Whether the hop is then unfixed for its setup is left open, but nothing stands in for setup
test cross_setup_already_short "a hop short of the cross and setup margins gets no cells and the reason setup" -body {
    lassign [cross_problem cross_setup_already_short [list $port_hop {14 3 14} {30 300} $port_hop]] problem plan
    set hop [hop_at $plan chain_0 1]
    set messages [concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 2 none]]
    expect messages {[dict get $hop delay_cells] eq "-"} "hop 1 has [dict get $hop delay_cells], expected none"
    expect messages {[dict get $hop cause] eq "setup"} "hop 1 cause [dict get $hop cause], expected setup"
    expect messages {[unfixed_cause $plan 1] in {"" setup}} "hop 1 \[unfixed\] gives [unfixed_cause $plan 1]"
    expect messages {[near [dict get $hop hold] 4] && [near [dict get $hop setup] -2]} \
        "hop 1 plan slacks [dict get $hop hold] and [dict get $hop setup], 4 and -2 expected"
    set messages
} -result {}

test cross_setup_dash "the same hop without cross_hold needs no cells" -body {
    lassign [cross_problem cross_setup_dash [list $port_hop {14 24} {30 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 1 none]
} -result {}

# One site cannot hold an HB1xp67, so the cross target comes down to the 14 ps the hop holds
test cross_no_room "a cross shortfall with no room left falls back to what it holds, reason no_room" -body {
    lassign [cross_problem cross_no_room [list $port_hop {14 300 14} {30 300} $port_hop] 1] problem plan
    concat [round_messages $problem $plan] \
        [fallback_messages $problem $plan 1 no_room {}] [cross_hop_messages $problem $plan 2 none]
} -result {}

test cross_no_room_below_hold "a hop below the hold margin with no room left is unfixed no_room" -body {
    lassign [cross_problem cross_no_room_below_hold [list $port_hop {4 300 4} {30 300} $port_hop] 1] problem plan
    concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 1 no_room]
} -result {}

proc dont_touch_problem {name hops} {
    set problem [cross_setup $hops]
    set elements [dict get $problem elements]
    lset elements 2 [dict replace [lindex $elements 2] dont_touch_net 1]
    dict set problem elements $elements
    return [list $problem [solve $name $problem]]
}

# A dont-touch net is not among the causes the fallback steps down for, and the hop already holds the hold margin,
# so whether it stands unfixed is left open. Its cause is dont_touch either way.
test cross_dont_touch "a cross shortfall on a dont-touch net gets no cells and the cause dont_touch" -body {
    lassign [dont_touch_problem cross_dont_touch [list $port_hop {14 300 14} {30 300} $port_hop]] problem plan
    set hop [hop_at $plan chain_0 1]
    set messages [round_messages $problem $plan]
    expect messages {[dict get $hop delay_cells] eq "-"} "hop 1 has [dict get $hop delay_cells] on a dont-touch net"
    expect messages {[dict get $hop cause] eq "dont_touch"} "hop 1 cause [dict get $hop cause], expected dont_touch"
    expect messages {[unfixed_cause $plan 1] in {"" dont_touch}} "hop 1 \[unfixed\] gives [unfixed_cause $plan 1]"
    set messages
} -result {}

test cross_dont_touch_below_hold "a hop below the hold margin on a dont-touch net is unfixed dont_touch" -body {
    lassign [dont_touch_problem cross_dont_touch_below_hold [list $port_hop {4 300 4} {30 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 1 dont_touch]
} -result {}

# The cross margin key

test key_absent "without cross_clock_hold_margin the cross margin is the hold margin" -body {
    set hops [list $port_hop {14 300 14} {4 300 4} {8 300 8} $port_hop]
    set problem [without_key [cross_setup $hops] cross_clock_hold_margin]
    set plan [solve key_absent $problem]
    set messages [concat [round_messages $problem $plan] [cross_hop_messages $problem $plan 1 none] \
        [cross_hop_messages $problem $plan 2 fixed] [cross_hop_messages $problem $plan 3 fixed]]
    lassign [cross_problem key_equal $hops 200 cross_clock_hold_margin 10] problem equal
    concat $messages [plan_differences $plan $equal]
} -result {}

test key_equal_accepted "a cross margin equal to the hold margin is accepted" -body {
    set problem [cross_setup [list $port_hop {14 300 14} $port_hop] 200 cross_clock_hold_margin 10]
    set path [work_file key_equal_accepted.problem]
    write_problem $path $problem
    lassign [run_core plan $path [work_file key_equal_accepted.plan]] status output
    expr {$status eq "0" ? {} : [list "exit status $status: $output"]}
} -result {}

test key_below_hold "a cross margin below the hold margin is an input error naming the key and its value" -body {
    set problem [cross_setup [list $port_hop {14 300 14} $port_hop] 200 cross_clock_hold_margin 7.5]
    set path [work_file key_below_hold.problem]
    write_problem $path $problem
    lassign [run_core plan $path [work_file key_below_hold.plan]] status output
    set messages [input_error_messages $status $output {cross_clock_hold_margin}]
    expect messages {[string first 7.5 $output] >= 0} "message does not give the value 7.5: $output"
    set messages
} -result {}

# The report

# Rows of one report section: the title line, a header line, then rows up to a blank line
proc report_rows {path title} {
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
        if {[llength $fields] != [llength $header]} {
            error "$path: row of section $title does not match its header: $line"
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
    return $rows
}

test report_cross_clock_hops "the report lists every hop with a cross_hold and its last value" -body {
    set name report_cross_clock_hops
    lassign [cross_problem $name [list $port_hop {14 300 14} {30 300} {12 300 40} $port_hop]] problem plan
    set results [work_file $name.results]
    set last [list \
        [dict create chain chain_0 position 0 hold 200 setup 400] \
        [dict create chain chain_0 position 1 hold 24.5 setup 280 cross_hold 24.5] \
        [dict create chain chain_0 position 2 hold 30 setup 300] \
        [dict create chain chain_0 position 3 hold 12 setup 300 cross_hold 40] \
        [dict create chain chain_0 position 4 hold 200 setup 400]]
    write_problem $results [dict create design [dict create block unit pass refine chains 1] measured $last]
    set report [work_file $name.report]
    lassign [run_core report [work_file $name.problem] [work_file $name.plan] $results $report] status output
    if {$status != 0} {
        return [list "scan_plan report exited $status: $output"]
    }
    set listed {}
    foreach row [report_rows $report "cross-clock hops"] {
        set column [lsearch -inline -glob [dict keys $row] *cross_hold]
        set value [expr {$column eq "" ? "" : [dict get $row $column]}]
        lappend listed [dict get $row chain] [dict get $row position] $value
    }
    set messages {}
    expect messages {$listed eq {chain_0 1 24.5 chain_0 3 40}} "cross-clock hops section gives {$listed}"
    set messages
} -result {}

# Unparsable values

# Exit 2, the file named, and the line number as a word of the message
proc file_error {name lines line} {
    set path [work_file $name.problem]
    set out [open $path w]
    puts $out [join $lines "\n"]
    close $out
    lassign [run_core plan $path [work_file $name.plan]] status output
    set messages [input_error_messages $status $output [list $path [file tail $path]]]
    expect messages {[regexp "\\m$line\\M" $output]} "message does not give line $line: $output"
    return $messages
}

proc problem_lines {name problem} {
    set path [work_file $name.problem]
    write_problem $path $problem
    return [split [string trimright [read_text $path] "\n"] "\n"]
}

test cross_hold_unparsable "an unparsable cross_hold is rejected at its line" -body {
    set lines [problem_lines cross_hold_unparsable [cross_setup [list $port_hop {14 300 14} $port_hop]]]
    set index [lsearch -regexp $lines "^chain_0\t1\t"]
    set fields [split [lindex $lines $index] "\t"]
    lset lines $index [join [lreplace $fields end end 14ps] "\t"]
    file_error cross_hold_unparsable $lines [expr {$index + 1}]
} -result {}

test cross_margin_unparsable "an unparsable cross_clock_hold_margin is rejected at its line" -body {
    set lines [problem_lines cross_margin_unparsable [cross_setup [list $port_hop {14 300 14} $port_hop]]]
    set index [lsearch -regexp $lines "^cross_clock_hold_margin\t"]
    lset lines $index "cross_clock_hold_margin\twide"
    file_error cross_margin_unparsable $lines [expr {$index + 1}]
} -result {}

# The checks see a planted fault

# The core's plan with the cells of hop 1 replaced, so that the checks are tried on a known fault
proc planted_plan {name hops cells} {
    lassign [cross_problem $name $hops] problem plan
    set path [work_file $name.plan]
    set rows {}
    foreach hop [section_rows $plan hops] {
        if {[dict get $hop position] == 1} {
            dict set hop delay_cells [join $cells ,]
        }
        lappend rows $hop
    }
    rewrite_section $path hops $rows
    return [list $problem [read_sections $path]]
}

test check_sees_short_cross "the hop check rejects cells that stop short of the cross margin" -body {
    lassign [planted_plan planted_short_cross [list $port_hop {2 300 2} $port_hop] {HB2xp67_ASAP7_75t_R}] problem plan
    set messages [cross_hop_messages $problem $plan 1 fixed]
    set found [expr {[lsearch -glob $messages "*short of the*cross margin*"] >= 0}]
    expr {$found ? {} : [list "no cross margin message in: $messages"]}
} -result {}

test check_sees_unfixed_fallback "the fallback check rejects the earlier rule's unfixed hop without cells" -body {
    lassign [cross_problem planted_unfixed_fallback [list $port_hop {2 28 2} $port_hop]] problem plan
    set path [work_file planted_unfixed_fallback.plan]
    set rows {}
    foreach hop [section_rows $plan hops] {
        if {[dict get $hop position] == 1} {
            dict set hop delay_cells -
            dict set hop status unfixed
            dict set hop cause hold_and_setup
            dict set hop hold -8
            dict set hop setup 23
        }
        lappend rows $hop
    }
    rewrite_section $path hops $rows
    rewrite_section $path delays {}
    rewrite_section $path unfixed [list [dict create chain chain_0 position 1 object 1 cause hold_and_setup]]
    set messages [fallback_messages $problem [read_sections $path] 1 setup HB1xp67_ASAP7_75t_R]
    expr {[llength $messages] >= 4 ? {} : [list "the planted plan passed: $messages"]}
} -result {}

finish_tests
