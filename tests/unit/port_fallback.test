source [file join [file dirname [info script]] lib later_rounds.tcl]

# A scan_in hop that cannot reach port_hold_margin (40 ps, hold margin 10 ps, setup margin 5 ps) is padded to the
# highest target in 1 ps steps that setup, room and the cell limit allow. HB1xp67 adds 12 ps fast and 20 ps slow
# in 2 sites, HB2xp67 18 ps and 30 ps in 3 sites. The head of these two-element chains is element 1.

proc fallback_problem {name scan_in args} {
    return [later_problem $name [list $scan_in $::fine_hop $::port_hop] port_hold_margin 40 {*}$args]
}

proc fallback_messages {problem plan} {
    concat [later_round_messages $problem $plan] [port_fallback_messages $problem $plan] \
        [single_unfixed_messages $plan]
}

# The [measured] rows as the next timing would give them, the scan_in hop with its cells added
proc timed_after {problem plan} {
    lassign [cell_sums $problem [stage_cells $plan 0 hop]] fast slow
    set rows [dict get $problem measured]
    set first [lindex $rows 0]
    dict set first hold [expr {[dict get $first hold] + $fast}]
    dict set first slow_hold [expr {[dict get $first slow_hold] + $slow}]
    dict set first setup [expr {[dict get $first setup] - $slow}]
    return [lreplace $rows 0 0 $first]
}

# Padding between the margins

test setup_one_small_cell "a scan_in hop above the hold margin, short at SS, with setup for one HB1xp67 gets it" -body {
    lassign [fallback_problem setup_one_small_cell [hop_with $port_hop hold 60 slow_hold 15 setup 30]] problem plan
    set messages [fallback_messages $problem $plan]
    expect messages {[stage_cells $plan 0 hop] eq "HB1xp67_ASAP7_75t_R"} \
        "the scan_in hop has {[stage_cells $plan 0 hop]}, one HB1xp67 takes it to 35 ps at SS"
    set messages
} -result {}

test room_for_one_cell "with room for one cell the scan_in hop takes the one that reaches furthest" -body {
    lassign [fallback_problem room_for_one_cell [hop_with $port_hop hold 4 slow_hold 30] room {1 3}] problem plan
    set messages [fallback_messages $problem $plan]
    expect messages {[stage_cells $plan 0 hop] eq "HB2xp67_ASAP7_75t_R"} \
        "the scan_in hop has {[stage_cells $plan 0 hop]}, one HB2xp67 reaches 22 ps at FF"
    set messages
} -result {}

test setup_below_hold_margin "a scan_in hop below the hold margin with setup for one HB1xp67 gets it" -body {
    lassign [fallback_problem setup_below_hold_margin [hop_with $port_hop hold 4 slow_hold 30 setup 30]] problem plan
    fallback_messages $problem $plan
} -result {}

test limit_sixteen "a scan_in hop that 16 cells cannot take to a 300 ps port margin gets 16 toward it" -body {
    lassign [later_problem limit_sixteen [list [hop_with $port_hop hold 2 slow_hold 300 setup 2000] $fine_hop \
        $port_hop] port_hold_margin 300] problem plan
    set messages [fallback_messages $problem $plan]
    expect messages {[llength [stage_cells $plan 0 hop]] == 16} \
        "the scan_in hop has [llength [stage_cells $plan 0 hop]] cells, 16 HB2xp67 reach 290 ps at FF"
    set messages
} -result {}

test above_fallback_target "a scan_in hop already above the target that setup allows gets no cells" -body {
    lassign [fallback_problem above_fallback_target [hop_with $port_hop hold 30 slow_hold 30 setup 12]] problem plan
    concat [fallback_messages $problem $plan] [later_hop_messages $problem $plan 0 none]
} -result {}

test below_hold_margin_unfixed "a scan_in hop that cannot reach the hold margin is unfixed with that cause" -body {
    lassign [fallback_problem below_hold_margin_unfixed [hop_with $port_hop hold -30 slow_hold 30 setup 30]] problem plan
    concat [later_round_messages $problem $plan] [later_hop_messages $problem $plan 0 hold_and_setup] \
        [single_unfixed_messages $plan]
} -result {}

# The report's port hops section

# The scan_in row of the port hops section, or an empty dict when the section lists none
proc port_hops_row {report} {
    lassign [report_table $report "port hops"] found header rows
    if {!$found} {
        error "the report has no port hops section"
    }
    set listed [dict create]
    foreach row $rows {
        if {[lsearch -exact [dict values $row] "scan_in\[0\]"] >= 0 || [lsearch -exact [dict values $row] chain_0] >= 0} {
            set listed $row
        }
    }
    return [list $header $listed]
}

proc port_hops_messages {problem plan name reason} {
    set measured [timed_after $problem $plan]
    set report [write_report $name $problem $measured]
    lassign [port_hops_row $report] header row
    set messages {}
    set fast [lsearch -inline -regexp $header {^(?!.*slow).*hold}]
    set slow [lsearch -inline -glob $header *slow*hold*]
    set cause [lsearch -inline -regexp $header {reason|cause}]
    expect messages {$fast ne "" && $slow ne "" && $cause ne ""} \
        "the port hops section has no fast hold, slow hold or reason column: $header"
    if {[dict size $row] == 0} {
        return [concat $messages [list "the port hops section does not list the scan_in hop"]]
    }
    set timed [lindex $measured 0]
    foreach column [list $fast $slow] value [list [dict get $timed hold] [dict get $timed slow_hold]] {
        if {$column ne ""} {
            expect messages {[string is double -strict [dict get $row $column]] && [near [dict get $row $column] $value]} \
                "$column is [dict get $row $column], the last timing gives $value"
        }
    }
    if {$cause ne ""} {
        expect messages {[dict get $row $cause] eq $reason} "the reason is [dict get $row $cause], $reason expected"
    }
    return $messages
}

test report_setup "the port hops section gives a scan_in hop held by setup, with both corners" -body {
    lassign [fallback_problem report_setup [hop_with $port_hop hold 30 slow_hold 30 setup 12]] problem plan
    port_hops_messages $problem $plan report_setup setup
} -result {}

test report_no_room "the port hops section gives a scan_in hop held by room" -body {
    lassign [fallback_problem report_no_room [hop_with $port_hop hold 4 slow_hold 30] room {1 3}] problem plan
    port_hops_messages $problem $plan report_no_room no_room
} -result {}

test report_cell_limit "the port hops section gives a scan_in hop held by the cell limit" -body {
    lassign [later_problem report_cell_limit [list [hop_with $port_hop hold 2 slow_hold 300 setup 2000] $fine_hop \
        $port_hop] port_hold_margin 300] problem plan
    port_hops_messages $problem $plan report_cell_limit cell_limit
} -result {}

test report_above_port_margin "the port hops section leaves out scan_in hops at or above the port margin" -body {
    set messages {}
    foreach {name hold slow_hold} {report_above 45 50 report_at 40 40 report_at_slow 70 40} {
        lassign [fallback_problem $name [hop_with $port_hop hold $hold slow_hold $slow_hold]] problem plan
        lassign [port_hops_row [write_report $name $problem [timed_after $problem $plan]]] header row
        expect messages {[dict size $row] == 0} "$name: a scan_in hop at $hold and $slow_hold ps is listed: $row"
    }
    set messages
} -result {}

# The checks see a planted fault

test check_sees_no_cell "the fallback check rejects a scan_in hop left without the one cell setup allows" -body {
    lassign [fallback_problem planted_fallback [hop_with $port_hop hold 60 slow_hold 15 setup 30]] problem plan
    dict set plan sections delays {}
    set messages [port_fallback_messages $problem [plant_hop $plan 0 delay_cells -]]
    expr {[lsearch -glob $messages "*fewest cells for the 35 ps target are 1*"] >= 0 ? {} : [list "not seen: $messages"]}
} -result {}

test check_sees_wrong_reason "the port hops check rejects a reason other than the expected one" -body {
    lassign [fallback_problem planted_reason [hop_with $port_hop hold 30 slow_hold 30 setup 12]] problem plan
    if {[catch {port_hops_messages $problem $plan planted_reason cell_limit} messages]} {
        return {}
    }
    expr {[llength $messages] > 0 ? {} : [list "a setup-held hop passed as cell_limit"]}
} -result {}

finish_tests
