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

# Exact test in DBU of whether the segment from one point to another meets the open interior of a box.
# A segment along an edge or through a corner only touches the box and does not count.
proc scan_wirelength::crosses {from to box} {
    lassign $box low_x low_y high_x high_y
    if {max([lindex $from 0], [lindex $to 0]) <= $low_x || min([lindex $from 0], [lindex $to 0]) >= $high_x
            || max([lindex $from 1], [lindex $to 1]) <= $low_y || min([lindex $from 1], [lindex $to 1]) >= $high_y} {
        return 0
    }

    # Parameter range inside the box, as fractions with a positive denominator. A run with no extent on one axis
    # already lies strictly inside the box on that axis, because of the test above.
    set enter {0 1}
    set leave {1 1}
    foreach start [lrange $from 0 1] end [lrange $to 0 1] low [list $low_x $low_y] high [list $high_x $high_y] {
        set step [expr {$end - $start}]
        if {$step == 0} {
            continue
        }
        if {$step > 0} {
            set near [list [expr {$low - $start}] $step]
            set far [list [expr {$high - $start}] $step]
        } else {
            set near [list [expr {$start - $high}] [expr {-$step}]]
            set far [list [expr {$start - $low}] [expr {-$step}]]
        }
        if {[lindex $near 0] * [lindex $enter 1] > [lindex $enter 0] * [lindex $near 1]} {
            set enter $near
        }
        if {[lindex $far 0] * [lindex $leave 1] < [lindex $leave 0] * [lindex $far 1]} {
            set leave $far
        }
    }
    return [expr {[lindex $enter 0] * [lindex $leave 1] < [lindex $leave 0] * [lindex $enter 1]}]
}

# Bounding box and macro crossings of every traced chain, as scan_geometry lines
proc scan_wirelength::geometry_lines {block chains} {
    set micron [$block getDbUnitsPerMicron]
    set square [expr {double($micron) * $micron}]

    set macros {}
    foreach instance [$block getInsts] {
        if {![string match BLOCK* [[$instance getMaster] getType]]} {
            continue
        }
        if {![$instance isPlaced]} {
            error "macro [$instance getName] is not placed, so crossings cannot be counted"
        }
        set box [$instance getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set lines {}
    set boxes {}
    set hop_total 0
    set crossing_total 0
    foreach chain $chains {
        set low_x [set high_x [lindex [dict get $chain pins] 0 0]]
        set low_y [set high_y [lindex [dict get $chain pins] 0 1]]
        foreach pin [dict get $chain pins] {
            lassign $pin x y
            set low_x [expr {min($low_x, $x)}]
            set low_y [expr {min($low_y, $y)}]
            set high_x [expr {max($high_x, $x)}]
            set high_y [expr {max($high_y, $y)}]
        }
        lappend boxes [list $low_x $low_y $high_x $high_y]

        set crossings 0
        foreach hop [dict get $chain hops] {
            foreach macro $macros {
                if {[crosses {*}$hop $macro]} {
                    incr crossings
                    break
                }
            }
        }
        incr hop_total [llength [dict get $chain hops]]
        incr crossing_total $crossings

        set width [expr {$high_x - $low_x}]
        set height [expr {$high_y - $low_y}]
        lappend lines [format "scan_geometry: chain %s -> %s  box %.3f,%.3f %.3f,%.3f  width %.3f um  height %.3f um  area %.3f um2  hops %d  crossings %d" \
            [dict get $chain scan_in] [dict get $chain scan_out] \
            [expr {double($low_x) / $micron}] [expr {double($low_y) / $micron}] \
            [expr {double($high_x) / $micron}] [expr {double($high_y) / $micron}] \
            [expr {double($width) / $micron}] [expr {double($height) / $micron}] [expr {$width * $height / $square}] \
            [llength [dict get $chain hops]] $crossings]
    }

    # interleaving, the summed overlap of every pair of boxes over the summed areas
    set areas [lmap box $boxes {
        lassign $box low_x low_y high_x high_y
        expr {($high_x - $low_x) * ($high_y - $low_y)}
    }]
    set overlap 0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            lassign [lindex $boxes $i] low_x low_y high_x high_y
            lassign [lindex $boxes $j] other_low_x other_low_y other_high_x other_high_y
            set width [expr {min($high_x, $other_high_x) - max($low_x, $other_low_x)}]
            set height [expr {min($high_y, $other_high_y) - max($low_y, $other_low_y)}]
            if {$width > 0 && $height > 0} {
                incr overlap [expr {$width * $height}]
            }
        }
    }
    set area_sum [tcl::mathop::+ {*}$areas]
    set ratio -
    if {$area_sum > 0} {
        set ratio [format %.4f [expr {double($overlap) / $area_sum}]]
    }
    lappend lines [format "scan_geometry: total %d chains  macros %d  hops %d  crossings %d  area mean %.3f um2  max %.3f um2  overlap %s" \
        [llength $chains] [llength $macros] $hop_total $crossing_total [expr {$area_sum / $square / [llength $areas]}] \
        [expr {[tcl::mathfunc::max {*}$areas] / $square}] $ratio]
    return $lines
}

proc report_scan_wirelength {args} {
    set options [dict create -chains {} -scan_in scan_in* -scan_out scan_out* -latch_cells {DLLx* DHLx*} -output {} \
        -trace {} -geometry 0]
    foreach {option value} $args {
        if {![dict exists $options $option]} {
            error "unknown option $option"
        }
        dict set options $option $value
    }
    if {[dict get $options -geometry] ni {0 1}} {
        error "-geometry takes 0 or 1"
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
    set chains {}
    set trace [list "ladysmith_scan_trace\t1" {[trace]} [join {scan_in position instance cell role edge domain} "\t"]]
    foreach name [lsort -dictionary [dict keys $inputs]] {
        set port [dict get $inputs $name]
        set driver $port
        set position 0
        set length 0
        set flops 0
        set latches 0
        set repeaters 0
        set hops {}
        set pins {}
        while 1 {
            lassign [scan_wirelength::next_stage $driver] sink reach passed
            set length [expr {$length + $reach}]
            lappend hops [list [scan_wirelength::point $driver] [scan_wirelength::point $sink]]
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
            lappend pins [scan_wirelength::point $sink] [scan_wirelength::point $driver]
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
        lappend chains [dict create scan_in [$port getName] scan_out [$sink getName] hops $hops pins $pins]
        lappend lines [format "scan_wirelength: chain %s -> %s  flops %d  latches %d  repeaters %d  wirelength %.3f um" \
            [$port getName] [$sink getName] $flops $latches $repeaters $microns]
    }
    if {[dict get $options -chains] ne "" && [llength $lines] != [dict get $options -chains]} {
        error "[llength $lines] chains traced, [dict get $options -chains] expected"
    }
    lappend lines [format "scan_wirelength: total %d chains  flops %d  wirelength %.3f um" [llength $lines] $flop_total $total]
    if {[dict get $options -geometry]} {
        lappend lines {*}[scan_wirelength::geometry_lines $block $chains]
    }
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
