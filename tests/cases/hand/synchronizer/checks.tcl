# synchronizer: segments whole, in order, and the half-cycle one at the edge boundary

foreach chain $traced {
    set names [lmap item [dict get $chain items] {lindex $item 0}]
    set masters [lmap item [dict get $chain items] {lindex $item 1}]
    foreach {first second} {sync_reg_0 sync_reg_1 half_sync_0 half_sync_1} {
        set position [lsearch -exact $names $first]
        if {$position < 0} {
            continue
        }
        require {[lindex $names $position+1] eq $second} "$stage: $first is not followed by $second in [dict get $chain scan_in]"
        require {$position != [llength $names] - 1} "$stage: [dict get $chain scan_in] ends on $first"
    }
    set position [lsearch -exact $names half_sync_0]
    if {$position >= 0} {
        foreach master [lrange $masters 0 $position-1] {
            require {[string match SDFL* $master]} "$stage: rising flop ahead of half_sync_0"
        }
        foreach master [lrange $masters $position+2 end] {
            require {[string match SDFH* $master]} "$stage: falling flop after half_sync_1"
        }
    }
}

# the first stage drives only the second, apart from delay cells on its SI branch
set first_stage [[ord::get_db_block] findInst sync_reg_0]
foreach iterm [[[$first_stage findITerm QN] getNet] getITerms] {
    set load [[$iterm getInst] getName]
    require {$load in {sync_reg_0 sync_reg_1} || [string match ladysmith_delay_* $load]} \
        "$stage: sync_reg_0 also drives $load"
}
