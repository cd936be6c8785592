source [file join [file dirname [info script]] lib later_rounds.tcl]

# The summary line of scan_plan plan counts every [delays] row, latch-stage cells included. The chain is two core
# flops and two bus flops in reverse id order, with a lockup latch on hop 2.

set latch_domains {core core bus bus}
set latched [hop_with $fine_hop latch_hold 40 latch_slow_hold 45 latch_setup 300]

proc count_messages {name hops} {
    lassign [plan_message_cells $name [later_setup $hops domains $::latch_domains]] count plan
    set rows [llength [section_rows $plan delays]]
    set latch_rows [llength [lsearch -all -exact [lmap row [section_rows $plan delays] {dict get $row stage}] latch]]
    set messages {}
    expect messages {$count == $rows} "the message gives $count delay cells, \[delays\] has $rows ($latch_rows latch stage)"
    return [list $messages $latch_rows $rows]
}

test latch_stage_counted "cells on a latch stage and on its hop are all counted" -body {
    lassign [count_messages latch_stage_counted [list $port_hop $fine_hop [hop_with $latched hold 4 latch_hold 4] \
        $fine_hop $port_hop]] messages latch_rows rows
    expect messages {$latch_rows > 0 && $rows > $latch_rows} "the test wants cells on both stages: $latch_rows of $rows"
    set messages
} -result {}

test latch_stage_only "cells on a latch stage alone are counted" -body {
    lassign [count_messages latch_stage_only [list $port_hop $fine_hop [hop_with $latched latch_hold -20] \
        $fine_hop $port_hop]] messages latch_rows rows
    expect messages {$latch_rows == $rows && $rows > 0} "the test wants latch-stage cells only: $latch_rows of $rows"
    set messages
} -result {}

test hop_cells_counted "cells on hops without a latch are counted" -body {
    lassign [count_messages hop_cells_counted [list $port_hop [hop_with $fine_hop hold 4] \
        [hop_with $fine_hop hold -20 slow_hold -15] $fine_hop $port_hop]] messages latch_rows rows
    expect messages {$rows >= 3} "the test wants three or more cells, the plan has $rows"
    set messages
} -result {}

finish_tests
