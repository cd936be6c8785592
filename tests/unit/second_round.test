source [file join [file dirname [info script]] lib scan_files.tcl]

# Second-round problems: the first round's order with timed hop slacks in [measured]. Every SI pin gets a fast hold
# time of 60 ps, so the hop model alone would pad every hop and reorder the chain. A round that reads the model
# instead of the timed slacks shows up as extra cells or a changed order.

proc round_setup {hops {room 200} args} {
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
        hold_margin 10 setup_margin 5 {*}$args]
    dict set problem room [room_rows $elements $room]

    # hops is a list of {hold setup}, raw timed slack from position 0 to the scan_out hop
    set measured {}
    set position 0
    foreach hop $hops {
        lassign $hop hold setup
        lappend measured [dict create chain chain_0 position $position hold $hold setup $setup]
        incr position
    }
    dict set problem measured $measured
    return $problem
}

proc round_problem {name hops {room 200} args} {
    set problem [round_setup $hops $room {*}$args]
    return [list $problem [solve $name $problem]]
}

proc measured_at {problem position} {
    foreach row [dict get $problem measured] {
        if {[dict get $row position] == $position} {
            return [list [dict get $row hold] [dict get $row setup]]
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

# Fewest cells, by search over every multiset of the listed types, that bring the timed hold to the hold margin
# while the timed setup stays at the setup margin, within the entry element's room. Empty when no set does.
proc fewest_round_cells {problem hold setup free_sites} {
    set hold_margin [design_value $problem hold_margin]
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
            if {$hold + $fast >= $hold_margin && $setup - $slow >= $setup_margin && $sites <= $free_sites} {
                return $count
            }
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

# Checks one hop against the timed slacks. Expected is fixed, none or an unfixed cause.
proc round_hop_messages {problem plan position expected} {
    set messages {}
    lassign [measured_at $problem $position] hold setup
    set hop [hop_at $plan chain_0 $position]
    set cells [cell_list [dict get $hop delay_cells]]
    lassign [cell_sums $problem $cells] fast slow
    set hold_margin [design_value $problem hold_margin]
    set setup_margin [design_value $problem setup_margin]
    set where "hop $position (timed hold $hold setup $setup)"
    switch -- $expected {
        none {
            expect messages {[llength $cells] == 0} "$where: delay cells [dict get $hop delay_cells], expected none"
            expect messages {[dict get $hop status] ne "unfixed"} "$where: unfixed [dict get $hop cause]"
        }
        fixed {
            set room [room_of $problem [dict get $hop to]]
            set fewest [fewest_round_cells $problem $hold $setup $room]
            expect messages {[dict get $hop status] eq "delay"} "$where: status [dict get $hop status], expected delay"
            expect messages {$hold + $fast >= $hold_margin} \
                "$where: cells [dict get $hop delay_cells] add $fast ps, short of the $hold_margin ps hold margin"
            expect messages {$setup - $slow >= $setup_margin} \
                "$where: cells [dict get $hop delay_cells] take $slow ps, below the $setup_margin ps setup margin"
            expect messages {$fewest ne "" && [llength $cells] == $fewest} \
                "$where: [llength $cells] delay cells, fewest is $fewest"
            expect messages {[near [dict get $hop hold] [expr {$hold + $fast - $hold_margin}]]} \
                "$where: plan hold [dict get $hop hold], timed plus cells less margin is [expr {$hold + $fast - $hold_margin}]"
            expect messages {[near [dict get $hop setup] [expr {$setup - $slow - $setup_margin}]]} \
                "$where: plan setup [dict get $hop setup], timed less cells less margin is [expr {$setup - $slow - $setup_margin}]"
        }
        default {
            expect messages {[llength $cells] == 0} "$where: delay cells [dict get $hop delay_cells] on an unfixed hop"
            expect messages {[dict get $hop status] eq "unfixed"} "$where: status [dict get $hop status], expected unfixed"
            expect messages {[dict get $hop cause] eq $expected} "$where: cause [dict get $hop cause], expected $expected"
            expect messages {[unfixed_cause $plan $position] eq $expected} \
                "$where: \[unfixed\] row gives '[unfixed_cause $plan $position]', expected $expected"
        }
    }
    return $messages
}

# Port hops are timed with room to spare, so only the inner hops change
set port_hop {200 400}

# Hops short of the hold margin

test round_short_of_margin "a hop with timed hold between zero and the margin is padded to the margin" -body {
    lassign [round_problem round_short_of_margin [list $port_hop {4 300} {20 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] \
        [round_hop_messages $problem $plan 1 fixed] [round_hop_messages $problem $plan 2 none]
} -result {}

test round_two_cells "a shortfall of 28 ps to the margin gets two cells" -body {
    lassign [round_problem round_two_cells [list $port_hop {-18 300} {20 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] \
        [round_hop_messages $problem $plan 1 fixed] [round_hop_messages $problem $plan 2 none]
} -result {}

test round_smaller_cell "where the larger cell would break the setup margin the smaller one is used" -body {
    lassign [round_problem round_smaller_cell [list $port_hop {4 28} {20 300} $port_hop]] problem plan
    set messages [concat [round_messages $problem $plan] [round_hop_messages $problem $plan 1 fixed]]
    expect messages {[dict get [hop_at $plan chain_0 1] delay_cells] eq "HB1xp67_ASAP7_75t_R"} \
        "hop 1 has [dict get [hop_at $plan chain_0 1] delay_cells], only one HB1xp67 meets both margins"
    set messages
} -result {}

# Hops at or above the margin

test round_at_margin "hops at or above the hold margin get no cells" -body {
    lassign [round_problem round_at_margin [list $port_hop {10 300} {10.5 300} {45 300} {4 300} $port_hop]] \
        problem plan
    concat [round_messages $problem $plan] \
        [round_hop_messages $problem $plan 1 none] [round_hop_messages $problem $plan 2 none] \
        [round_hop_messages $problem $plan 3 none] [round_hop_messages $problem $plan 4 fixed]
} -result {}

# Hops that cannot reach both margins

test round_fix_breaks_setup "a hop whose fix would break the setup margin is unfixed hold_and_setup" -body {
    lassign [round_problem round_fix_breaks_setup [list $port_hop {4 20} {20 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] \
        [round_hop_messages $problem $plan 1 hold_and_setup] [round_hop_messages $problem $plan 2 none]
} -result {}

test round_setup_already_short "a hop short of both margins is unfixed hold_and_setup" -body {
    lassign [round_problem round_setup_already_short [list $port_hop {4 2} {20 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] \
        [round_hop_messages $problem $plan 1 hold_and_setup] [round_hop_messages $problem $plan 2 none]
} -result {}

test round_setup_only "a hop short of the setup margin alone is unfixed setup" -body {
    lassign [round_problem round_setup_only [list $port_hop {20 3} {4 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] \
        [round_hop_messages $problem $plan 1 setup] [round_hop_messages $problem $plan 2 fixed]
} -result {}

test round_no_room "a hop short of the hold margin with no room left is unfixed no_room" -body {
    lassign [round_problem round_no_room [list $port_hop {4 300} {20 300} $port_hop] 1] problem plan
    concat [round_messages $problem $plan] [round_hop_messages $problem $plan 1 no_room]
} -result {}

test round_dont_touch "a hop short of the hold margin on a dont-touch net is unfixed dont_touch" -body {
    set problem [round_setup [list $port_hop {4 300} {20 300} $port_hop]]
    set elements [dict get $problem elements]
    lset elements 2 [dict replace [lindex $elements 2] dont_touch_net 1]
    dict set problem elements $elements
    set plan [solve round_dont_touch $problem]
    concat [round_messages $problem $plan] [round_hop_messages $problem $plan 1 dont_touch]
} -result {}

test round_no_cells "a hop short of the hold margin with no delay cell types is unfixed no_cells" -body {
    set problem [round_setup [list $port_hop {4 300} {20 300} $port_hop]]
    dict set problem delay_cells {}
    set plan [solve round_no_cells $problem]
    concat [round_messages $problem $plan] [round_hop_messages $problem $plan 1 no_cells]
} -result {}

# The scan_in hop is padded on the SI branch of the chain's head like any other hop

test round_scan_in_hop "a scan_in hop short of the hold margin is padded to the margin" -body {
    lassign [round_problem round_scan_in_hop [list {4 400} {20 300} {20 300} $port_hop]] problem plan
    concat [round_messages $problem $plan] \
        [round_hop_messages $problem $plan 0 fixed] [round_hop_messages $problem $plan 2 none]
} -result {}

test round_missing_hop "a hop without a timed slack is an input error naming its chain" -body {
    set problem [round_setup [list $port_hop {4 300} {20 300} $port_hop]]
    dict set problem measured [lreplace [dict get $problem measured] 2 2]
    plan_error round_missing_hop $problem {chain_0}
} -result {}

# The checks see a planted fault

# The core's plan with the cells of hop 1 replaced, so that the checks are tried on a known fault
proc planted_plan {name hops cells} {
    lassign [round_problem $name $hops] problem plan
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

test round_check_sees_extra_cell "the hop check rejects one cell more than the fewest" -body {
    lassign [planted_plan round_planted_extra [list $port_hop {4 300} {20 300} $port_hop] \
        {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}] problem plan
    set messages [round_hop_messages $problem $plan 1 fixed]
    expr {[lsearch -glob $messages "*fewest is 1"] >= 0 ? {} : [list "no fewest-cells message in: $messages"]}
} -result {}

test round_check_sees_missing_cell "the hop check rejects cells that stop short of the hold margin" -body {
    lassign [planted_plan round_planted_short [list $port_hop {-18 300} {20 300} $port_hop] \
        {HB2xp67_ASAP7_75t_R}] problem plan
    set messages [round_hop_messages $problem $plan 1 fixed]
    expr {[lsearch -glob $messages "*short of the*hold margin*"] >= 0 ? {} : [list "no margin message in: $messages"]}
} -result {}

finish_tests
