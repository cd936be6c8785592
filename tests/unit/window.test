source [file join [file dirname [info script]] lib scan_files.tcl]

# Early and late arrivals are equal here, so the domain mean has one value per corner
proc window_tree {} {
    return [list \
        [tree_row core_root - 10 10 15 15] \
        [tree_row core_early core_root 100 100 160 160] \
        [tree_row core_late core_root 220 220 300 300]]
}

proc window_timing {id leaf} {
    array set fast {core_early 100 core_late 220}
    array set slow {core_early 160 core_late 300}
    return [list \
        [timing_row $id fast $fast($leaf) $fast($leaf) 20 10 5 $leaf] \
        [timing_row $id slow $slow($leaf) $slow($leaf) 32 14 3 $leaf]]
}

proc window_problem {chains elements chain_rows leaves} {
    set timing {}
    foreach element $elements {
        lappend timing {*}[window_timing [dict get $element id] [dict get $leaves [dict get $element id]]]
    }
    return [refine_problem_base $chains $elements $chain_rows $timing [window_tree]]
}

proc domain_mean {problem domain corner} {
    set total 0.0
    set count 0
    foreach element [dict get $problem elements] {
        if {[dict get $element entry_domain] eq $domain} {
            set total [expr {$total + [dict get [timing_of $problem [dict get $element id] $corner] entry_early]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

proc in_window {problem id side} {
    set window [design_value $problem port_window]
    foreach corner {fast slow} {
        set mean [domain_mean $problem core $corner]
        set arrival [dict get [timing_of $problem $id $corner] ${side}_early]
        if {abs($arrival - $mean) > $window} {
            return 0
        }
    }
    return 1
}

# Heads and tails inside the window

test late_flop_kept_inside "a flop on a late leaf is neither head nor tail" -body {
    set elements {}
    set leaves {}
    foreach id {0 1 2 3 4} x {10 30 50 70 90} {
        lappend elements [flop_element $id window_reg_$id $x 50 core rise]
        dict set leaves $id [expr {$id == 2 ? "core_late" : "core_early"}]
    }
    set problem [window_problem 1 $elements [list [chain_row 0 {0 1 2 3 4}]] $leaves]
    set plan [solve late_flop_kept_inside $problem]
    set messages [refine_messages $problem $plan]
    set ids [chain_ids [lindex [plan_chains $plan] 0]]
    expect messages {![in_window $problem 2 entry]} "test needs element 2 outside the window"
    expect messages {[in_window $problem [lindex $ids 0] entry]} "head [lindex $ids 0] is outside the window"
    expect messages {[in_window $problem [lindex $ids end] exit]} "tail [lindex $ids end] is outside the window"
    foreach row [section_rows $plan unfixed] {
        expect messages {[dict get $row cause] ne "port_window"} "port_window reported though the window holds flops"
    }
    set messages
} -result {}

test two_late_flops "two late flops on two chains stay inside" -body {
    set elements {}
    set leaves {}
    for {set id 0} {$id < 10} {incr id} {
        lappend elements [flop_element $id window_reg_$id [expr {5 + 10 * $id}] [expr {$id < 5 ? 25 : 75}] core rise]
        dict set leaves $id [expr {$id in {0 9} ? "core_late" : "core_early"}]
    }
    set problem [window_problem 2 $elements [list [chain_row 0 {0 1 2 3 4}] [chain_row 1 {5 6 7 8 9}]] $leaves]
    set plan [solve two_late_flops $problem]
    set messages [refine_messages $problem $plan]
    foreach chain [plan_chains $plan] {
        set ids [chain_ids $chain]
        expect messages {[in_window $problem [lindex $ids 0] entry]} "[dict get $chain chain]: head outside the window"
        expect messages {[in_window $problem [lindex $ids end] exit]} "[dict get $chain chain]: tail outside the window"
    }
    set messages
} -result {}

# No element inside the window

test window_empty_reported "a chain with no flop inside the window is reported" -body {
    set elements {}
    set leaves {}
    for {set id 0} {$id < 6} {incr id} {
        lappend elements [flop_element $id window_reg_$id [expr {10 + 15 * $id}] 50 core rise]
        dict set leaves $id [expr {$id < 3 ? "core_early" : "core_late"}]
    }
    set problem [window_problem 2 $elements [list [chain_row 0 {0 1 2}] [chain_row 1 {3 4 5}]] $leaves]
    set plan [solve window_empty_reported $problem]
    set messages [refine_messages $problem $plan]
    for {set id 0} {$id < 6} {incr id} {
        expect messages {![in_window $problem $id entry]} "test needs element $id outside the window"
    }
    foreach chain [plan_chains $plan] {
        set ids [chain_ids $chain]
        set reported 0
        foreach row [section_rows $plan unfixed] {
            if {[dict get $row cause] eq "port_window" &&
                ([dict get $row chain] eq [dict get $chain chain] || [dict get $row object] in $ids)} {
                set reported 1
            }
        }
        expect messages {$reported} "[dict get $chain chain]: no port_window row in \[unfixed\]"
    }
    set messages
} -result {}

finish_tests
