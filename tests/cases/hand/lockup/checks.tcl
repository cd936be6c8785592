# lockup: the refine pass places at least one latch between the domains

if {$stage eq "refine"} {
    set latches 0
    foreach chain $traced {
        foreach item [dict get $chain items] {
            if {[is_latch [lindex $item 1]]} {
                incr latches
            }
        }
    }
    require {$latches > 0} "refine placed no lockup latch between a and b"
}
