source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] trace.tcl]

set variant $env(CHECK_VARIANT)
set scandef [file join $out_dir form.scandef]
require {[file exists [file join $out_dir formed.odb]] && [file exists $scandef]} "no formed database or SCANDEF to check"
if {[llength $failures] > 0} {
    finish
}
open_case formed.odb
load_stitcher
set block [ord::get_db_block]

proc si_net {name} {
    return [[[$::block findInst $name] findITerm SI] getNet]
}

proc move_si {name net} {
    set iterm [[$::block findInst $name] findITerm SI]
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

# The net that feeds an item's successor: its SI net, or the scan_out port's net at the chain end
proc successor_net {chain position} {
    set items [dict get $chain items]
    if {$position < [llength $items]} {
        return [si_net [lindex $items $position 0]]
    }
    return [[$::block findBTerm [dict get $chain end]] getNet]
}

proc move_successor {chain position net} {
    set items [dict get $chain items]
    if {$position < [llength $items]} {
        move_si [lindex $items $position 0] $net
    } else {
        set bterm [$::block findBTerm [dict get $chain end]]
        $bterm disconnect
        $bterm connect $net
    }
}

# the untouched design passes first
set chains [trace_chains]
if {[catch {check_scan_chains {*}[check_arguments $scandef]} message]} {
    require 0 "check_scan_chains fails on the formed design: $message"
    finish
}

switch -- $variant {
    broken {
        # one SI disconnected in the middle of the first chain
        set chain [lindex $chains 0]
        set victim [lindex [dict get $chain items] [expr {[llength [dict get $chain items]] / 2}] 0]
        move_si $victim NULL
        set names [list $victim]
    }
    swapped {
        # a falling flop and the rising flop after it trade places
        set names {}
        foreach chain $chains {
            set items [dict get $chain items]
            for {set position 0} {$position < [llength $items] - 1} {incr position} {
                if {[string match SDFL* [lindex $items $position 1]] && [string match SDFH* [lindex $items $position+1 1]]} {
                    set falling [lindex $items $position 0]
                    set rising [lindex $items $position+1 0]
                    set before_falling [si_net $falling]
                    set after_falling [si_net $rising]
                    set after_rising [successor_net $chain [expr {$position + 2}]]
                    move_si $rising $before_falling
                    move_si $falling $after_rising
                    move_successor $chain [expr {$position + 2}] $after_falling
                    set names [list $falling $rising]
                    break
                }
            }
            if {$names ne ""} {
                break
            }
        }
        require {$names ne ""} "no chain holds a falling-to-rising hop to swap"
    }
    missing {
        # one flop bridged out of its chain, its SI tied as before stitching
        set chain [lindex $chains 0]
        set position [expr {[llength [dict get $chain items]] / 2}]
        set victim [lindex [dict get $chain items] $position 0]
        set before [si_net $victim]
        move_successor $chain [expr {$position + 1}] $before
        move_si $victim [$block findNet scan_tie_lo]
        set names [list $victim]
    }
    leftover {
        # a flop with no scan twin left in the netlist
        make_instance leftover_reg DFFHQx4_ASAP7_75t_R
        connect_pin [[[[$block findInst [lindex [scannable_flops] 0]] findITerm CLK] getNet] getName] leftover_reg/CLK
        set names {leftover_reg}
    }
    default {
        error "unknown variant $variant"
    }
}

# our own tracer must see the damage too
if {$variant ne "leftover"} {
    set saved $failures
    set failures {}
    set failure_label "expected"
    check_traced_chains [trace_chains]
    set seen [llength $failures]
    set failures $saved
    set failure_label FAIL
    require {$seen > 0} "our tracer finds nothing wrong with a $variant chain"
}

# the stitcher's check must now fail
set failed [catch {check_scan_chains {*}[check_arguments $scandef]} message]
puts "check_scan_chains ($variant, altered [join $names {, }]): $message"
require {$failed} "check_scan_chains passes with a $variant chain"
finish
