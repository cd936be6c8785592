source [file join [file dirname [info script]] lib scan_files.tcl]

# Present chains in a legal order, falling first, then by domain
proc legal_order {elements ids} {
    set keyed {}
    foreach id $ids {
        set element [lindex $elements $id]
        lappend keyed [list [expr {[dict get $element entry_edge] eq "fall" ? 0 : 1}] [dict get $element entry_domain] $id]
    }
    set order {}
    foreach key [lsort -index 0 -integer [lsort -index 1 $keyed]] {
        lappend order [lindex $key 2]
    }
    return $order
}

proc scattered_refine {name chains mix} {
    set elements [scattered_elements $mix 100 11]
    set leaves {}
    foreach element $elements {
        set id [dict get $element id]
        if {[dict get $element entry_domain] eq "bus"} {
            dict set leaves $id bus_l1
        } else {
            dict set leaves $id [expr {$id % 2 ? "core_l1" : "core_l2"}]
        }
    }
    set count [llength $elements]
    set rows {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set ids {}
        for {set id $chain} {$id < $count} {incr id $chains} {
            lappend ids $id
        }
        lappend rows [chain_row $chain [legal_order $elements $ids]]
    }
    return [solve_refine $name $chains $elements $rows $leaves]
}

# Membership, order rules and the hop model on larger problems

test refine_keeps_members "refine keeps every chain's members, 24 flops on 3 chains" -body {
    lassign [scattered_refine refine_keeps_members 3 {core rise 12 core fall 4 bus rise 6 bus fall 2}] problem plan
    refine_messages $problem $plan
} -result {}

test refine_keeps_members_large "refine keeps every chain's members, 240 flops on 8 chains" -body {
    lassign [scattered_refine refine_keeps_members_large 8 {core rise 150 core fall 20 bus rise 60 bus fall 10}] problem plan
    refine_messages $problem $plan
} -result {}

test refine_after_form "a form plan's chains refine to the same members" -body {
    set elements [scattered_elements {core rise 14 core fall 3 bus rise 7} 100 5]
    set form [form_problem 3 $elements]
    set formed [solve refine_after_form_form $form]
    set messages [structure_messages $form $formed]
    set rows {}
    foreach chain [plan_chains $formed] {
        lappend rows [dict create chain [dict get $chain chain] scan_in [dict get $chain scan_in] \
            scan_out [dict get $chain scan_out] elements [dict get $chain elements]]
    }
    set leaves {}
    foreach element $elements {
        dict set leaves [dict get $element id] [expr {[dict get $element entry_domain] eq "bus" ? "bus_l1" : "core_l1"}]
    }
    lassign [solve_refine refine_after_form 3 $elements $rows $leaves] problem plan
    concat $messages [refine_messages $problem $plan]
} -result {}

finish_tests
