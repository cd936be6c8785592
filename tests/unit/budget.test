source [file join [file dirname [info script]] lib scan_files.tcl]

# One shift tree with an early and a late leaf 40 ps apart, both inside the port window of the domain's mean
proc budget_tree {} {
    return [list \
        [tree_row clk_root - 10 11 15 16] \
        [tree_row clk_mid clk_root 40 42 60 63] \
        [tree_row leaf_early clk_mid 80 82 120 124] \
        [tree_row leaf_late clk_mid 120 122 160 164]]
}

proc budget_timing {id leaf} {
    array set fast {leaf_early {80 82} leaf_late {120 122}}
    array set slow {leaf_early {120 124} leaf_late {160 164}}
    return [list \
        [timing_row $id fast {*}$fast($leaf) 20 10 5 $leaf] \
        [timing_row $id slow {*}$slow($leaf) 32 14 3 $leaf]]
}

# Six flops on one line. The hop from early_1 into late_2 misses hold by some 25 ps and needs two delay cells.
# Swapping that pair removes both cells for 4 um of wire, 4% of the chain, so only a cap of 4% or more lets
# the search take it. Every other order is longer still.
proc budget_problem {args} {
    set places {
        late_0  leaf_late  20
        late_1  leaf_late  35
        early_1 leaf_early 49
        late_2  leaf_late  51
        early_2 leaf_early 65
        early_3 leaf_early 80
    }
    set elements {}
    set timing {}
    set id 0
    foreach {name leaf x} $places {
        lappend elements [flop_element $id ${name}_reg $x 50 core rise]
        lappend timing {*}[budget_timing $id $leaf]
        incr id
    }
    return [refine_problem_base 1 $elements [list [chain_row 0 {0 1 2 3 4 5}]] $timing [budget_tree] {*}$args]
}

# Chain length as the budget counts it, port hops included, with no obstacles in these problems
proc chain_length {problem elements scan_in scan_out} {
    set index [element_index $problem]
    set ports [dict create]
    foreach port [dict get $problem ports] {
        dict set ports [dict get $port name] [list [dict get $port x] [dict get $port y]]
    }
    lassign [dict get $ports $scan_in] x y
    set length 0.0
    foreach id $elements {
        set element [dict get $index $id]
        set length [expr {$length + abs([dict get $element entry_x] - $x) + abs([dict get $element entry_y] - $y)}]
        set x [dict get $element exit_x]
        set y [dict get $element exit_y]
    }
    lassign [dict get $ports $scan_out] out_x out_y
    return [expr {$length + abs($out_x - $x) + abs($out_y - $y)}]
}

proc present_lengths {problem} {
    set lengths [dict create]
    foreach chain [dict get $problem chains] {
        dict set lengths [dict get $chain scan_in] [chain_length $problem [chain_ids $chain] \
            [dict get $chain scan_in] [dict get $chain scan_out]]
    }
    return $lengths
}

proc planned_length {plan name} {
    set length 0.0
    foreach hop [plan_hops $plan $name] {
        set length [expr {$length + [dict get $hop length]}]
    }
    return $length
}

proc budget_row {plan name} {
    foreach row [section_rows $plan budget] {
        if {[dict get $row chain] eq $name} {
            return $row
        }
    }
    return ""
}

proc delay_cell_count {plan} {
    set count 0
    foreach hop [section_rows $plan hops] {
        incr count [llength [cell_list [dict get $hop delay_cells]]]
    }
    return $count
}

# Every chain within its cap, and a [budget] row that agrees with the problem and the plan
proc budget_messages {problem plan} {
    set messages {}
    set growth [expr {[dict exists $problem design max_wirelength_growth] ?
        [design_value $problem max_wirelength_growth] : 0.02}]
    set present [present_lengths $problem]
    foreach chain [plan_chains $plan] {
        set name [dict get $chain chain]
        set before [dict get $present [dict get $chain scan_in]]
        set cap [expr {(1 + $growth) * $before}]
        set after [chain_length $problem [chain_ids $chain] [dict get $chain scan_in] [dict get $chain scan_out]]
        expect messages {$after <= $cap + 0.01} \
            [format "%s: %.2f um, above its cap of %.2f um (present %.2f um)" $name $after $cap $before]
        expect messages {[near [planned_length $plan $name] $after]} \
            [format "%s: hop lengths add up to %.2f um, the order measures %.2f um" $name [planned_length $plan $name] $after]

        set row [budget_row $plan $name]
        if {$row eq ""} {
            lappend messages "$name: no \[budget\] row"
            continue
        }
        expect messages {[near [dict get $row present] $before]} \
            "$name: budget present [dict get $row present], the present order measures $before"
        expect messages {[near [dict get $row cap] $cap]} "$name: budget cap [dict get $row cap], expected $cap"
        expect messages {[near [dict get $row length] $after]} \
            "$name: budget length [dict get $row length], the planned order measures $after"
        expect messages {[string is integer -strict [dict get $row refused]] && [dict get $row refused] >= 0} \
            "$name: budget refused [dict get $row refused] is not a count"
    }
    return $messages
}

# The wirelength budget section of a report, as a dict of chain to its fields
proc report_budget {path} {
    set rows [dict create]
    set inside 0
    foreach line [split [read_text $path] "\n"] {
        if {[string tolower [string trim $line]] eq "wirelength budget"} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[string trim $line] eq ""} {
            if {[dict size $rows] > 0} {
                break
            }
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[string match chain_* [lindex $fields 0]]} {
            dict set rows [lindex $fields 0] $fields
        }
    }
    return $rows
}

proc budget_report {name} {
    set report [work_file $name.report]
    lassign [run_core report [work_file $name.problem] [work_file $name.plan] $report] status output
    if {$status != 0} {
        error "scan_plan report $name exited $status: $output"
    }
    return [report_budget $report]
}

# The search left to itself

test budget_free_search_grows "with a loose cap the search swaps the pair, so the test chain can exceed 2%" -body {
    set problem [budget_problem max_wirelength_growth 1]
    set plan [solve budget_free_search_grows $problem]
    set messages [concat [refine_messages $problem $plan] [budget_messages $problem $plan]]
    set before [dict get [present_lengths $problem] {scan_in[0]}]
    set after [planned_length $plan chain_0]
    expect messages {$after > 1.02 * $before + 0.01} \
        [format "free search planned %.2f um from %.2f um, within 2%%, so the capped tests prove nothing" $after $before]
    expect messages {[delay_cell_count $plan] == 0} "free search still plans [delay_cell_count $plan] delay cells"
    set messages
} -result {}

# Under the cap

test budget_default_cap "the default cap keeps the chain within 2% and its cells on the pair" -body {
    set problem [budget_problem]
    set plan [solve budget_default_cap $problem]
    set messages [concat [refine_messages $problem $plan] [budget_messages $problem $plan]]
    set hop [hop_at $plan chain_0 3]
    expect messages {[dict get $hop from] == 2 && [dict get $hop to] == 3} \
        "hop 3 runs [dict get $hop from] to [dict get $hop to], the pair was reordered"
    expect messages {[llength [cell_list [dict get $hop delay_cells]]] == 2} \
        "pair hop has delay cells [dict get $hop delay_cells], expected two"
    set row [budget_row $plan chain_0]
    if {$row ne ""} {
        expect messages {[dict get $row refused] >= 1} "the cap refused no step, although the swap is cheaper"
    }
    set messages
} -result {}

test budget_keeps_present_order "a chain with no cheaper order within its cap keeps its present order" -body {
    set problem [budget_problem max_wirelength_growth 0.03]
    set plan [solve budget_keeps_present_order $problem]
    set messages [concat [refine_messages $problem $plan] [budget_messages $problem $plan]]
    set order [chain_ids [lindex [plan_chains $plan] 0]]
    expect messages {$order eq {0 1 2 3 4 5}} "present order 0 1 2 3 4 5 became $order"
    set hop [hop_at $plan chain_0 3]
    expect messages {[dict get $hop status] eq "delay" && [dict get $hop hold] >= 0} \
        "pair hop status [dict get $hop status] hold [dict get $hop hold], expected fixed by delay cells"
    set messages
} -result {}

test budget_zero_growth "with no growth allowed the cap is the present length and the order stands" -body {
    set problem [budget_problem max_wirelength_growth 0]
    set plan [solve budget_zero_growth $problem]
    set messages [concat [refine_messages $problem $plan] [budget_messages $problem $plan]]
    set order [chain_ids [lindex [plan_chains $plan] 0]]
    expect messages {$order eq {0 1 2 3 4 5}} "present order 0 1 2 3 4 5 became $order"
    set row [budget_row $plan chain_0]
    if {$row ne ""} {
        expect messages {[near [dict get $row cap] [dict get $row present]]} \
            "cap [dict get $row cap] differs from present [dict get $row present] at zero growth"
    }
    set messages
} -result {}

# A present order that breaks the order rules cannot stand, so the shortest legal order is taken above the cap.
# Here that is the falling flop first, then the rising ones west to east.
test budget_illegal_present_order "a present order with a rising-to-falling hop gives way to the shortest legal one" -body {
    set elements [list \
        [flop_element 0 rise_reg_0 20 50 core rise] \
        [flop_element 1 fall_reg_0 50 50 core fall] \
        [flop_element 2 rise_reg_1 80 50 core rise]]
    set timing {}
    foreach id {0 1 2} {
        lappend timing {*}[budget_timing $id leaf_early]
    }
    set problem [refine_problem_base 1 $elements [list [chain_row 0 {0 1 2}]] $timing [budget_tree]]
    set plan [solve budget_illegal_present_order $problem]
    set messages [refine_messages $problem $plan]
    set order [chain_ids [lindex [plan_chains $plan] 0]]
    expect messages {$order eq {1 0 2}} "order $order, the shortest legal order is 1 0 2"
    set row [budget_row $plan chain_0]
    if {$row eq ""} {
        lappend messages "chain_0: no \[budget\] row"
    } else {
        expect messages {[near [dict get $row present] 100] && [near [dict get $row length] 160]} \
            "budget row present [dict get $row present] length [dict get $row length], expected 100 and 160"
    }
    set rows [budget_report budget_illegal_present_order]
    expect messages {[dict exists $rows chain_0] && "above" in [dict get $rows chain_0]} \
        "report does not give chain_0 as above its cap: $rows"
    set messages
} -result {}

test budget_report_held "the report gives the chain's present length, cap, new length and the state held" -body {
    set problem [budget_problem]
    set plan [solve budget_report_held $problem]
    set rows [budget_report budget_report_held]
    set messages {}
    if {![dict exists $rows chain_0]} {
        return [list "report has no wirelength budget row for chain_0: $rows"]
    }
    set fields [dict get $rows chain_0]
    set row [budget_row $plan chain_0]
    expect messages {"held" in $fields} "chain_0 state is not held: $fields"
    set numbers [lmap field $fields {expr {[string is double -strict $field] ? $field : [continue]}}]
    if {$row ne ""} {
        foreach column {present cap length} {
            set value [dict get $row $column]
            set found 0
            foreach number $numbers {
                if {[near $number $value 0.06]} {
                    set found 1
                }
            }
            expect messages {$found} "report row gives no $column of $value: $fields"
        }
    }
    set messages
} -result {}

test budget_report_free "a chain the cap never held is reported free" -body {
    set problem [budget_problem max_wirelength_growth 1]
    solve budget_report_free $problem
    set rows [budget_report budget_report_free]
    if {![dict exists $rows chain_0]} {
        return [list "report has no wirelength budget row for chain_0: $rows"]
    }
    set fields [dict get $rows chain_0]
    expr {"free" in $fields ? {} : [list "chain_0 state is not free: $fields"]}
} -result {}

# Bad values stop the core

test budget_negative_growth "a negative growth is an input error naming the key" -body {
    plan_error budget_negative_growth [budget_problem max_wirelength_growth -0.1] {max_wirelength_growth}
} -result {}

test budget_growth_not_a_number "a growth that is not a number is an input error" -body {
    plan_error budget_growth_not_a_number [budget_problem max_wirelength_growth two_percent] \
        {max_wirelength_growth two_percent}
} -result {}

test budget_growth_not_finite "a growth that is not finite is an input error" -body {
    set messages {}
    foreach value {inf nan} {
        lappend messages {*}[plan_error budget_growth_$value [budget_problem max_wirelength_growth $value] \
            [list max_wirelength_growth $value]]
    }
    set messages
} -result {}

# The checks see a planted fault

test budget_check_sees_long_chain "the budget check rejects the pair swapped under the default cap" -body {
    set problem [budget_problem]
    set plan [solve budget_check_long $problem]
    set path [work_file budget_check_long.plan]
    edit_plan_chains $problem $plan $path {chain_0 {0 1 3 2 4 5}}
    set messages [budget_messages $problem [read_sections $path]]
    expr {[lsearch -glob $messages "*above its cap*"] >= 0 ? {} : [list "no cap message in: $messages"]}
} -result {}

finish_tests
