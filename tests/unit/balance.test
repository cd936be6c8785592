source [file join [file dirname [info script]] lib scan_files.tcl]

proc form_structure {name chains mix {extra_elements {}}} {
    set elements [concat [scattered_elements $mix] $extra_elements]
    set problem [form_problem $chains $elements]
    set plan [solve $name $problem]
    return [structure_messages $problem $plan]
}

# One domain

test single_domain_even "12 rising flops on 4 chains" -body {
    form_structure single_domain_even 4 {core rise 12}
} -result {}

test single_domain_uneven "10 rising flops on 3 chains" -body {
    form_structure single_domain_uneven 3 {core rise 10}
} -result {}

test one_chain "12 flops on one chain" -body {
    form_structure one_chain 1 {core rise 12}
} -result {}

test one_flop_per_chain "as many chains as flops" -body {
    form_structure one_flop_per_chain 5 {core rise 5}
} -result {}

# Domains that do not fill whole chains

test two_domains_remainder "7 core and 6 bus flops on 3 chains" -body {
    form_structure two_domains_remainder 3 {core rise 7 bus rise 6}
} -result {}

test two_domains_uneven "20 core and 17 bus flops on 4 chains" -body {
    form_structure two_domains_uneven 4 {core rise 20 bus rise 17}
} -result {}

test edges_and_domains "both edges in two domains, 31 flops on 5 chains" -body {
    form_structure edges_and_domains 5 {core rise 15 core fall 4 bus rise 9 bus fall 3}
} -result {}

test three_domains_large "500 flops in three domains on 16 chains" -body {
    form_structure three_domains_large 16 {core rise 260 core fall 21 bus rise 150 bus fall 9 jtag rise 60}
} -result {}

test small_domain "a domain of two flops among 40" -body {
    form_structure small_domain 6 {core rise 38 bus fall 2}
} -result {}

# Segments count by their flops

test segments_balance "22 flops with a two-flop and a three-flop segment on 4 chains" -body {
    set segments [list \
        [segment_element 17 {sync_a_reg_0 sync_a_reg_1} segment 40 40 core rise core rise] \
        [segment_element 18 {hold_reg_0 hold_reg_1 hold_reg_2} dont_touch 60 20 bus rise bus rise]]
    form_structure segments_balance 4 {core rise 10 bus rise 7} $segments
} -result {}

test segments_mixed_edges "segments in both edge classes, 30 flops on 4 chains" -body {
    set segments [list \
        [segment_element 24 {sync_f_reg_0 sync_f_reg_1} segment 20 70 core fall core fall] \
        [segment_element 25 {sync_r_reg_0 sync_r_reg_1 sync_r_reg_2} segment 70 30 core rise core rise] \
        [segment_element 26 {half_reg_0 half_reg_1} segment 50 50 bus fall bus rise]]
    form_structure segments_mixed_edges 4 {core rise 14 core fall 5 bus rise 5} $segments
} -result {}

# Fewest mixed chains

proc mixed_chain_count {name chains mix} {
    set problem [form_problem $chains [scattered_elements $mix]]
    set plan [solve $name $problem]
    set messages [structure_messages $problem $plan]
    set mixed 0
    foreach chain [plan_chains $plan] {
        if {[llength [chain_domains $problem $chain]] > 1} {
            incr mixed
        }
    }
    return [list $mixed $messages]
}

test no_mixed_chain "8 core and 8 bus flops on 4 chains need no mixed chain" -body {
    mixed_chain_count no_mixed_chain 4 {core rise 8 bus rise 8}
} -result {0 {}}

test one_mixed_chain "10 core and 6 bus flops on 4 chains need one mixed chain" -body {
    mixed_chain_count one_mixed_chain 4 {core rise 10 bus rise 6}
} -result {1 {}}

finish_tests
