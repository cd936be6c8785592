source [file join [file dirname [info script]] lib scan_files.tcl]

proc mixed_problem {} {
    set elements [scattered_elements {core fall 3 core rise 9 bus rise 6 bus fall 2}]
    lappend elements \
        [segment_element 20 {sync_reg_0 sync_reg_1} segment 30 60 core rise core rise] \
        [segment_element 21 {group_reg_0 group_reg_1 group_reg_2} dont_touch 70 40 bus rise bus rise]
    return [form_problem 3 $elements]
}

proc latch_problem {} {
    set elements [list \
        [flop_element 0 core_reg_0 30 50 core rise] \
        [flop_element 1 bus_reg_0 42 55 bus rise] \
        [flop_element 2 core_reg_1 20 30 core rise] \
        [flop_element 3 core_reg_2 60 30 core rise]]
    set leaves {0 {core_l2 150} 1 {bus_l1 150} 2 {core_l1 5} 3 {core_l1 5}}
    return [list $elements [list [chain_row 0 {0 1}] [chain_row 1 {2 3}]] $leaves]
}

# Read back the order, matched by scan_in port
proc round_trip_messages {name problem plan} {
    set messages {}
    set def [write_scandef $name]
    set back [work_file $name.back.plan]
    lassign [run_core read_scandef $def $back] status output
    if {$status != 0} {
        return [list "read_scandef exited $status: $output"]
    }
    set read_chains [dict create]
    foreach chain [section_rows [read_sections $back] chains] {
        dict set read_chains [dict get $chain scan_in] [split [dict get $chain elements] ,]
    }
    expect messages {[dict size $read_chains] == [llength [plan_chains $plan]]} \
        "read back [dict size $read_chains] chains, plan has [llength [plan_chains $plan]]"
    foreach chain [plan_chains $plan] {
        set scan_in [dict get $chain scan_in]
        set expected [chain_sequence $problem $plan $chain]
        if {![dict exists $read_chains $scan_in]} {
            lappend messages "no chain read back from $scan_in"
            continue
        }
        expect messages {[dict get $read_chains $scan_in] eq $expected} \
            "chain from $scan_in read back as [dict get $read_chains $scan_in], written $expected"
    }
    return $messages
}

# Parts, kinds and pins of every SCANDEF chain
proc part_messages {problem plan def} {
    set messages {}
    set scandef [parse_scandef $def]
    set text [read_text $def]
    expect messages {[regexp {SCANCHAINS\s+(\d+)\s*;} $text -> declared] && $declared == [llength $scandef]} \
        "SCANCHAINS count does not match the [llength $scandef] chains written"
    set latches {}
    foreach latch [section_rows $plan lockups] {
        lappend latches [dict get $latch name]
    }
    set written {}
    foreach part $scandef {
        set kinds [lsort -unique [lmap list [dict get $part lists] {lindex $list 0}]]
        expect messages {[llength $kinds] == 1} "[dict get $part name]: lists $kinds in one chain"
        lappend written [list [lindex $kinds 0] [scandef_components $part]]
        foreach list [dict get $part lists] {
            foreach item [lindex $list 1] {
                set pins [list [dict get $item in] [dict get $item out]]
                set expected [expr {[dict get $item comp] in $latches ? {D Q} : {SI QN}}]
                expect messages {$pins eq $expected} \
                    "[dict get $part name]: [dict get $item comp] written with pins $pins, expected $expected"
            }
        }
    }
    foreach chain [plan_chains $plan] {
        set name [dict get $chain chain]
        set parts {}
        foreach part $scandef {
            if {[regexp "^[dict get $chain chain]_\\d+\$" [dict get $part name]]} {
                lappend parts [list [lindex [lsort -unique [lmap list [dict get $part lists] {lindex $list 0}]] 0] \
                    [scandef_components $part]]
            }
        }
        set expected [expected_parts $problem $plan $chain]
        expect messages {[lsort $parts] eq [lsort $expected]} "$name: parts written\n    $parts\n  expected\n    $expected"
        set ends {}
        foreach part $scandef {
            if {[regexp "^[dict get $chain chain]_\\d+\$" [dict get $part name]]} {
                lappend ends [lindex [dict get $part start] end] [lindex [dict get $part stop] end]
            }
        }
        expect messages {[dict get $chain scan_in] in $ends && [dict get $chain scan_out] in $ends} \
            "$name: START and STOP do not name [dict get $chain scan_in] and [dict get $chain scan_out]"
    }
    return $messages
}

# Round trips

test round_trip_lone_flops "write and read back one domain" -body {
    set problem [form_problem 4 [scattered_elements {core rise 23}]]
    set plan [solve round_trip_lone_flops $problem]
    round_trip_messages round_trip_lone_flops $problem $plan
} -result {}

test round_trip_mixed "write and read back domains, edges and segments" -body {
    set problem [mixed_problem]
    set plan [solve round_trip_mixed $problem]
    round_trip_messages round_trip_mixed $problem $plan
} -result {}

test round_trip_latches "write and read back a refined plan with a latch" -body {
    lassign [latch_problem] elements rows leaves
    lassign [solve_refine round_trip_latches 2 $elements $rows $leaves] problem plan
    set messages {}
    expect messages {[llength [section_rows $plan lockups]] == 1} "test needs one latch"
    concat $messages [round_trip_messages round_trip_latches $problem $plan]
} -result {}

# Parts

test parts_mixed "parts split at domain and edge changes and segments, never mixed" -body {
    set problem [mixed_problem]
    set plan [solve parts_mixed $problem]
    part_messages $problem $plan [write_scandef parts_mixed]
} -result {}

test parts_latch "a latch is ORDERED with its launching flop" -body {
    lassign [latch_problem] elements rows leaves
    lassign [solve_refine parts_latch 2 $elements $rows $leaves] problem plan
    part_messages $problem $plan [write_scandef parts_latch]
} -result {}

# Swaps change the file

proc swapped_def_differs {name problem chain_name first second} {
    set plan [read_sections [work_file $name.plan]]
    set original [read_text [write_scandef $name]]
    foreach chain [plan_chains $plan] {
        if {[dict get $chain chain] eq $chain_name} {
            set ids [chain_ids $chain]
        }
    }
    set a [lsearch $ids $first]
    set b [lsearch $ids $second]
    lset ids $a $second
    lset ids $b $first
    edit_plan_chains $problem $plan [work_file $name.plan] [dict create $chain_name $ids]
    set swapped [read_text [write_scandef $name]]
    return [expr {$original ne $swapped ? "" : "SCANDEF unchanged after swapping $first and $second"}]
}

# Two neighbours of the one chain that differ in the given way
proc boundary_pair {problem plan test} {
    set index [element_index $problem]
    set ids [chain_ids [lindex [plan_chains $plan] 0]]
    for {set position 0} {$position < [llength $ids] - 1} {incr position} {
        set a [dict get $index [lindex $ids $position]]
        set b [dict get $index [lindex $ids $position+1]]
        if {[apply [list {a b} $test] $a $b]} {
            return [list [lindex $ids $position] [lindex $ids $position+1]]
        }
    }
    error "chain has no such pair"
}

test swap_across_domain "swapping two flops across a domain change changes the SCANDEF" -body {
    set problem [form_problem 1 [scattered_elements {core rise 4 bus rise 4}]]
    set plan [solve swap_across_domain $problem]
    lassign [boundary_pair $problem $plan {expr {[dict get $a exit_domain] ne [dict get $b entry_domain]}}] first second
    swapped_def_differs swap_across_domain $problem chain_0 $first $second
} -result {}

test swap_across_segment "swapping a segment with its neighbour changes the SCANDEF" -body {
    set elements [scattered_elements {core rise 6}]
    lappend elements [segment_element 6 {seg_reg_0 seg_reg_1} segment 50 50 core rise core rise]
    set problem [form_problem 1 $elements]
    set plan [solve swap_across_segment $problem]
    lassign [boundary_pair $problem $plan {expr {[dict get $a rigid] ne "-" || [dict get $b rigid] ne "-"}}] first second
    swapped_def_differs swap_across_segment $problem chain_0 $first $second
} -result {}

finish_tests
