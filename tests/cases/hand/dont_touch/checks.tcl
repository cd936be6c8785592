# dont_touch: the group keeps its order, its inner nets and its flags

set block [ord::get_db_block]
foreach chain $traced {
    set names [lmap item [dict get $chain items] {lindex $item 0}]
    set position [lsearch -exact $names dt_reg_0]
    if {$position >= 0} {
        require {[lrange $names $position $position+2] eq {dt_reg_0 dt_reg_1 dt_reg_2}} \
            "$stage: dont-touch group split or reordered in [dict get $chain scan_in]"
    }
}
foreach name {dt_reg_0 dt_reg_1 dt_reg_2} {
    require {[[$block findInst $name] isDoNotTouch]} "$stage: $name lost its dont-touch flag"
}
foreach {name net} {dt_reg_0 dt_entry dt_reg_1 dt_qn[0] dt_reg_2 dt_qn[1]} {
    set si_net [[[$block findInst $name] findITerm SI] getNet]
    require {$si_net ne "NULL" && [$si_net getName] eq $net} "$stage: $name/SI moved off $net"
}
foreach name {{dt_qn[0]} {dt_qn[1]}} {
    set net [$block findNet $name]
    require {[$net isDoNotTouch]} "$stage: $name lost its dont-touch flag"
    foreach iterm [$net getITerms] {
        require {![string match ladysmith_* [[$iterm getInst] getName]]} \
            "$stage: [[$iterm getInst] getName] added on dont-touch net $name"
    }
}
