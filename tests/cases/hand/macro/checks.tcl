# macro: each chain stays on its own side of the SRAM

foreach chain $traced {
    set sides {}
    foreach item [dict get $chain items] {
        if {[string match west_* [lindex $item 0]]} {
            lappend sides west
        } elseif {[string match east_* [lindex $item 0]]} {
            lappend sides east
        }
    }
    require {[llength [lsort -unique $sides]] <= 1} "$stage: [dict get $chain scan_in] crosses the SRAM: $sides"
}
