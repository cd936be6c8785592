source [file join [file dirname [info script]] lib scan_files.tcl]

# Edge classes and domains interleaved along one row, so the shortest path mixes them
proc interleaved_elements {count} {
    set classes {{core fall} {bus rise} {core rise} {bus fall} {core rise} {bus rise}}
    set elements {}
    for {set id 0} {$id < $count} {incr id} {
        lassign [lindex $classes [expr {$id % [llength $classes]}]] domain edge
        lappend elements [flop_element $id row_reg_$id [expr {2 + 3 * $id}] [expr {40 + ($id % 2)}] $domain $edge]
    }
    return $elements
}

test interleaved_one_chain "falling first and domains contiguous on one chain" -body {
    set problem [form_problem 1 [interleaved_elements 24]]
    structure_messages $problem [solve interleaved_one_chain $problem]
} -result {}

test interleaved_three_chains "falling first and domains contiguous on three chains" -body {
    set problem [form_problem 3 [interleaved_elements 30]]
    structure_messages $problem [solve interleaved_three_chains $problem]
} -result {}

# Falling-entry, rising-exit segments

test half_cycle_segments "each falling-entry rising-exit segment sits at its chain's edge boundary" -body {
    set elements [scattered_elements {core fall 6 core rise 10}]
    lappend elements \
        [segment_element 16 {half_a_reg_0 half_a_reg_1} segment 30 30 core fall core rise] \
        [segment_element 17 {half_b_reg_0 half_b_reg_1} segment 70 70 core fall core rise]
    set problem [form_problem 2 $elements]
    set plan [solve half_cycle_segments $problem]
    set messages [structure_messages $problem $plan]
    set index [element_index $problem]
    foreach chain [plan_chains $plan] {
        set ids [chain_ids $chain]
        foreach segment {16 17} {
            set position [lsearch $ids $segment]
            if {$position < 0} {
                continue
            }
            foreach id [lrange $ids 0 $position-1] {
                expect messages {[dict get $index $id exit_edge] eq "fall"} \
                    "[dict get $chain chain]: rising element $id before segment $segment"
            }
            foreach id [lrange $ids $position+1 end] {
                expect messages {[dict get $index $id entry_edge] eq "rise"} \
                    "[dict get $chain chain]: falling element $id after segment $segment"
            }
        }
    }
    set messages
} -result {}

# Segments that are input errors

test rising_to_falling_segment "a rising-entry falling-exit segment is an input error" -body {
    set elements [scattered_elements {core rise 8}]
    lappend elements [segment_element 8 {bad_edge_reg_0 bad_edge_reg_1} segment 50 50 core rise core fall]
    plan_error rising_to_falling_segment [form_problem 2 $elements] {bad_edge_reg_0 bad_edge_reg_1}
} -result {}

test two_domain_segment "a segment spanning two domains is an input error" -body {
    set elements [scattered_elements {core rise 8 bus rise 4}]
    lappend elements [segment_element 12 {cross_reg_0 cross_reg_1} segment 50 50 core rise bus rise]
    plan_error two_domain_segment [form_problem 2 $elements] {cross_reg_0 cross_reg_1}
} -result {}

test two_domain_falling_segment "a falling segment spanning two domains is an input error" -body {
    set elements [scattered_elements {core fall 4 bus fall 4}]
    lappend elements [segment_element 8 {cross_fall_reg_0 cross_fall_reg_1} segment 50 50 bus fall core fall]
    plan_error two_domain_falling_segment [form_problem 2 $elements] {cross_fall_reg_0 cross_fall_reg_1}
} -result {}

# Hop lengths show each segment's direction

test hop_lengths "form hop lengths are rectilinear from exit pin to entry pin" -body {
    set elements [scattered_elements {core rise 12 bus rise 5}]
    lappend elements \
        [segment_element 17 {long_seg_reg_0 long_seg_reg_1 long_seg_reg_2 long_seg_reg_3} segment 20 60 core rise core rise] \
        [segment_element 18 {dt_reg_0 dt_reg_1 dt_reg_2} dont_touch 60 20 bus rise bus rise]
    set problem [form_problem 3 $elements]
    set plan [solve hop_lengths $problem]
    set messages [structure_messages $problem $plan]
    set index [element_index $problem]
    set port_at [dict create]
    foreach port [dict get $problem ports] {
        dict set port_at [dict get $port name] [list [dict get $port x] [dict get $port y]]
    }
    foreach hop [section_rows $plan hops] {
        set from [dict get $hop from]
        set to [dict get $hop to]
        if {[dict exists $port_at $from]} {
            lassign [dict get $port_at $from] x0 y0
        } else {
            set x0 [dict get $index $from exit_x]
            set y0 [dict get $index $from exit_y]
        }
        if {[dict exists $port_at $to]} {
            lassign [dict get $port_at $to] x1 y1
        } else {
            set x1 [dict get $index $to entry_x]
            set y1 [dict get $index $to entry_y]
        }
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        expect messages {[near [dict get $hop length] $length]} \
            "[dict get $hop chain] hop [dict get $hop position] ($from to $to): length [dict get $hop length], expected $length"
        expect messages {[dict get $hop hold] eq "-" && [dict get $hop setup] eq "-"} \
            "[dict get $hop chain] hop [dict get $hop position]: form pass gives slacks"
    }
    set messages
} -result {}

# Macros

test detour_length "a hop across a macro is measured around it" -body {
    set elements [list \
        [flop_element 0 west_reg 30 50 core rise] \
        [flop_element 1 east_reg 70 50 core rise]]
    set problem [form_problem 1 $elements]
    dict set problem obstacles [list [dict create name ram_0 llx 40 lly 20 urx 60 ury 80]]
    set plan [solve detour_length $problem]
    set messages [structure_messages $problem $plan]
    set hop [hop_at $plan chain_0 1]
    expect messages {[near [dict get $hop length] 100]} "hop length [dict get $hop length], around the macro is 100"
    set messages
} -result {}

test macro_sides "chains stay on their side of a tall macro" -body {
    set elements {}
    for {set id 0} {$id < 16} {incr id} {
        set x [expr {$id < 8 ? 5 + 4 * ($id % 4) : 80 + 4 * ($id % 4)}]
        set y [expr {10 + 10 * ($id % 8)}]
        lappend elements [flop_element $id side_reg_$id $x $y core rise]
    }
    set problem [form_problem 2 $elements]
    dict set problem ports [list \
        [dict create name {scan_in[0]} direction in pair 0 x 0 y 5 delay_min 0 delay_max 0] \
        [dict create name {scan_out[0]} direction out pair 0 x 0 y 95 delay_min 0 delay_max 0] \
        [dict create name {scan_in[1]} direction in pair 1 x 100 y 5 delay_min 0 delay_max 0] \
        [dict create name {scan_out[1]} direction out pair 1 x 100 y 95 delay_min 0 delay_max 0]]
    dict set problem obstacles [list [dict create name ram_0 llx 35 lly 0 urx 65 ury 92]]
    set plan [solve macro_sides $problem]
    set messages [structure_messages $problem $plan]
    foreach chain [plan_chains $plan] {
        set sides {}
        foreach id [chain_ids $chain] {
            lappend sides [expr {$id < 8 ? "west" : "east"}]
        }
        expect messages {[llength [lsort -unique $sides]] == 1} "[dict get $chain chain] crosses the macro: $sides"
    }
    set messages
} -result {}

finish_tests
