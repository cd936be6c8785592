# Scan wirelength of the loaded database, traced from the netlist

namespace eval scan_wirelength {
    variable latch_cells {DLLx* DHLx*}
    variable scan_out_pattern scan_out*
    variable block {}
}

proc scan_wirelength::point {object} {
    if {[string match *_p_odb__dbBTerm $object]} {
        set box [$object getBBox]
        if {[$box xMin] > [$box xMax]} {
            error "port [$object getName] has no pin shape"
        }
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set instance [$object getInst]
    if {![$instance isPlaced]} {
        error "instance [$instance getName] on a scan path is not placed"
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        error "pin [$instance getName]/[[$object getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

proc scan_wirelength::distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_wirelength::signal_terms {instance direction} {
    set result {}
    foreach term [$instance getITerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term getIoType] eq $direction} {
            lappend result $term
        }
    }
    return $result
}

proc scan_wirelength::is_latch {instance} {
    variable latch_cells
    set master [[$instance getMaster] getName]
    foreach pattern $latch_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# A repeater is any cell with one signal input and one signal output: buffers, inverters and delay
# cells, whichever step put them there.
proc scan_wirelength::is_repeater {instance} {
    return [expr {[llength [signal_terms $instance INPUT]] == 1 && [llength [signal_terms $instance OUTPUT]] == 1}]
}

proc scan_wirelength::term_name {term} {
    if {[string match *_p_odb__dbBTerm $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Follows the net of a scan output through repeaters to the one scan input it feeds: an SI pin, a
# lockup latch's D pin or a scan_out port. Returns the sink, the wirelength in DBU and the repeaters.
proc scan_wirelength::next_stage {driver} {
    variable scan_out_pattern
    set net [$driver getNet]
    if {$net eq "NULL"} {
        error "[term_name $driver] drives no net"
    }
    set queue [list [list $net [point $driver] 0 {}]]
    set visited [dict create]
    set sinks {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net from length repeaters
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match $scan_out_pattern [$port getName]]} {
                lappend sinks [list $port [expr {$length + [distance $from [point $port]]}] $repeaters]
            }
        }
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} {
                continue
            }
            set instance [$term getInst]
            set pin [[$term getMTerm] getName]
            set reach [expr {$length + [distance $from [point $term]]}]
            if {$pin eq "SI" || ($pin eq "D" && [is_latch $instance])} {
                lappend sinks [list $term $reach $repeaters]
            } elseif {[is_repeater $instance]} {
                set output [lindex [signal_terms $instance OUTPUT] 0]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [point $output] $reach [concat $repeaters [list $instance]]]
                }
            }
        }
    }
    if {[llength $sinks] == 0} {
        error "the scan path from [term_name $driver] reaches no SI pin, lockup latch or scan_out port"
    }
    if {[llength $sinks] > 1} {
        error "the scan path from [term_name $driver] branches to [join [lmap sink $sinks {term_name [lindex $sink 0]}] {, }]"
    }
    return [lindex $sinks 0]
}

proc report_scan_wirelength {args} {
    set options [dict create -chains {} -scan_in scan_in* -scan_out scan_out* -latch_cells {DLLx* DHLx*} -output {} \
        -trace {}]
    foreach {option value} $args {
        if {![dict exists $options $option]} {
            error "unknown option $option"
        }
        dict set options $option $value
    }
    set scan_wirelength::latch_cells [dict get $options -latch_cells]
    set scan_wirelength::scan_out_pattern [dict get $options -scan_out]
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no database is loaded"
    }
    set micron [$block getDbUnitsPerMicron]

    set inputs [dict create]
    foreach port [$block getBTerms] {
        if {[$port getIoType] eq "INPUT" && [string match [dict get $options -scan_in] [$port getName]]} {
            dict set inputs [$port getName] $port
        }
    }
    if {[dict size $inputs] == 0} {
        error "no input port matches [dict get $options -scan_in]"
    }

    # trace every chain
    set lines {}
    set total 0
    set flop_total 0
    set reached [dict create]
    set on_chain [dict create]
    set trace [list "ladysmith_scan_trace\t1" {[trace]} [join {scan_in position instance cell role edge domain} "\t"]]
    foreach name [lsort -dictionary [dict keys $inputs]] {
        set port [dict get $inputs $name]
        set driver $port
        set position 0
        set length 0
        set flops 0
        set latches 0
        set repeaters 0
        while 1 {
            lassign [scan_wirelength::next_stage $driver] sink reach passed
            set length [expr {$length + $reach}]
            incr repeaters [llength $passed]
            if {[string match *_p_odb__dbBTerm $sink]} {
                break
            }
            set instance [$sink getInst]
            if {[dict exists $on_chain [$instance getName]]} {
                error "[$instance getName] is reached twice, from [dict get $on_chain [$instance getName]] and [$port getName]"
            }
            dict set on_chain [$instance getName] [$port getName]
            if {[[$sink getMTerm] getName] eq "SI"} {
                incr flops
                set role flop
            } else {
                incr latches
                set role lockup
            }
            lappend trace [join [list [$port getName] $position [$instance getName] [[$instance getMaster] getName] \
                $role - -] "\t"]
            incr position
            set outputs [scan_wirelength::signal_terms $instance OUTPUT]
            if {[llength $outputs] != 1} {
                error "[$instance getName] has [llength $outputs] signal outputs, a scan element must have one"
            }
            set driver [lindex $outputs 0]
        }
        if {[dict exists $reached [$sink getName]]} {
            error "[$sink getName] is reached from both [dict get $reached [$sink getName]] and [$port getName]"
        }
        dict set reached [$sink getName] [$port getName]
        lappend trace [join [list [$port getName] $position - [$sink getName] end - -] "\t"]
        if {$flops == 0} {
            error "[$port getName] reaches [$sink getName] through no scan flop"
        }
        set microns [expr {double($length) / $micron}]
        set total [expr {$total + $microns}]
        incr flop_total $flops
        lappend lines [format "scan_wirelength: chain %s -> %s  flops %d  latches %d  repeaters %d  wirelength %.3f um" \
            [$port getName] [$sink getName] $flops $latches $repeaters $microns]
    }
    if {[dict get $options -chains] ne "" && [llength $lines] != [dict get $options -chains]} {
        error "[llength $lines] chains traced, [dict get $options -chains] expected"
    }
    lappend lines [format "scan_wirelength: total %d chains  flops %d  wirelength %.3f um" [llength $lines] $flop_total $total]
    foreach line $lines {
        puts $line
    }
    if {[dict get $options -trace] ne ""} {
        set channel [open [dict get $options -trace] w]
        puts $channel [join $trace "\n"]
        close $channel
    }
    if {[dict get $options -output] ne ""} {
        set channel [open [dict get $options -output] w]
        puts $channel [join $lines "\n"]
        close $channel
    }
    return $total
}
