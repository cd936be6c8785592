#!/usr/bin/env tclsh
# Scan wirelength from a placement table, the cells' LEF and a hand-listed hop table, for testing
# usage: expected_wirelength.tcl NETLIST PLACEMENT HOPS LEF...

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

# pin centres, the mean of the centres of every rectangle of the pin
set pin_centre [dict create]
foreach lef $lefs {
    set channel [open $lef r]
    set macro {}
    set pin {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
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
foreach row [rows $placement] {
    dict set location [lindex $row 0] [lrange $row 1 2]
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

set totals [dict create]
set hop_count [dict create]
foreach row [rows $hops] {
    lassign $row chain from to
    lassign [point $from] x1 y1
    lassign [point $to] x2 y2
    if {![dict exists $totals $chain]} {
        dict set totals $chain 0.0
    }
    dict incr hop_count $chain
    dict set totals $chain [expr {[dict get $totals $chain] + abs($x1 - $x2) + abs($y1 - $y2)}]
}
dict for {chain total} $totals {
    puts [format "%s %.4f %d" $chain $total [dict get $hop_count $chain]]
}
