# Our own chain tracer over odb, kept apart from the stitcher's so that the two can disagree

source [file join $::repo_dir tests unit lib scandef.tcl]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_scan_flop {master} {
    return [regexp {^SDF[HL]x} $master]
}

proc is_latch {master} {
    return [regexp {^D[HL]Lx} $master]
}

proc is_pass_cell {master} {
    return [regexp {^(BUF|HB|INV)} $master]
}

proc excluded {name} {
    foreach pattern $::case_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scannable_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop [master_of $inst]] && ![excluded [$inst getName]]} {
            lappend flops [$inst getName]
        }
    }
    return [lsort $flops]
}

# Scan successors reachable from a net through buffers, inverters and delay cells:
# a list of {kind object}, kind being si, latch or port. Later rounds can stack up to 72 cells in series.
proc scan_successors {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 72} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] in $::case_scan_out} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [master_of $inst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            lappend found [list si $inst]
        } elseif {[is_latch $master] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[is_pass_cell $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[scan_successors [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Returns a list of chains: {scan_in items end problems}, items being {instance master}
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach port $::case_scan_in {
        set bterm [$block findBTerm $port]
        set items {}
        set problems {}
        set end ""
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set visited {}
        while 1 {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                if {[llength $next] > 1} {
                    lappend problems "$port: [llength $next] scan successors after [lindex $items end 0]"
                } else {
                    lappend problems "$port: chain stops after [lindex $items end 0]"
                }
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set end $object
                break
            }
            set name [$object getName]
            if {$name in $visited} {
                lappend problems "$port: loop at $name"
                break
            }
            lappend visited $name
            lappend items [list $name [master_of $object]]
            set net [output_net $object [expr {$kind eq "latch" ? "Q" : "QN"}]]
        }
        lappend chains [dict create scan_in $port items $items end $end problems $problems]
    }
    return $chains
}

proc domain_of {name} {
    foreach {pattern domain} $::case_domains {
        if {[string match $pattern $name]} {
            return $domain
        }
    }
    return ""
}

proc edge_of {master} {
    return [expr {[string match SDFL* $master] || [string match DHL* $master] ? "fall" : "rise"}]
}

# Rules the traced netlist must meet after either pass
proc check_traced_chains {chains} {
    set seen {}
    set lengths {}
    foreach chain $chains {
        foreach problem [dict get $chain problems] {
            require 0 $problem
        }
        set index [lsearch -exact $::case_scan_in [dict get $chain scan_in]]
        set expected_out [lindex $::case_scan_out $index]
        require {[dict get $chain end] eq $expected_out} \
            "[dict get $chain scan_in] ends at '[dict get $chain end]', expected $expected_out"
        set flops 0
        set classes {}
        set previous ""
        foreach item [dict get $chain items] {
            lassign $item name master
            if {[is_latch $master]} {
                set before [lindex $previous 0]
                set after_index [expr {[lsearch -exact [dict get $chain items] $item] + 1}]
                set after [lindex [dict get $chain items] $after_index]
                require {$before ne "" && $after ne ""} "latch $name at a chain end"
                if {$before ne "" && $after ne ""} {
                    set launch_edge [edge_of [lindex $previous 1]]
                    require {$launch_edge eq [edge_of [lindex $after 1]]} "latch $name between unlike edges"
                    require {[edge_of $master] eq $launch_edge} "latch $name is $master on a $launch_edge hop"
                    if {$::case_domains ne ""} {
                        require {[domain_of $before] ne [domain_of [lindex $after 0]]} "latch $name inside one domain"
                    }
                }
                continue
            }
            incr flops
            lappend seen $name
            set class [list [edge_of $master] [domain_of $name]]
            if {$previous ne ""} {
                require {!([edge_of [lindex $previous 1]] eq "rise" && [edge_of $master] eq "fall")} \
                    "rising-to-falling hop [lindex $previous 0] to $name"
            }
            if {$class ne [lindex $classes end]} {
                require {$class ni $classes} "[dict get $chain scan_in]: run $class split at $name"
                lappend classes $class
            }
            set previous $item
        }
        lappend lengths $flops
    }
    set scannable [scannable_flops]
    set missing {}
    foreach flop $scannable {
        if {$flop ni $seen} {
            lappend missing $flop
        }
    }
    set extra {}
    foreach flop [lsort -unique $seen] {
        if {$flop ni $scannable || [llength [lsearch -all -exact $seen $flop]] > 1} {
            lappend extra $flop
        }
    }
    require {$missing eq "" && $extra eq ""} "chains miss {$missing} and hold extra or repeated {$extra}"
    if {[llength $lengths] > 0} {
        require {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths $lengths"
    }
}

# Every SCANDEF list must be a run of one traced chain, and together they cover every traced flop and latch
proc check_scandef_against_trace {path chains} {
    require {[file exists $path]} "SCANDEF $path was not written"
    if {![file exists $path]} {
        return
    }
    set written {}
    foreach part [parse_scandef $path] {
        set components [scandef_components $part]
        lappend written {*}$components
        set found 0
        foreach chain $chains {
            set names [lmap item [dict get $chain items] {lindex $item 0}]
            set start [lsearch -exact $names [lindex $components 0]]
            if {$start >= 0 && [lrange $names $start [expr {$start + [llength $components] - 1}]] eq $components} {
                set found 1
            }
        }
        require {$found} "SCANDEF part [dict get $part name] ($components) is no run of a traced chain"
    }
    set traced {}
    foreach chain $chains {
        lappend traced {*}[lmap item [dict get $chain items] {lindex $item 0}]
    }
    require {[lsort $written] eq [lsort $traced]} "SCANDEF and the traced chains hold different instances"
}
