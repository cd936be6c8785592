#!/usr/bin/env tclsh
# Scan wirelength, chain boxes and macro crossings from a placement table, the cells' LEF and a hand-listed hop table,
# for testing
# usage: expected_wirelength.tcl NETLIST PLACEMENT HOPS LEF...
# prints: chain wirelength wires box_low_x box_low_y box_high_x box_high_y crossings

lassign $argv netlist placement hops
set lefs [lrange $argv 3 end]

proc rows {path} {
    set channel [open $path r]
    set result {}
    foreach line [split [read $channel] "\n"] {
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend result [split $line "\t"]
        }
    }
    close $channel
    return $result
}

# cells of the netlist
set channel [open $netlist r]
set cell_of [dict create]
foreach {whole cell name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_\w+)\s+(\S+)\s*\(} [read $channel]] {
    dict set cell_of $name $cell
}
close $channel

# pin centres, the mean of the centres of every rectangle of the pin, and macro sizes
set pin_centre [dict create]
set size [dict create]
foreach lef $lefs {
    set channel [open $lef r]
    set macro {}
    set pin {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s+SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} {
            dict set size $macro [list $width $height]
            continue
        }
        if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            continue
        }
        if {$pin ne "" && [regexp {^\s+RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)} $line -> x1 y1 x2 y2]} {
            set sum_x [expr {$sum_x + ($x1 + $x2) / 2.0}]
            set sum_y [expr {$sum_y + ($y1 + $y2) / 2.0}]
            incr count
        }
        if {$pin ne "" && [regexp "^\\s+END $pin\\s*$" $line]} {
            dict set pin_centre $macro/$pin [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            set pin {}
        }
    }
    close $channel
}

set location [dict create]
set macros {}
foreach row [rows $placement] {
    lassign $row name x y master
    dict set location $name [list $x $y]
    if {$master ne ""} {
        lassign [dict get $size $master] width height
        lappend macros [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    }
}

proc point {reference} {
    global location cell_of pin_centre
    if {[dict exists $location $reference]} {
        return [dict get $location $reference]
    }
    lassign [split $reference /] instance pin
    set centre [dict get $pin_centre [dict get $cell_of $instance]/$pin]
    lassign [dict get $location $instance] x y
    return [list [expr {$x + [lindex $centre 0]}] [expr {$y + [lindex $centre 1]}]]
}

# Crossing by sampling the straight segment, a point counting only when it lies more than 1e-6 um inside a
# macro, so a segment along an edge does not count.
proc crosses {from to} {
    global macros
    lassign $from x1 y1
    lassign $to x2 y2
    for {set step 0} {$step <= 10000} {incr step} {
        set x [expr {$x1 + ($x2 - $x1) * $step / 10000.0}]
        set y [expr {$y1 + ($y2 - $y1) * $step / 10000.0}]
        foreach macro $macros {
            lassign $macro low_x low_y high_x high_y
            if {$x > $low_x + 1e-6 && $x < $high_x - 1e-6 && $y > $low_y + 1e-6 && $y < $high_y - 1e-6} {
                return 1
            }
        }
    }
    return 0
}

# Wires run pin to pin through the repeaters. A hop runs straight from a port or a QN or Q pin to the next SI or D
# pin or port, and its scan pins bound the chain's box.
set totals [dict create]
set wire_count [dict create]
set crossings [dict create]
set box [dict create]
set start {}
foreach row [rows $hops] {
    lassign $row chain from to
    lassign [point $from] x1 y1
    lassign [point $to] x2 y2
    if {![dict exists $totals $chain]} {
        dict set totals $chain 0.0
        dict set crossings $chain 0
        dict set box $chain [list 1e9 1e9 -1e9 -1e9]
    }
    dict incr wire_count $chain
    dict set totals $chain [expr {[dict get $totals $chain] + abs($x1 - $x2) + abs($y1 - $y2)}]

    if {$start eq ""} {
        set start [list $x1 $y1]
    }
    if {[string first / $to] < 0 || [lindex [split $to /] 1] in {SI D}} {
        dict incr crossings $chain [crosses $start [list $x2 $y2]]
        set start {}
    }
    foreach reference [list $from $to] {
        if {[lindex [split $reference /] 1] in {SI D QN Q}} {
            lassign [point $reference] x y
            lassign [dict get $box $chain] low_x low_y high_x high_y
            dict set box $chain [list [expr {min($low_x, $x)}] [expr {min($low_y, $y)}] [expr {max($high_x, $x)}] \
                [expr {max($high_y, $y)}]]
        }
    }
}
dict for {chain total} $totals {
    puts [format "%s %.4f %d %.4f %.4f %.4f %.4f %d" $chain $total [dict get $wire_count $chain] \
        {*}[dict get $box $chain] [dict get $crossings $chain]]
}
