source [file join [file dirname [info script]] .. support session.tcl]

set func_sdc [file join $case_dir func_cross_clock.sdc]

# Slack figures are written with three decimals, and the timer below reads the same database with the same
# parasitics, so the two agree to rounding.
set tolerance 0.05

# A refine pass edits the design, so each run opens cts.odb in its own process. It hands back failed, message and
# the pass's problem, plan and results, and saves the refined database for the timing below.
proc refine_in_child {tag options} {
    set result_path [file join $::out_dir cross_clock_$tag.result]
    set db_path [file join $::out_dir cross_clock_$tag.odb]
    file delete $result_path $db_path
    set script [string map [list @SESSION@ [file join $::hand_dir support session.tcl] @OPTIONS@ [list $options] \
        @RESULT@ $result_path @DB@ $db_path] {
source @SESSION@
open_case cts.odb
load_stitcher
set failed [catch {refine_scan_chains {*}[refine_arguments {*}@OPTIONS@]} message]
set result [dict create failed $failed message $message run {}]
if {!$failed} {
    dict set result run $ladysmith::last_run
    write_db @DB@
}
write_text @RESULT@ $result
}]
    lassign [fresh_openroad $script refine_cross_clock_$tag] status output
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

# Functional hold at the fast corner, read by a fresh timer on the refined database. For each endpoint it gives the
# worst hold slack and the worst of the paths into it that change clock, between two registers or between a port and
# a register ("-" for none), and for each flop the clocks at its clock pin.
proc functional_timing {tag db endpoints flops} {
    set timing_path [file join $::out_dir cross_clock_$tag.timing]
    file delete $timing_path
    set script [string map [list @PLATFORM@ [file join $::hand_dir support platform.tcl] @DB@ $db @SDC@ $::func_sdc \
        @ENDPOINTS@ [list $endpoints] @FLOPS@ [list $flops] @TIMING@ $timing_path] {
source @PLATFORM@
read_db @DB@
foreach lib [corner_libs fast] {
    read_liberty $lib
}
read_sdc @SDC@
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement

set timing [dict create endpoints {} flops {}]
foreach endpoint @ENDPOINTS@ {
    set object [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
    set hold -
    set cross -
    foreach path [find_timing_paths -path_delay min -to $object -group_path_count 1000 -endpoint_path_count 100] {
        set slack [get_property $path slack]
        if {$hold eq "-" || $slack < $hold} {
            set hold $slack
        }
        set start [get_property $path startpoint]
        set from_register [expr {[get_property $start direction] eq "output"}]
        set to_register [expr {[string first / $endpoint] >= 0}]
        set start_clock [get_name [get_property $path startpoint_clock]]
        set end_clock [get_name [get_property $path endpoint_clock]]
        if {($from_register || $to_register) && $start_clock ne $end_clock && ($cross eq "-" || $slack < $cross)} {
            set cross $slack
        }
    }
    dict set timing endpoints $endpoint [dict create hold $hold cross $cross]
}
foreach flop @FLOPS@ {
    set clocks [get_property [get_pins $flop/CLK] clocks]
    dict set timing flops $flop [lsort -unique [lmap clock $clocks {get_name $clock}]]
}
set channel [open @TIMING@ w]
puts -nonewline $channel $timing
close $channel
}]
    lassign [fresh_openroad $script functional_timing_$tag] status output
    if {$status != 0 || ![file exists $timing_path]} {
        require 0 "$tag: functional timing failed: [string range $output end-600 end]"
        return ""
    }
    return [read_text $timing_path]
}

proc design_key {result key {file problem}} {
    foreach row [rows $result $file design] {
        if {[dict get $row key] eq $key} {
            return [dict get $row value]
        }
    }
    return ""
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

proc lookup_row {row key} {
    return [expr {[dict exists $row $key] ? [dict get $row $key] : "-"}]
}

proc second_round {name} {
    return [expr {[regexp {_([0-9]+)$} $name -> number] && $number >= 1000000}]
}

# Checks one run against a fresh functional timing. Every hop whose functional path changes clock, the port hops
# included, must end at the cross margin or be unfixed, and every other hop is held to the hold margin. A cross-clock
# hop that ends at or above the hold margin on every path has fallen back and is unfixed timed_hold, or setup where
# its own setup is short, never with a cause that says it could not be fixed. One still below the hold margin keeps
# the cause of its last round, which the last timing and the cell delays give. The scan_in hop of chain 1, budgeted on
# another clock, leaves round one near -28 ps at FF with setup for several cells, so it must get later-round cells.
# Outcome says what the cross-clock hops must show: padded (second-round cells on at least one), stacked (two or
# more second-round cells on at least one) or fallback (a margin that no cell set reaches within setup, so that at
# least one hop gets cells and still ends below it).
proc check_run {tag result report hold_margin cross_margin outcome} {
    set tolerance $::tolerance

    # margins in the problem
    set setup_margin [design_key $result setup_margin]
    if {$setup_margin eq ""} {
        set setup_margin 0
    }
    foreach {key expected} [list hold_margin $hold_margin cross_clock_hold_margin $cross_margin] {
        set value [design_key $result $key]
        require {$value eq "" || abs($value - $expected) <= $tolerance} \
            "$tag: problem gives $key $value, $expected expected"
    }

    # element pins
    set entry_pins [dict create]
    set flops {}
    foreach row [rows $result problem elements] {
        set members [split [dict get $row members] ,]
        dict set entry_pins [dict get $row id] [lindex $members 0]/[dict get $row entry_term]
        lappend flops {*}$members
    }

    # hops of the plan
    set hops {}
    set last_position [dict create]
    foreach row [rows $result plan hops] {
        set to [dict get $row to]
        dict set row endpoint [expr {[dict exists $entry_pins $to] ? [dict get $entry_pins $to] : $to}]
        lappend hops $row
        set chain [dict get $row chain]
        if {![dict exists $last_position $chain] || [dict get $row position] > [dict get $last_position $chain]} {
            dict set last_position $chain [dict get $row position]
        }
    }
    require {[llength $hops] > 0} "$tag: plan has no hops"

    set endpoints [lsort -unique [lmap hop $hops {dict get $hop endpoint}]]
    set timing [functional_timing $tag [dict get $result db] $endpoints $flops]
    if {$timing eq ""} {
        return
    }

    # one functional clock per flop
    set clocks {}
    dict for {flop flop_clocks} [dict get $timing flops] {
        require {[llength $flop_clocks] == 1} "$tag: $flop has functional clocks {$flop_clocks}, one expected"
        lappend clocks {*}$flop_clocks
    }
    puts "$tag: functional clocks [lsort -unique $clocks]"

    # what the tool measured, planned and left unfixed
    set measured [dict create]
    foreach row [rows $result results measured] {
        dict set measured "[dict get $row chain] [dict get $row position]" $row
    }
    set fast [dict create]
    set slow [dict create]
    foreach row [rows $result problem delay_cells] {
        dict set fast [dict get $row cell] [dict get $row fast]
        dict set slow [dict get $row cell] [dict get $row slow]
    }
    set largest_fast [tcl::mathfunc::max {*}[dict values $fast]]
    set largest_slow [tcl::mathfunc::max {*}[dict values $slow]]
    set smallest_slow [tcl::mathfunc::min {*}[dict values $slow]]
    set rounds [design_key $result rounds results]
    require {[string is integer -strict $rounds]} "$tag: results give rounds '$rounds'"

    # Round k names its cells from (k - 1) times 1,000,000.
    set added [dict create]
    set added_slow [dict create]
    set last_cell_round [dict create]
    foreach row [rows $result plan delays] {
        if {[second_round [dict get $row name]]} {
            set hop "[dict get $row chain] [dict get $row position]"
            dict lappend added $hop [dict get $fast [dict get $row cell]]
            dict lappend added_slow $hop [dict get $slow [dict get $row cell]]
            regexp {_([0-9]+)$} [dict get $row name] -> number
            dict set last_cell_round $hop [expr {$number / 1000000 + 1}]
        }
    }
    set unfixed [dict create]
    foreach row [rows $result plan unfixed] {
        if {[dict get $row position] ne "-"} {
            dict set unfixed "[dict get $row chain] [dict get $row position]" [dict get $row cause]
        }
    }

    # report against plan and results
    set reported [dict create]
    foreach row [report_rows $report unfixed] {
        if {[dict get $row position] ne "-"} {
            dict set reported "[dict get $row chain] [dict get $row position]" [dict get $row cause]
        }
    }
    require {[lsort -stride 2 $reported] eq [lsort -stride 2 $unfixed]} \
        "$tag: report lists unfixed hops {$reported}, plan {$unfixed}"
    foreach row [report_rows $report hops] {
        set hop "[dict get $row chain] [dict get $row position]"
        if {[dict exists $measured $hop]} {
            set timed [dict get $row timed_hold]
            set expected [dict get $measured $hop hold]
            require {[string is double -strict $timed] && [string is double -strict $expected]
                && abs($timed - $expected) <= $tolerance} \
                "$tag hop $hop: report gives timed hold $timed, results $expected"
        }
    }

    set reported_cross [dict create]
    foreach row [report_rows $report "cross-clock hops"] {
        set column [lsearch -inline -glob [dict keys $row] *cross_hold]
        if {$column eq ""} {
            require 0 "$tag: the report's cross-clock hops row has no cross_hold column: $row"
            continue
        }
        dict set reported_cross "[dict get $row chain] [dict get $row position]" [dict get $row $column]
    }

    set cross_hops 0
    set cross_padded 0
    set cross_stacked 0
    set cross_fallen_back 0
    set port_fallback_cells 0
    set plain_at_ordinary 0
    set port_crossings 0
    foreach row $hops {
        set hop "[dict get $row chain] [dict get $row position]"
        set where "$tag hop $hop ([dict get $row from] to [dict get $row to])"
        if {![dict exists $measured $hop]} {
            require 0 "$where: no \[measured\] row"
            continue
        }
        set hold [dict get $measured $hop hold]
        set cross_hold [dict get $measured $hop cross_hold]
        set endpoint [dict get [dict get $timing endpoints] [dict get $row endpoint]]
        set position [dict get $row position]
        set port_hop [expr {$position == 0 || $position == [dict get $last_position [dict get $row chain]]}]
        set crossing [expr {[dict get $endpoint cross] ne "-"}]
        require {[string is double -strict $hold]} "$where: timed hold '$hold' is not a number"
        require {$cross_hold eq "-" || [string is double -strict $cross_hold]} \
            "$where: cross_hold '$cross_hold' is neither - nor a number"
        if {![string is double -strict $hold] || !($cross_hold eq "-" || [string is double -strict $cross_hold])} {
            continue
        }

        # the functional mode is part of the timed hold
        if {[dict get $endpoint hold] ne "-"} {
            require {$hold <= [dict get $endpoint hold] + $tolerance} \
                "$where: timed hold $hold above the functional hold [dict get $endpoint hold]"
        }

        # second-round cells, and the timed hold of round one behind them
        set cells [expr {[dict exists $added $hop] ? [dict get $added $hop] : {}}]
        set round_one $hold
        if {[llength $cells] > 0} {
            set round_one [expr {[dict get $row hold] + $hold_margin - [tcl::mathop::+ {*}$cells]}]
        }
        set spare $round_one
        if {[llength $cells] > 0} {
            set spare [expr {$round_one + [tcl::mathop::+ {*}$cells] - [tcl::mathfunc::min {*}$cells]}]
        }
        # Hold is padded at the slow corner too, so a cell that the slow corner's last timed hold cannot spare is no
        # cell too many at the fast corner.
        set slow_hold [lookup_row [dict get $measured $hop] slow_hold]
        set slow_needs_cells [expr {[llength $cells] > 0 && [string is double -strict $slow_hold]
            && $slow_hold - [tcl::mathfunc::min {*}[dict get $added_slow $hop]] < $hold_margin}]
        if {$slow_needs_cells} {
            set spare -1e9
        }

        if {$crossing} {
            incr cross_hops
            incr port_crossings $port_hop

            # last timing against the hold margin
            set fast_worst {}
            set slow_worst {}
            foreach column {hold cross_hold} slow_column {slow_hold slow_cross_hold} {
                lappend fast_worst [lookup_row [dict get $measured $hop] $column]
                lappend slow_worst [lookup_row [dict get $measured $hop] $slow_column]
            }
            set at_hold_margin 1
            foreach value [concat $fast_worst $slow_worst] {
                if {$value ne "-" && (![string is double -strict $value] || $value < $hold_margin - $tolerance)} {
                    set at_hold_margin 0
                }
            }
            set fast_worst [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact $fast_worst -]]
            set slow_worst [lsearch -all -inline -not -exact $slow_worst -]
            set slow_worst [expr {[llength $slow_worst] > 0 ? [tcl::mathfunc::min {*}$slow_worst] : $hold_margin}]
            set setup [lookup_row [dict get $measured $hop] setup]
            set setup_short [expr {[string is double -strict $setup] && $setup < $setup_margin - $tolerance}]
            set cause [expr {[dict exists $unfixed $hop] ? [dict get $unfixed $hop] : "none"}]
            set final_cross [dict get $endpoint cross]
            require {$cross_hold ne "-" && abs($cross_hold - $final_cross) <= $tolerance} \
                "$where: cross_hold $cross_hold, the timer gives $final_cross"
            if {$final_cross < $cross_margin - $tolerance} {
                require {[dict exists $unfixed $hop]} \
                    "$where: cross-clock hold $final_cross below the $cross_margin ps cross margin and not unfixed"
            }
            if {[dict exists $reported_cross $hop]} {
                set listed [dict get $reported_cross $hop]
                require {[string is double -strict $listed] && abs($listed - $final_cross) <= $tolerance} \
                    "$where: report lists cross-clock hold $listed, the timer gives $final_cross"
                dict unset reported_cross $hop
            } else {
                require 0 "$where: missing from the report's cross-clock hops"
            }
            if {[llength $cells] > 0} {
                incr cross_padded
                incr cross_stacked [expr {[llength $cells] > 1}]
                require {$spare < $cross_margin} \
                    "$where: second-round cells {$cells} on a round-one hold of $round_one pass the cross margin\
                    by a whole cell"

                # Rounds end with one that adds no cell, and that round worked on the last timing. After round 4 the
                # causes come from the timing before its cells, so only a hop padded in round 4 is known there.
                if {$final_cross < $cross_margin - $tolerance} {
                    set padded_last [expr {[dict exists $last_cell_round $hop] ? [dict get $last_cell_round $hop] : 0}]
                    if {$rounds < 4} {
                        if {$at_hold_margin} {
                            set expected [expr {$setup_short ? "setup" : "timed_hold"}]
                        } elseif {$setup_short} {
                            set expected hold_and_setup
                        } elseif {$hold_margin - $fast_worst > 16 * $largest_fast
                                || $hold_margin - $slow_worst > 16 * $largest_slow} {
                            set expected cell_limit
                        } elseif {[string is double -strict $setup] && $setup - $setup_margin < $smallest_slow} {
                            set expected hold_and_setup
                        } else {
                            set expected {no_room hold_and_setup}
                        }
                    } elseif {$padded_last == 4} {
                        set expected timed_hold
                    } elseif {$at_hold_margin} {
                        set expected {timed_hold setup}
                    } else {
                        set expected {hold_and_setup no_room cell_limit timed_hold}
                    }
                    require {$cause in $expected} \
                        "$where: padded but short of the cross margin, hold $fast_worst at FF and $slow_worst at SS,\
                        setup $setup, unfixed $cause, [join $expected { or }] expected"
                }
            }

            # the fallback toward the hold margin
            if {$at_hold_margin && $final_cross < $cross_margin - $tolerance} {
                set allowed [expr {$setup_short ? {timed_hold setup} : {timed_hold}}]
                require {$cause in $allowed} \
                    "$where: at the hold margin on every path and short of the cross margin, unfixed $cause,\
                    [join $allowed { or }] expected"
                if {[llength $cells] > 0} {
                    incr cross_fallen_back
                }
            }
            if {$position == 0 && [dict get $row from] eq "scan_in\[1\]"} {
                require {[llength $cells] > 0} \
                    "$where: round one leaves $round_one ps at FF with timed setup $setup, and no later-round cells"
                incr port_fallback_cells [expr {[llength $cells] > 0}]
            }
            puts [format "%s: cross-clock, round one %.3f, cells {%s}, cross hold %.3f%s" $where $round_one $cells \
                $final_cross [expr {[dict exists $unfixed $hop] ? ", unfixed [dict get $unfixed $hop]" : ""}]]
            continue
        }

        # every other hop keeps the hold margin
        require {$cross_hold eq "-"} "$where: cross_hold $cross_hold on a hop without a clock change"
        if {[llength $cells] > 0} {
            require {$round_one < $hold_margin} \
                "$where: second-round cells {$cells} on a round-one hold of $round_one, at the $hold_margin ps margin"
            require {$spare < $hold_margin} \
                "$where: second-round cells {$cells} on a round-one hold of $round_one pass the hold margin\
                by a whole cell"
        }
        if {!$port_hop && $hold >= $hold_margin && $hold < $cross_margin && [llength $cells] == 0} {
            incr plain_at_ordinary
        }
    }

    require {[dict size $reported_cross] == 0} \
        "$tag: report lists [dict keys $reported_cross] as cross-clock hops, which have no clock change"

    # the case exercises each rule
    require {$cross_hops > 0} "$tag: no chain hop changes clock in the functional SDC"
    switch -- $outcome {
        padded {
            require {$cross_padded > 0} "$tag: the second round padded no cross-clock hop"
        }
        stacked {
            require {$cross_stacked > 0} "$tag: the second round stacked cells on no cross-clock hop"
        }
        fallback {
            require {$cross_fallen_back > 0} \
                "$tag: no cross-clock hop got later-round cells and ended between the hold and cross margins"
        }
    }
    require {$port_fallback_cells > 0} "$tag: the scan_in hop of chain 1 is missing or got no later-round cells"
    require {$plain_at_ordinary > 0} "$tag: no hop without a clock change ends between the two margins"
    require {$port_crossings > 0} "$tag: no port hop changes clock in the functional SDC"
    puts "$tag: $cross_hops cross-clock hops, $cross_padded padded ($cross_stacked stacked), $cross_fallen_back fallen back;\
        $plain_at_ordinary plain hops between the margins; $port_crossings port hops change clock"
}

# Every run keeps the scan_in hops at the hold margin, which the checks above hold every hop without a clock change to.
# The functional SDC budgets every scan port against clk_core, so a port hop keeps its own clock only where its
# chain end is an ungated core flop.

# cross margin well above the hold margin
set report [file join $out_dir refine_cross_clock_wide.report]
set wide [refine_in_child wide [list -func_sdc $func_sdc -hold_margin 10 -cross_clock_hold_margin 50 \
    -port_hold_margin 10 -report $report]]
if {$wide ne ""} {
    check_run wide $wide $report 10 50 padded
}

# cross margin that needs two cells on a hop
# Cells stacked at one SI pin delay less than their listed sum, so these hops may end short of the margin, and
# must then be unfixed with the cause timed_hold where they reach the hold margin.
set report [file join $out_dir refine_cross_clock_stacked.report]
set stacked [refine_in_child stacked [list -func_sdc $func_sdc -hold_margin 10 -cross_clock_hold_margin 85 \
    -port_hold_margin 10 -report $report]]
if {$stacked ne ""} {
    check_run stacked $stacked $report 10 85 stacked
}

# default cross margin, 30 ps above the hold margin
set report [file join $out_dir refine_cross_clock_default.report]
set default_run [refine_in_child default [list -func_sdc $func_sdc -hold_margin 20 -port_hold_margin 20 \
    -report $report]]
if {$default_run ne ""} {
    check_run default $default_run $report 20 50 padded
}

# cross margin that no cell set reaches within the setup slack, so every cross-clock hop falls back
set report [file join $out_dir refine_cross_clock_unreachable.report]
set unreachable [refine_in_child unreachable [list -func_sdc $func_sdc -hold_margin 10 -cross_clock_hold_margin 300 \
    -port_hold_margin 10 -report $report]]
if {$unreachable ne ""} {
    check_run unreachable $unreachable $report 10 300 fallback
}

# cross margin below the hold margin
open_case cts.odb
load_stitcher

proc expect_margin_error {tag options option value} {
    set before [design_hash $tag.before]
    set failed [catch {refine_scan_chains {*}[refine_arguments -func_sdc $::func_sdc {*}$options]} message]
    set after [design_hash $tag.after]
    require {$failed} "$tag: refine_scan_chains $options did not stop"
    if {$failed} {
        puts "$tag: $message"
        require {[string match "*ladysmith: error: *" $message]} "$tag: message not in the documented form: $message"
        require {[string first $option $message] >= 0} "$tag: message does not name $option: $message"
        require {[string first $value $message] >= 0} "$tag: message does not give the value $value: $message"
    }
    require {$before eq $after} "$tag: netlist or placement changed"
}

expect_margin_error cross_below_hold {-hold_margin 10 -cross_clock_hold_margin 4.5} -cross_clock_hold_margin 4.5
expect_margin_error cross_below_given_hold {-hold_margin 20 -cross_clock_hold_margin 15.5} -cross_clock_hold_margin 15.5
expect_margin_error cross_below_default_hold {-cross_clock_hold_margin 7.5} -cross_clock_hold_margin 7.5
expect_margin_error cross_not_a_number {-cross_clock_hold_margin wide} -cross_clock_hold_margin wide

finish
