source [file join [file dirname [info script]] .. support session.tcl]

set func_sdc [file join $case_dir func_port_cross.sdc]

# The refine pass and the timer below read the same database with the same parasitics, so the slacks agree to the
# rounding of the written figures.
set tolerance 0.05

# Each run opens cts.odb in its own process and hands back failed, message and the pass's problem, plan and results.
# The refined database is kept for the timing below.
proc refine_in_child {tag options} {
    set result_path [file join $::out_dir port_cross_$tag.result]
    set db_path [file join $::out_dir port_cross_$tag.odb]
    file delete $result_path $db_path
    set script [string map [list @SESSION@ [file join $::hand_dir support session.tcl] @OPTIONS@ [list $options] \
        @RESULT@ $result_path @DB@ $db_path] {
source @SESSION@
open_case cts.odb
load_stitcher
set failed [catch {refine_scan_chains {*}@OPTIONS@} message]
set result [dict create failed $failed message $message run {}]
if {!$failed} {
    dict set result run $ladysmith::last_run
    write_db @DB@
}
write_text @RESULT@ $result
}]
    lassign [fresh_openroad $script refine_port_cross_$tag] status output
    if {$status != 0 || ![file exists $result_path]} {
        require 0 "$tag: refine process failed: [string range $output end-600 end]"
        return ""
    }
    set result [read_text $result_path]
    if {[dict get $result failed]} {
        require 0 "$tag: refine_scan_chains: [dict get $result message]"
        return ""
    }
    dict set result db $db_path
    return $result
}

# Functional hold at one corner, read by a fresh timer on the refined database. For each endpoint it gives the worst
# hold slack, the worst slack of the paths whose launch and capture clocks differ ("-" for none), and the clock pairs
# of those paths.
proc functional_timing {tag corner db endpoints} {
    set timing_path [file join $::out_dir port_cross_${tag}_$corner.timing]
    file delete $timing_path
    set script [string map [list @PLATFORM@ [file join $::hand_dir support platform.tcl] @CORNER@ $corner @DB@ $db \
        @SDC@ $::func_sdc @ENDPOINTS@ [list $endpoints] @TIMING@ $timing_path] {
source @PLATFORM@
read_db @DB@
foreach lib [corner_libs @CORNER@] {
    read_liberty $lib
}
read_sdc @SDC@
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement

set timing [dict create]
foreach endpoint @ENDPOINTS@ {
    set object [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
    set hold -
    set cross -
    set pairs {}
    foreach path [find_timing_paths -path_delay min -to $object -group_path_count 1000 -endpoint_path_count 100] {
        set slack [get_property $path slack]
        if {$hold eq "-" || $slack < $hold} {
            set hold $slack
        }
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "" || $capture eq ""} {
            continue
        }
        set launch [get_name $launch]
        set capture [get_name $capture]
        set through_port [expr {[[get_property $path startpoint] is_top_level_port]
            || [[get_property $path endpoint] is_top_level_port]}]
        if {$through_port && $launch ne $capture} {
            lappend pairs "$launch>$capture"
            if {$cross eq "-" || $slack < $cross} {
                set cross $slack
            }
        }
    }
    dict set timing $endpoint [dict create hold $hold cross $cross pairs [lsort -unique $pairs]]
}
set channel [open @TIMING@ w]
puts -nonewline $channel $timing
close $channel
}]
    lassign [fresh_openroad $script port_cross_timing_${tag}_$corner] status output
    if {$status != 0 || ![file exists $timing_path]} {
        require 0 "$tag: functional timing at $corner failed: [string range $output end-600 end]"
        return ""
    }
    return [read_text $timing_path]
}

# Rows of one report section: the title line, a header line, then rows up to a blank line
proc report_rows {path title} {
    set rows {}
    set header {}
    set inside 0
    foreach line [split [read_text $path] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {!$inside} {
            set inside [expr {[string tolower [string trim $line]] eq $title}]
            continue
        }
        if {[llength $fields] == 0} {
            break
        }
        if {$header eq ""} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} {
            require 0 "$path: row of section $title does not match its header: $line"
            continue
        }
        set row [dict create]
        foreach column $header field $fields {
            dict set row $column $field
        }
        lappend rows $row
    }
    require {$inside && $header ne ""} "$path has no $title section"
    return $rows
}

proc near {value expected} {
    return [expr {[string is double -strict $value] && [string is double -strict $expected]
        && abs($value - $expected) <= $::tolerance}]
}

# A figure that is missing counts as below
proc below {value margin} {
    return [expr {![string is double -strict $value] || $value < $margin - $::tolerance}]
}

# Checks the port hops of one run against a fresh functional timing at both corners. A port hop whose functional
# path changes clock must carry that path's hold in [measured] and in the report's cross-clock hops, and end at the
# cross margin at both corners or be unfixed. One that ends at or above the hold margin on every path has fallen back
# and is unfixed timed_hold, or setup where its own setup is short, never with a cause that says it could not be
# fixed. A port hop on its own clock has neither. Outcome is padded (a scan_out hop reaches the cross margin with
# later-round cells, and a port hop on its own clock stays below it) or setup_bound (a scan_out hop short of the
# cross margin whose setup is already short gets no later-round cells and is unfixed setup or timed_hold).
proc check_ports {tag result report hold_margin cross_margin outcome} {
    # margins in the problem
    set setup_margin 0
    foreach row [rows $result problem design] {
        if {[dict get $row key] eq "setup_margin"} {
            set setup_margin [dict get $row value]
        }
        if {[dict get $row key] in {hold_margin cross_clock_hold_margin}} {
            set expected [expr {[dict get $row key] eq "hold_margin" ? $hold_margin : $cross_margin}]
            require {[near [dict get $row value] $expected]} \
                "$tag: problem gives [dict get $row key] [dict get $row value], $expected expected"
        }
    }

    # port hops of the plan and their endpoints
    set entry_pins [dict create]
    foreach row [rows $result problem elements] {
        dict set entry_pins [dict get $row id] [lindex [split [dict get $row members] ,] 0]/[dict get $row entry_term]
    }
    set last_position [dict create]
    foreach row [rows $result plan hops] {
        set chain [dict get $row chain]
        if {![dict exists $last_position $chain] || [dict get $row position] > [dict get $last_position $chain]} {
            dict set last_position $chain [dict get $row position]
        }
    }
    set port_hops {}
    foreach row [rows $result plan hops] {
        set position [dict get $row position]
        if {$position == 0} {
            dict set row endpoint [dict get $entry_pins [dict get $row to]]
            dict set row kind scan_in
        } elseif {$position == [dict get $last_position [dict get $row chain]]} {
            dict set row endpoint [dict get $row to]
            dict set row kind scan_out
        } else {
            continue
        }
        lappend port_hops $row
    }
    require {[llength $port_hops] == 4} "$tag: plan has [llength $port_hops] port hops, 4 expected"

    set endpoints [lmap hop $port_hops {dict get $hop endpoint}]
    set timing [dict create]
    foreach corner {fast slow} {
        dict set timing $corner [functional_timing $tag $corner [dict get $result db] $endpoints]
        if {[dict get $timing $corner] eq ""} {
            return
        }
    }

    # what the pass measured, planned, left unfixed and reported
    set measured [dict create]
    foreach row [rows $result results measured] {
        dict set measured "[dict get $row chain] [dict get $row position]" $row
    }
    set later_cells [dict create]
    foreach row [rows $result plan delays] {
        if {[regexp {_([0-9]+)$} [dict get $row name] -> number] && $number >= 1000000} {
            dict lappend later_cells "[dict get $row chain] [dict get $row position]" [dict get $row cell]
        }
    }
    set unfixed [dict create]
    foreach row [rows $result plan unfixed] {
        dict set unfixed "[dict get $row chain] [dict get $row position]" [dict get $row cause]
    }
    set reported_unfixed [dict create]
    foreach row [report_rows $report unfixed] {
        dict set reported_unfixed "[dict get $row chain] [dict get $row position]" [dict get $row cause]
    }
    set reported_cross [dict create]
    foreach row [report_rows $report "cross-clock hops"] {
        set fast_column [lsearch -inline -regexp [dict keys $row] {^(?!.*slow).*cross_hold}]
        set slow_column [lsearch -inline -glob [dict keys $row] *slow*cross_hold*]
        if {$fast_column eq "" || $slow_column eq ""} {
            require 0 "$tag: the report's cross-clock hops row has no cross_hold column for each corner: $row"
            continue
        }
        dict set reported_cross "[dict get $row chain] [dict get $row position]" \
            [list [dict get $row $fast_column] [dict get $row $slow_column]]
    }

    set crossing [dict create scan_in 0 scan_out 0]
    set own_clock 0
    set padded 0
    set own_below_cross 0
    set scan_out_setup_bound 0
    foreach hop $port_hops {
        set key "[dict get $hop chain] [dict get $hop position]"
        set kind [dict get $hop kind]
        set where "$tag $kind hop $key ([dict get $hop from] to [dict get $hop to])"
        if {![dict exists $measured $key]} {
            require 0 "$where: no \[measured\] row"
            continue
        }
        set row [dict get $measured $key]
        set fast [dict get $timing fast [dict get $hop endpoint]]
        set slow [dict get $timing slow [dict get $hop endpoint]]
        set cells [expr {[dict exists $later_cells $key] ? [dict get $later_cells $key] : {}}]
        set cause [expr {[dict exists $unfixed $key] ? [dict get $unfixed $key] : ""}]
        require {[dict get $fast pairs] eq [dict get $slow pairs]} \
            "$where: clock changes {[dict get $fast pairs]} at FF and {[dict get $slow pairs]} at SS"

        # the timed hold covers the functional paths
        foreach column {hold slow_hold} figures [list $fast $slow] {
            if {[dict get $figures hold] ne "-"} {
                require {[string is double -strict [dict get $row $column]]
                    && [dict get $row $column] <= [dict get $figures hold] + $::tolerance} \
                    "$where: $column [dict get $row $column] above the functional hold [dict get $figures hold]"
            }
        }

        if {[dict get $fast cross] eq "-"} {
            incr own_clock
            require {[dict get $row cross_hold] eq "-" && [dict get $row slow_cross_hold] eq "-"} \
                "$where: cross_hold [dict get $row cross_hold] and [dict get $row slow_cross_hold] on a port hop\
                on its register's own clock"
            require {![dict exists $reported_cross $key]} \
                "$where: listed in the report's cross-clock hops on its register's own clock"
            dict unset reported_cross $key
            set lower [expr {min([dict get $row hold], [dict get $row slow_hold])}]
            if {$cause eq "" && ![below $lower $hold_margin] && [below $lower $cross_margin]} {
                incr own_below_cross
            }
            puts [format "%s: own clock, timed hold %s and %s, cells {%s}%s" $where [dict get $row hold] \
                [dict get $row slow_hold] $cells [expr {$cause eq "" ? "" : ", unfixed $cause"}]]
            continue
        }

        # a port path that changes clock
        dict incr crossing $kind
        foreach column {cross_hold slow_cross_hold} figures [list $fast $slow] corner {FF SS} {
            require {[near [dict get $row $column] [dict get $figures cross]]} \
                "$where: $column [dict get $row $column], the timer gives [dict get $figures cross] at $corner"
        }
        if {[dict exists $reported_cross $key]} {
            lassign [dict get $reported_cross $key] listed listed_slow
            require {[near $listed [dict get $fast cross]] && [near $listed_slow [dict get $slow cross]]} \
                "$where: the report lists $listed and $listed_slow, the timer gives [dict get $fast cross] and\
                [dict get $slow cross]"
            dict unset reported_cross $key
        } else {
            require 0 "$where: missing from the report's cross-clock hops"
        }
        set short [expr {[below [dict get $fast cross] $cross_margin] || [below [dict get $slow cross] $cross_margin]}]
        if {$short} {
            require {$cause ne ""} "$where: cross-clock hold [dict get $fast cross] and [dict get $slow cross] below\
                the $cross_margin ps cross margin and not unfixed"
            if {$cause ne ""} {
                set listed nothing
                if {[dict exists $reported_unfixed $key]} {
                    set listed [dict get $reported_unfixed $key]
                }
                require {$listed eq $cause} "$where: unfixed $cause in the plan, the report gives $listed"
            }

            # the fallback toward the hold margin
            set at_hold_margin 1
            foreach column {hold slow_hold cross_hold slow_cross_hold} {
                if {[dict get $row $column] ne "-" && [below [dict get $row $column] $hold_margin]} {
                    set at_hold_margin 0
                }
            }
            set setup_short [below [dict get $row setup] $setup_margin]
            if {$at_hold_margin} {
                set allowed [expr {$setup_short ? {timed_hold setup} : {timed_hold}}]
                require {$cause in $allowed} "$where: at the hold margin on every path and short of the cross margin,\
                    unfixed '$cause', [join $allowed { or }] expected"
            }
            if {$kind eq "scan_out" && $setup_short} {
                require {[llength $cells] == 0} "$where: later-round cells {$cells} on a hop whose setup is short"
                incr scan_out_setup_bound [expr {$at_hold_margin && $cause in {setup timed_hold}
                    && [llength $cells] == 0}]
            }
        } elseif {$kind eq "scan_out" && [llength $cells] > 0} {
            incr padded
        }
        puts [format "%s: %s, cross hold %s at FF and %s at SS, cells {%s}%s" $where [dict get $fast pairs] \
            [dict get $fast cross] [dict get $slow cross] $cells [expr {$cause eq "" ? "" : ", unfixed $cause"}]]
    }

    # the case exercises each rule
    require {[dict get $crossing scan_in] > 0} "$tag: no scan_in hop changes clock in the functional SDC"
    require {[dict get $crossing scan_out] > 0} "$tag: no scan_out hop changes clock in the functional SDC"
    require {$own_clock > 0} "$tag: every port hop changes clock in the functional SDC"
    switch -- $outcome {
        padded {
            require {$padded > 0} "$tag: no scan_out hop reached the cross margin with later-round cells"
            require {$own_below_cross > 0} "$tag: no port hop on its own clock ends between the two margins"
        }
        setup_bound {
            require {$scan_out_setup_bound > 0} \
                "$tag: no scan_out hop short of the cross margin and of setup is unfixed setup or timed_hold without cells"
        }
    }
    puts "$tag: [dict get $crossing scan_in] scan_in and [dict get $crossing scan_out] scan_out hops change clock,\
        $padded padded, $scan_out_setup_bound scan_out held by setup; $own_clock on their own clock, $own_below_cross\
        of them between the margins"
}

# late scan_out strobe, so the scan_out hops have setup for cells
set report [file join $out_dir refine_port_cross_padded.report]
set padded [refine_in_child padded [list -shift_sdc [file join $case_dir shift_late_strobe.sdc] \
    -func_sdc $func_sdc -period $case_period -hold_margin 10 -port_hold_margin 20 -cross_clock_hold_margin 50 \
    -report $report]]
if {$padded ne ""} {
    check_ports padded $padded $report 10 50 padded
}

# the case's own strobe, under which the scan_out hops fail setup
set report [file join $out_dir refine_port_cross_unfixed.report]
set unfixed_run [refine_in_child unfixed [list -shift_sdc [shift_sdc] -func_sdc $func_sdc -period $case_period \
    -hold_margin 10 -port_hold_margin 20 -cross_clock_hold_margin 50 -report $report]]
if {$unfixed_run ne ""} {
    check_ports unfixed $unfixed_run $report 10 50 setup_bound
}

finish
