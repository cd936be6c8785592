# Problem, plan, trace and SCANDEF helpers for the unit tests

package require Tcl 8.6
package require tcltest 2.5
namespace import ::tcltest::test

# Arguments are the scan_plan executable and a scratch folder
if {[llength $argv] < 2} {
    puts stderr "usage: tclsh [info script] SCAN_PLAN WORK_DIR"
    exit 2
}
set scan_plan_exe [file normalize [lindex $argv 0]]
set work_dir [file normalize [lindex $argv 1]]
file delete -force $work_dir
file mkdir $work_dir
set argv {}
tcltest::configure -verbose {pass error}

# Column lists, in the order the formats give them
array set columns {
    ports        {name direction pair x y delay_min delay_max}
    obstacles    {name llx lly urx ury}
    elements     {id members rigid entry_term exit_term entry_x entry_y exit_x exit_y
                  entry_domain entry_edge exit_domain exit_edge dont_touch_net}
    chains       {chain scan_in scan_out elements}
    timing       {element corner entry_early entry_late exit_early exit_late clock_to_q setup hold
                  entry_leaf exit_leaf}
    clock_tree   {node parent fast_early fast_late slow_early slow_late}
    room         {element free_sites}
    delay_cells  {cell edge fast slow sites}
    lockup_cells {cell edge fast slow sites}
    measured     {chain position hold slow_hold setup cross_hold slow_cross_hold latch_hold latch_slow_hold
                  latch_setup}
    trace        {scan_in position instance cell role edge domain}
    scannable    {instance edge domain}
}

set section_order {design ports obstacles elements chains timing clock_tree room delay_cells lockup_cells measured}

proc work_file {name} {
    return [file join $::work_dir $name]
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Writing section files

proc write_sections {path format sections} {
    set out [open $path w]
    puts $out "$format\t1"
    foreach name $::section_order {
        if {![dict exists $sections $name]} {
            continue
        }
        puts $out "\[$name\]"
        if {$name eq "design"} {
            puts $out "key\tvalue"
            dict for {key value} [dict get $sections design] {
                puts $out "$key\t$value"
            }
            continue
        }
        puts $out [join $::columns($name) "\t"]
        foreach row [dict get $sections $name] {
            set cells {}
            foreach column $::columns($name) {
                if {$name eq "measured" && $column ni {chain position hold setup} && ![dict exists $row $column]} {
                    lappend cells -
                    continue
                }
                lappend cells [dict get $row $column]
            }
            puts $out [join $cells "\t"]
        }
    }
    close $out
}

proc write_problem {path problem} {
    write_sections $path ladysmith_scan_problem $problem
}

proc write_trace {path chains scannable} {
    set out [open $path w]
    puts $out "ladysmith_scan_trace\t1"
    puts $out {[trace]}
    puts $out [join $::columns(trace) "\t"]
    foreach chain $chains {
        set position 0
        foreach item [dict get $chain items] {
            lassign $item instance cell role edge domain
            puts $out [join [list [dict get $chain scan_in] $position $instance $cell $role $edge $domain] "\t"]
            incr position
        }
        if {[dict get $chain scan_out] ne ""} {
            puts $out [join [list [dict get $chain scan_in] $position - [dict get $chain scan_out] end - -] "\t"]
        }
    }
    puts $out {[scannable]}
    puts $out [join $::columns(scannable) "\t"]
    foreach row $scannable {
        puts $out [join $row "\t"]
    }
    close $out
}

# Reading section files

# Returns a dict: format, version, and sections {name {row dicts}}.
proc read_sections {path} {
    set in [open $path r]
    set lines [split [read $in] "\n"]
    close $in
    lassign [split [lindex $lines 0] "\t"] format version
    set sections [dict create]
    set section ""
    set header {}
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^\[(.+)\]$} $line -> name]} {
            set section $name
            set header {}
            dict set sections $section {}
            continue
        }
        set cells [split $line "\t"]
        if {$header eq ""} {
            set header $cells
            continue
        }
        if {[llength $cells] != [llength $header]} {
            error "$path: row of section $section has [llength $cells] columns, header has [llength $header]: $line"
        }
        set row [dict create]
        foreach column $header cell $cells {
            dict set row $column $cell
        }
        dict lappend sections $section $row
    }
    return [dict create format $format version $version sections $sections]
}

proc section_rows {file name} {
    set sections [dict get $file sections]
    if {![dict exists $sections $name]} {
        return {}
    }
    return [dict get $sections $name]
}

proc design_value {problem key} {
    return [dict get $problem design $key]
}

# Running the core

# Exit status and the merged stdout and stderr
proc run_core {args} {
    set status 0
    if {[catch {exec $::scan_plan_exe {*}$args 2>@1} output options]} {
        set code [lindex [dict get $options -errorcode] 0]
        if {$code eq "CHILDSTATUS"} {
            set status [lindex [dict get $options -errorcode] 2]
        } else {
            set status "$code: $output"
        }
    }
    return [list $status $output]
}

# A non-zero exit is a test error here
proc solve {name problem} {
    set problem_path [work_file $name.problem]
    set plan_path [work_file $name.plan]
    write_problem $problem_path $problem
    lassign [run_core plan $problem_path $plan_path] status output
    if {$status != 0} {
        error "scan_plan plan $name exited $status: $output"
    }
    set plan [read_sections $plan_path]
    if {[dict get $plan format] ne "ladysmith_scan_plan" || [dict get $plan version] ne "1"} {
        error "$plan_path: first line is not ladysmith_scan_plan 1"
    }
    return $plan
}

# Building problems

proc design_section {block pass chains args} {
    return [dict create block $block pass $pass chains $chains {*}$args seed 1]
}

# A pair of scan ports per chain, inputs on the west edge, outputs on the east edge
proc port_rows {count {height 100} {width 100} {delay_min 0} {delay_max 0}} {
    set rows {}
    for {set pair 0} {$pair < $count} {incr pair} {
        set y [expr {($pair + 0.5) * $height / $count}]
        lappend rows [dict create name "scan_in\[$pair\]" direction in pair $pair x 0 y $y \
            delay_min $delay_min delay_max $delay_max]
        lappend rows [dict create name "scan_out\[$pair\]" direction out pair $pair x $width y $y \
            delay_min $delay_min delay_max $delay_max]
    }
    return $rows
}

proc flop_element {id name x y domain edge {rigid -} {dont_touch 0}} {
    return [dict create id $id members $name rigid $rigid entry_term SI exit_term QN \
        entry_x $x entry_y $y exit_x $x exit_y $y \
        entry_domain $domain entry_edge $edge exit_domain $domain exit_edge $edge \
        dont_touch_net $dont_touch]
}

proc segment_element {id members reason x y entry_domain entry_edge exit_domain exit_edge} {
    return [dict create id $id members [join $members ,] rigid $reason entry_term SI exit_term QN \
        entry_x $x entry_y $y exit_x [expr {$x + 1.08 * ([llength $members] - 1)}] exit_y $y \
        entry_domain $entry_domain entry_edge $entry_edge exit_domain $exit_domain exit_edge $exit_edge \
        dont_touch_net 0]
}

# Flops scattered over a square, one domain and edge per entry of mix {domain edge count ...}
proc scattered_elements {mix {size 100} {seed 7}} {
    expr {srand($seed)}
    set elements {}
    set id 0
    foreach {domain edge count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set x [format %.3f [expr {1 + rand() * ($size - 2)}]]
            set y [format %.3f [expr {1 + rand() * ($size - 2)}]]
            lappend elements [flop_element $id "${domain}_${edge}_reg_$index" $x $y $domain $edge]
            incr id
        }
    }
    return $elements
}

proc form_problem {chains elements {extra {}}} {
    return [dict create \
        design [design_section unit form $chains {*}$extra] \
        ports [port_rows $chains] \
        elements $elements]
}

# Refine defaults, with a period slow enough that setup binds only where a test wants it
proc refine_design {chains args} {
    return [design_section unit refine $chains period 1000 hold_margin 0 setup_margin 0 \
        port_window 30 max_displacement 10 wire_r 20 wire_c 0.2 pin_c 0.6 drive_r 500 \
        net_derate_early 0.95 net_derate_late 1.05 delay_cell_cost 5 {*}$args]
}

proc timing_row {element corner early late clock_to_q setup hold leaf} {
    return [dict create element $element corner $corner entry_early $early entry_late $late \
        exit_early $early exit_late $late clock_to_q $clock_to_q setup $setup hold $hold \
        entry_leaf $leaf exit_leaf $leaf]
}

proc tree_row {node parent fast_early fast_late slow_early slow_late} {
    return [dict create node $node parent $parent fast_early $fast_early fast_late $fast_late \
        slow_early $slow_early slow_late $slow_late]
}

proc standard_delay_cells {} {
    return [list \
        [dict create cell HB1xp67_ASAP7_75t_R edge - fast 12 slow 20 sites 2] \
        [dict create cell HB2xp67_ASAP7_75t_R edge - fast 18 slow 30 sites 3]]
}

proc standard_lockup_cells {} {
    return [list \
        [dict create cell DLLx1_ASAP7_75t_R edge rise fast 25 slow 40 sites 6] \
        [dict create cell DHLx1_ASAP7_75t_R edge fall fast 27 slow 42 sites 6]]
}

proc room_rows {elements free_sites} {
    set rows {}
    foreach element $elements {
        lappend rows [dict create element [dict get $element id] free_sites $free_sites]
    }
    return $rows
}

# Plan queries

proc plan_chains {plan} {
    return [section_rows $plan chains]
}

proc chain_ids {chain} {
    return [split [dict get $chain elements] ,]
}

proc element_index {problem} {
    set index [dict create]
    foreach element [dict get $problem elements] {
        dict set index [dict get $element id] $element
    }
    return $index
}

proc element_members {element} {
    return [split [dict get $element members] ,]
}

# The flops of a plan chain in shift order
proc chain_flops {problem chain} {
    set index [element_index $problem]
    set flops {}
    foreach id [chain_ids $chain] {
        lappend flops {*}[element_members [dict get $index $id]]
    }
    return $flops
}

proc plan_hops {plan chain_name} {
    set hops {}
    foreach hop [section_rows $plan hops] {
        if {[dict get $hop chain] eq $chain_name} {
            lappend hops $hop
        }
    }
    return [lsort -command {apply {{a b} {expr {[dict get $a position] - [dict get $b position]}}}} $hops]
}

proc hop_at {plan chain_name position} {
    foreach hop [section_rows $plan hops] {
        if {[dict get $hop chain] eq $chain_name && [dict get $hop position] == $position} {
            return $hop
        }
    }
    error "plan has no hop $chain_name $position"
}

# Flop-level view of the problem, for traces and SCANDEF checks

proc flop_cell {edge} {
    return [expr {$edge eq "rise" ? "SDFHx1_ASAP7_75t_R" : "SDFLx1_ASAP7_75t_R"}]
}

# Edge, domain and element of every flop. Inner segment members take the entry's domain and edge,
# and only the last member takes the exit's.
proc flop_index {problem} {
    set index [dict create]
    foreach element [dict get $problem elements] {
        set members [element_members $element]
        set last [expr {[llength $members] - 1}]
        set position 0
        foreach flop $members {
            if {$position == $last} {
                set edge [dict get $element exit_edge]
                set domain [dict get $element exit_domain]
            } else {
                set edge [dict get $element entry_edge]
                set domain [dict get $element entry_domain]
            }
            dict set index $flop [dict create edge $edge domain $domain element [dict get $element id]]
            incr position
        }
    }
    return $index
}

# Trace chains from a plan: flops in plan order, and latches on their hops
proc plan_trace_chains {problem plan} {
    set flops [flop_index $problem]
    set index [element_index $problem]
    set latch_at [dict create]
    foreach latch [section_rows $plan lockups] {
        dict set latch_at [dict get $latch chain],[dict get $latch position] $latch
    }
    set chains {}
    foreach chain [plan_chains $plan] {
        set items {}
        set position 1
        foreach id [chain_ids $chain] {
            foreach flop [element_members [dict get $index $id]] {
                set info [dict get $flops $flop]
                lappend items [list $flop [flop_cell [dict get $info edge]] flop \
                    [dict get $info edge] [dict get $info domain]]
            }
            set key [dict get $chain chain],$position
            if {[dict exists $latch_at $key]} {
                set latch [dict get $latch_at $key]
                set launch [dict get $flops [dict get $latch clock_from]]
                lappend items [list [dict get $latch name] [dict get $latch cell] lockup \
                    [dict get $launch edge] [dict get $launch domain]]
            }
            incr position
        }
        lappend chains [dict create scan_in [dict get $chain scan_in] scan_out [dict get $chain scan_out] \
            items $items]
    }
    return $chains
}

proc scannable_rows {problem} {
    set rows {}
    dict for {flop info} [flop_index $problem] {
        lappend rows [list $flop [dict get $info edge] [dict get $info domain]]
    }
    return $rows
}

source [file join [file dirname [info script]] scandef.tcl]

# Assertions collect messages, and a test body passes when it returns none

proc expect {messages_var condition message} {
    upvar 1 $messages_var messages
    if {![uplevel 1 [list expr $condition]]} {
        lappend messages $message
    }
}

proc near {a b {tolerance 0.01}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc finish_tests {} {
    set failed $::tcltest::numTests(Failed)
    set total $::tcltest::numTests(Total)
    tcltest::cleanupTests
    if {$total == 0} {
        puts stderr "no test ran"
        exit 1
    }
    exit [expr {$failed > 0 ? 1 : 0}]
}

# Structure rules every plan must meet

proc edge_letter {edge} {
    return [string index $edge 0]
}

proc structure_messages {problem plan} {
    set messages {}
    set index [element_index $problem]
    set flops [flop_index $problem]
    set chains [plan_chains $plan]
    set chain_count [design_value $problem chains]

    # chain count and ports
    expect messages {[llength $chains] == $chain_count} \
        "plan has [llength $chains] chains, problem asks for $chain_count"
    set pair_of [dict create]
    foreach port [dict get $problem ports] {
        dict set pair_of [dict get $port name] [dict get $port pair]
    }
    set used_pairs {}
    foreach chain $chains {
        set scan_in [dict get $chain scan_in]
        set scan_out [dict get $chain scan_out]
        if {![dict exists $pair_of $scan_in] || ![dict exists $pair_of $scan_out]} {
            lappend messages "[dict get $chain chain]: unknown ports $scan_in $scan_out"
            continue
        }
        expect messages {[dict get $pair_of $scan_in] == [dict get $pair_of $scan_out]} \
            "[dict get $chain chain]: $scan_in and $scan_out are not one pair"
        expect messages {[dict get $pair_of $scan_in] ni $used_pairs} \
            "[dict get $chain chain]: pair of $scan_in used twice"
        lappend used_pairs [dict get $pair_of $scan_in]
    }

    # every element exactly once
    set seen [dict create]
    foreach chain $chains {
        foreach id [chain_ids $chain] {
            if {![dict exists $index $id]} {
                lappend messages "[dict get $chain chain]: unknown element $id"
                continue
            }
            dict incr seen $id
        }
    }
    dict for {id element} $index {
        set count [expr {[dict exists $seen $id] ? [dict get $seen $id] : 0}]
        expect messages {$count == 1} "element $id ([dict get $element members]) appears $count times"
    }

    # lengths and balance
    set lengths {}
    foreach chain $chains {
        set length [llength [chain_flops $problem $chain]]
        expect messages {[dict get $chain length] == $length} \
            "[dict get $chain chain]: length column [dict get $chain length], flops $length"
        lappend lengths $length
    }
    if {[llength $lengths] > 0} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        expect messages {$longest - $shortest <= 1} "chain lengths $lengths differ by more than one"
    }

    # order rules, flop by flop
    foreach chain $chains {
        set name [dict get $chain chain]
        set classes {}
        set previous ""
        foreach flop [chain_flops $problem $chain] {
            set info [dict get $flops $flop]
            set class [list [dict get $info edge] [dict get $info domain]]
            if {$previous ne "" && [lindex $previous 0] eq "rise" && [lindex $class 0] eq "fall"} {
                lappend messages "$name: rising-to-falling hop into $flop"
            }
            if {$class ne [lindex $classes end]} {
                if {$class in $classes} {
                    lappend messages "$name: run $class is split (at $flop)"
                }
                lappend classes $class
            }
            set previous $class
        }
        set half_cycle 0
        foreach id [chain_ids $chain] {
            set element [dict get $index $id]
            if {[dict get $element entry_edge] eq "fall" && [dict get $element exit_edge] eq "rise"} {
                incr half_cycle
            }
        }
        expect messages {$half_cycle <= 1} "$name: $half_cycle falling-entry rising-exit segments"
    }

    # hops
    foreach chain $chains {
        set name [dict get $chain chain]
        set ids [chain_ids $chain]
        set hops [plan_hops $plan $name]
        set expected_count [expr {[llength $ids] + 1}]
        if {[llength $hops] != $expected_count} {
            lappend messages "$name: [llength $hops] hops, expected $expected_count"
            continue
        }
        set ends [list [dict get $chain scan_in] {*}$ids [dict get $chain scan_out]]
        for {set position 0} {$position < $expected_count} {incr position} {
            set hop [lindex $hops $position]
            set from [lindex $ends $position]
            set to [lindex $ends $position+1]
            expect messages {[dict get $hop position] == $position} "$name: hop positions not 0..n"
            expect messages {[dict get $hop from] eq $from && [dict get $hop to] eq $to} \
                "$name hop $position: from [dict get $hop from] to [dict get $hop to], chain says $from to $to"
            if {$position == 0} {
                set edges in
            } elseif {$position == $expected_count - 1} {
                set edges out
            } else {
                set edges [edge_letter [dict get $index $from exit_edge]][edge_letter [dict get $index $to entry_edge]]
            }
            expect messages {[dict get $hop edges] eq $edges} \
                "$name hop $position: edges [dict get $hop edges], elements give $edges"
            expect messages {[dict get $hop edges] ne "rf"} "$name hop $position: rising-to-falling hop"
        }
    }
    return $messages
}

# Domains that share a chain
proc chain_domains {problem chain} {
    set flops [flop_index $problem]
    set domains {}
    foreach flop [chain_flops $problem $chain] {
        set domain [dict get $flops $flop domain]
        if {$domain ni $domains} {
            lappend domains $domain
        }
    }
    return $domains
}

# Hop timing model, computed from the problem alone

proc timing_of {problem id corner} {
    foreach row [dict get $problem timing] {
        if {[dict get $row element] == $id && [dict get $row corner] eq $corner} {
            return $row
        }
    }
    error "problem has no timing for element $id at $corner"
}

proc tree_node {problem node} {
    foreach row [dict get $problem clock_tree] {
        if {[dict get $row node] eq $node} {
            return $row
        }
    }
    error "clock tree has no node $node"
}

proc tree_ancestors {problem node} {
    set path {}
    while {$node ne "-"} {
        lappend path $node
        set node [dict get [tree_node $problem $node] parent]
    }
    return $path
}

# Lowest common node of two leaves, or "" when they share none
proc common_node {problem leaf_a leaf_b} {
    set above_a [tree_ancestors $problem $leaf_a]
    foreach node [tree_ancestors $problem $leaf_b] {
        if {$node in $above_a} {
            return $node
        }
    }
    return ""
}

proc path_credit {problem leaf_a leaf_b corner} {
    set node [common_node $problem $leaf_a $leaf_b]
    if {$node eq ""} {
        return 0.0
    }
    set row [tree_node $problem $node]
    return [expr {[dict get $row ${corner}_late] - [dict get $row ${corner}_early]}]
}

proc wire_delay {problem length corner} {
    set design [dict get $problem design]
    set derate [dict get $design [expr {$corner eq "fast" ? "net_derate_early" : "net_derate_late"}]]
    set r [dict get $design wire_r]
    set c [dict get $design wire_c]
    set pin [dict get $design pin_c]
    set drive [dict get $design drive_r]
    return [expr {$derate * 1e-3 * ($drive * $c * $length + $r * $length * ($c * $length / 2.0 + $pin))}]
}

proc cell_row {problem section master} {
    foreach row [dict get $problem $section] {
        if {[dict get $row cell] eq $master} {
            return $row
        }
    }
    error "problem lists no $section master $master"
}

# Predicted hold and setup of an element-to-element hop, with an optional latch master and delay cells.
# The wire length is taken without obstacles.
proc model_slacks {problem from to {latch ""} {cells {}}} {
    set index [element_index $problem]
    set a [dict get $index $from]
    set b [dict get $index $to]
    set period [design_value $problem period]
    set edges [edge_letter [dict get $a exit_edge]][edge_letter [dict get $b entry_edge]]
    switch -- $edges {
        rr - ff {
            set hold_edge 0.0
            set setup_edge $period
        }
        fr {
            set hold_edge [expr {$period / 2.0}]
            set setup_edge [expr {$period / 2.0}]
        }
        default {
            error "no model for a $edges hop"
        }
    }
    set length [expr {abs([dict get $a exit_x] - [dict get $b entry_x]) + abs([dict get $a exit_y] - [dict get $b entry_y])}]
    set a_fast [timing_of $problem $from fast]
    set a_slow [timing_of $problem $from slow]
    set b_fast [timing_of $problem $to fast]
    set b_slow [timing_of $problem $to slow]
    set clock_to_q_fast [dict get $a_fast clock_to_q]
    set clock_to_q_slow [dict get $a_slow clock_to_q]
    if {$latch ne ""} {
        set hold_edge [expr {$period / 2.0}]
        set setup_edge [expr {$period / 2.0}]
        set clock_to_q_fast [dict get [cell_row $problem lockup_cells $latch] fast]
        set clock_to_q_slow [dict get [cell_row $problem lockup_cells $latch] slow]
    }
    set added_fast 0.0
    set added_slow 0.0
    foreach cell $cells {
        set added_fast [expr {$added_fast + [dict get [cell_row $problem delay_cells $cell] fast]}]
        set added_slow [expr {$added_slow + [dict get [cell_row $problem delay_cells $cell] slow]}]
    }
    set credit_fast [path_credit $problem [dict get $a_fast exit_leaf] [dict get $b_fast entry_leaf] fast]
    set credit_slow [path_credit $problem [dict get $a_slow exit_leaf] [dict get $b_slow entry_leaf] slow]
    set hold [expr {$hold_edge + [dict get $a_fast exit_early] + $clock_to_q_fast + [wire_delay $problem $length fast]
        + $added_fast - [dict get $b_fast entry_late] - [dict get $b_fast hold] + $credit_fast
        - [design_value $problem hold_margin]}]
    set setup [expr {$setup_edge + [dict get $b_slow entry_early] - [dict get $b_slow setup]
        - [dict get $a_slow exit_late] - $clock_to_q_slow - [wire_delay $problem $length slow] - $added_slow
        + $credit_slow - [design_value $problem setup_margin]}]
    return [list $hold $setup]
}

# The launching flop into its latch, a same-leaf check with H_edge 0 and S_edge T/2. The problem
# carries no wire or D pin times for this short hop, so both are taken as zero.
proc into_latch_slacks {problem from} {
    set period [design_value $problem period]
    set fast [timing_of $problem $from fast]
    set slow [timing_of $problem $from slow]
    set leaf_fast [dict get $fast exit_leaf]
    set leaf_slow [dict get $slow exit_leaf]
    set hold [expr {[dict get $fast exit_early] + [dict get $fast clock_to_q] - [dict get $fast exit_late]
        + [path_credit $problem $leaf_fast $leaf_fast fast] - [design_value $problem hold_margin]}]
    set setup [expr {$period / 2.0 + [dict get $slow exit_early] - [dict get $slow exit_late] - [dict get $slow clock_to_q]
        + [path_credit $problem $leaf_slow $leaf_slow slow] - [design_value $problem setup_margin]}]
    return [list $hold $setup]
}

proc plan_latch {plan chain position} {
    foreach latch [section_rows $plan lockups] {
        if {[dict get $latch chain] eq $chain && [dict get $latch position] == $position} {
            return $latch
        }
    }
    return ""
}

proc cell_list {text} {
    return [expr {$text eq "-" ? {} : [split $text ,]}]
}

# Compares every element-to-element hop of a refine plan with the model
proc model_messages {problem plan} {
    set messages {}
    foreach chain [plan_chains $plan] {
        set name [dict get $chain chain]
        set hops [plan_hops $plan $name]
        foreach hop [lrange $hops 1 end-1] {
            set latch_master ""
            set latch [plan_latch $plan $name [dict get $hop position]]
            if {$latch ne ""} {
                set latch_master [dict get $latch cell]
            }
            if {[catch {model_slacks $problem [dict get $hop from] [dict get $hop to] $latch_master \
                    [cell_list [dict get $hop delay_cells]]} expected]} {
                lappend messages "$name hop [dict get $hop position]: $expected"
                continue
            }
            lassign $expected hold setup
            if {![string is double -strict [dict get $hop hold]] || ![string is double -strict [dict get $hop setup]]} {
                lappend messages "$name hop [dict get $hop position]: slacks [dict get $hop hold] [dict get $hop setup] are not numbers"
                continue
            }
            set hold_choices [list $hold]
            set setup_choices [list $setup]
            if {$latch_master ne ""} {
                lassign [into_latch_slacks $problem [dict get $hop from]] latch_hold latch_setup
                lappend hold_choices [expr {min($hold, $latch_hold)}]
                lappend setup_choices [expr {min($setup, $latch_setup)}]
            }
            set hold_matches 0
            foreach choice $hold_choices {
                if {[near [dict get $hop hold] $choice]} {
                    set hold_matches 1
                }
            }
            set setup_matches 0
            foreach choice $setup_choices {
                if {[near [dict get $hop setup] $choice]} {
                    set setup_matches 1
                }
            }
            if {!$hold_matches || !$setup_matches} {
                lappend messages [format "%s hop %d (%s to %s%s%s): plan hold %s setup %s, model hold %.3f setup %.3f" \
                    $name [dict get $hop position] [dict get $hop from] [dict get $hop to] \
                    [expr {$latch_master eq "" ? "" : ", latch $latch_master"}] \
                    [expr {[dict get $hop delay_cells] eq "-" ? "" : ", cells [dict get $hop delay_cells]"}] \
                    [dict get $hop hold] [dict get $hop setup] $hold $setup]
            }
        }
    }
    return $messages
}

# Refine keeps every chain's members, matched by scan_in port
proc membership_messages {problem plan} {
    set messages {}
    set before [dict create]
    foreach chain [dict get $problem chains] {
        dict set before [dict get $chain scan_in] [lsort [chain_ids $chain]]
    }
    foreach chain [plan_chains $plan] {
        set scan_in [dict get $chain scan_in]
        if {![dict exists $before $scan_in]} {
            lappend messages "[dict get $chain chain]: scan_in $scan_in was no chain's port"
            continue
        }
        set after [lsort [chain_ids $chain]]
        expect messages {$after eq [dict get $before $scan_in]} \
            "chain from $scan_in: members [dict get $before $scan_in] became $after"
    }
    return $messages
}

# Latches only between like edges of different domains, with the master for the edge
proc latch_messages {problem plan} {
    set messages {}
    set index [element_index $problem]
    set flops [flop_index $problem]
    foreach hop [section_rows $plan hops] {
        set latch [plan_latch $plan [dict get $hop chain] [dict get $hop position]]
        set where "[dict get $hop chain] hop [dict get $hop position]"
        if {[dict get $hop lockup] eq "-"} {
            expect messages {$latch eq ""} "$where: \[lockups\] row without a lockup on the hop"
            expect messages {[dict get $hop status] ne "latch"} "$where: status latch without a lockup"
            continue
        }
        if {$latch eq ""} {
            lappend messages "$where: lockup [dict get $hop lockup] has no \[lockups\] row"
            continue
        }
        expect messages {[dict get $latch name] eq [dict get $hop lockup]} "$where: lockup names differ"
        expect messages {[regexp {^ladysmith_lockup_[0-9]+$} [dict get $latch name]]} \
            "$where: latch name [dict get $latch name]"
        expect messages {[dict get $hop status] eq "latch"} "$where: status [dict get $hop status] with a latch"
        if {[dict get $hop edges] ni {rr ff}} {
            lappend messages "$where: latch on a [dict get $hop edges] hop"
            continue
        }
        set a [dict get $index [dict get $hop from]]
        set b [dict get $index [dict get $hop to]]
        expect messages {[dict get $a exit_domain] ne [dict get $b entry_domain]} \
            "$where: latch inside domain [dict get $a exit_domain]"
        set edge [dict get $a exit_edge]
        expect messages {[dict get [cell_row $problem lockup_cells [dict get $latch cell]] edge] eq $edge} \
            "$where: latch [dict get $latch cell] on a $edge hop"
        set launch [lindex [element_members $a] end]
        expect messages {[dict get $latch clock_from] eq $launch} \
            "$where: latch clocked from [dict get $latch clock_from], launching flop is $launch"
        set distance [expr {abs([dict get $latch x] - [dict get $a exit_x]) + abs([dict get $latch y] - [dict get $a exit_y])}]
        expect messages {$distance <= [design_value $problem max_displacement]} \
            "$where: latch placed $distance um from its launching flop"
    }
    return $messages
}

proc refine_problem_base {chains elements chain_rows timing tree args} {
    return [dict create \
        design [refine_design $chains {*}$args] \
        ports [port_rows $chains 100 100 0 0] \
        elements $elements \
        chains $chain_rows \
        timing $timing \
        clock_tree $tree \
        room [room_rows $elements 200] \
        delay_cells [standard_delay_cells] \
        lockup_cells [standard_lockup_cells]]
}

proc chain_row {index ids} {
    return [dict create chain "chain_$index" scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
        elements [join $ids ,]]
}

# Delay cells on the SI branch, listed in order and placed beside the SI pin
proc delay_messages {problem plan} {
    set messages {}
    set index [element_index $problem]
    foreach hop [section_rows $plan hops] {
        set where "[dict get $hop chain] hop [dict get $hop position]"
        set rows {}
        foreach row [section_rows $plan delays] {
            if {[dict get $row chain] eq [dict get $hop chain] && [dict get $row position] == [dict get $hop position]
                && (![dict exists $row stage] || [dict get $row stage] eq "hop")} {
                lappend rows $row
            }
        }
        set rows [lsort -command {apply {{a b} {expr {[dict get $a index] - [dict get $b index]}}}} $rows]
        set masters {}
        set order 0
        foreach row $rows {
            lappend masters [dict get $row cell]
            expect messages {[dict get $row index] == $order} "$where: delay cell indices not 0..n"
            expect messages {[regexp {^ladysmith_delay_[0-9]+$} [dict get $row name]]} \
                "$where: delay cell name [dict get $row name]"
            if {[dict exists $index [dict get $hop to]]} {
                set b [dict get $index [dict get $hop to]]
                set distance [expr {abs([dict get $row x] - [dict get $b entry_x]) + abs([dict get $row y] - [dict get $b entry_y])}]
                expect messages {$distance <= [design_value $problem max_displacement]} \
                    "$where: [dict get $row name] placed $distance um from the SI pin"
            }
            incr order
        }
        expect messages {$masters eq [cell_list [dict get $hop delay_cells]]} \
            "$where: \[delays\] gives {$masters}, hop gives [dict get $hop delay_cells]"
        if {[llength $masters] > 0} {
            expect messages {[dict get $hop status] in {delay latch}} "$where: status [dict get $hop status] with delay cells"
        }
    }
    return $messages
}

# All refine invariants at once
proc refine_messages {problem plan} {
    return [concat [structure_messages $problem $plan] [membership_messages $problem $plan] \
        [latch_messages $problem $plan] [delay_messages $problem $plan] [model_messages $problem $plan]]
}

# Fewest delay cells that clear a hold shortfall, from the largest listed cell
proc fewest_cells {problem hold} {
    set largest 0.0
    foreach row [dict get $problem delay_cells] {
        set largest [expr {max($largest, [dict get $row fast])}]
    }
    return [expr {$hold >= 0 ? 0 : int(ceil(-$hold / $largest))}]
}

# Two shift trees, core with two leaves under one branch, bus on its own root
proc two_trees {} {
    return [list \
        [tree_row core_root - 10 11 15 16] \
        [tree_row core_mid core_root 40 44 60 66] \
        [tree_row core_l1 core_mid 90 97 135 146] \
        [tree_row core_l2 core_mid 92 99 138 149] \
        [tree_row bus_root - 12 13 18 19] \
        [tree_row bus_mux bus_root 50 55 75 83] \
        [tree_row bus_l1 bus_mux 95 103 142 155]]
}

# A flop a little after its leaf, with SI setup 10/14 and hold 5/3 (fast/slow)
proc leaf_timing {id leaf {hold_fast 5}} {
    array set fast {core_l1 {91 98.5} core_l2 {93 100} bus_l1 {96 104}}
    array set slow {core_l1 {136 147.5} core_l2 {139 150.5} bus_l1 {143 156.5}}
    return [list \
        [timing_row $id fast {*}$fast($leaf) 20 10 $hold_fast $leaf] \
        [timing_row $id slow {*}$slow($leaf) 32 14 3 $leaf]]
}

# leaves maps an element id to its leaf, optionally followed by its fast SI hold time
proc solve_refine {name chains elements chain_rows leaves args} {
    set timing {}
    foreach element $elements {
        lappend timing {*}[leaf_timing [dict get $element id] {*}[dict get $leaves [dict get $element id]]]
    }
    set problem [refine_problem_base $chains $elements $chain_rows $timing [two_trees] {*}$args]
    set plan [solve $name $problem]
    return [list $problem $plan]
}

# An input error exits 2 with a message in the documented form that names one of the objects
proc input_error_messages {status output objects} {
    set messages {}
    expect messages {$status eq "2"} "exit status $status, expected 2; output: $output"
    expect messages {[string match "*ladysmith: error: *" $output]} "no 'ladysmith: error:' message in: $output"
    set named 0
    foreach object $objects {
        if {[string first $object $output] >= 0} {
            set named 1
        }
    }
    expect messages {$named} "message names none of {$objects}: $output"
    return $messages
}

proc plan_error {name problem objects} {
    set problem_path [work_file $name.problem]
    write_problem $problem_path $problem
    lassign [run_core plan $problem_path [work_file $name.plan]] status output
    return [input_error_messages $status $output $objects]
}

# Replaces the rows of one section of a plan file, keeping its header
proc rewrite_section {path section rows} {
    set lines [split [string trimright [read_text $path] "\n"] "\n"]
    set start [lsearch -exact $lines "\[$section\]"]
    if {$start < 0} {
        error "$path has no \[$section\] section"
    }
    set header [split [lindex $lines $start+1] "\t"]
    set end [expr {$start + 2}]
    while {$end < [llength $lines] && ![regexp {^\[.+\]$} [lindex $lines $end]]} {
        incr end
    }
    set new_rows {}
    foreach row $rows {
        set cells {}
        foreach column $header {
            lappend cells [dict get $row $column]
        }
        lappend new_rows [join $cells "\t"]
    }
    set lines [lreplace $lines $start+2 $end-1 {*}$new_rows]
    set out [open $path w]
    puts $out [join $lines "\n"]
    close $out
}

# Moves element ids inside or between plan chains and keeps the length column true
proc edit_plan_chains {problem plan path edits} {
    set rows {}
    foreach chain [plan_chains $plan] {
        set name [dict get $chain chain]
        if {[dict exists $edits $name]} {
            dict set chain elements [join [dict get $edits $name] ,]
        }
        dict set chain length [llength [chain_flops $problem $chain]]
        lappend rows $chain
    }
    rewrite_section $path chains $rows
}

# SCANDEF parts expected from a plan: a list of {kind comps}
proc expected_parts {problem plan chain} {
    set index [element_index $problem]
    set flops [flop_index $problem]
    set parts {}
    set current_kind ""
    set current_class ""
    set current {}
    set position 1
    foreach id [chain_ids $chain] {
        set element [dict get $index $id]
        set members [element_members $element]
        if {[llength $members] > 1} {
            if {$current ne ""} {
                lappend parts [list $current_kind $current]
            }
            set current_kind ORDERED
            set current $members
            set current_class segment
        } else {
            set flop [lindex $members 0]
            set class [list [dict get $flops $flop edge] [dict get $flops $flop domain]]
            if {$current_kind ne "FLOATING" || $class ne $current_class} {
                if {$current ne ""} {
                    lappend parts [list $current_kind $current]
                }
                set current_kind FLOATING
                set current_class $class
                set current {}
            }
            lappend current $flop
        }
        set latch [plan_latch $plan [dict get $chain chain] $position]
        if {$latch ne ""} {
            set launch [lindex $current end]
            set current [lrange $current 0 end-1]
            if {$current_kind eq "ORDERED"} {
                lappend current $launch [dict get $latch name]
            } else {
                if {$current ne ""} {
                    lappend parts [list $current_kind $current]
                }
                set current [list $launch [dict get $latch name]]
            }
            set current_kind ORDERED
            set current_class latch
        }
        incr position
    }
    if {$current ne ""} {
        lappend parts [list $current_kind $current]
    }
    return $parts
}

# Order of a plan chain as SCANDEF sees it: flops and latches
proc chain_sequence {problem plan chain} {
    set index [element_index $problem]
    set sequence {}
    set position 1
    foreach id [chain_ids $chain] {
        lappend sequence {*}[element_members [dict get $index $id]]
        set latch [plan_latch $plan [dict get $chain chain] $position]
        if {$latch ne ""} {
            lappend sequence [dict get $latch name]
        }
        incr position
    }
    return $sequence
}

proc write_scandef {name} {
    set def [work_file $name.def]
    lassign [run_core scandef [work_file $name.problem] [work_file $name.plan] $def] status output
    if {$status != 0} {
        error "scan_plan scandef $name exited $status: $output"
    }
    return $def
}

# Runs the check on a trace, returns {status output}
proc check_trace {name chains scannable def chain_count} {
    set trace [work_file $name.trace]
    write_trace $trace $chains $scannable
    return [run_core check $trace $def $chain_count]
}
