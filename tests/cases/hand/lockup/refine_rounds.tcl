# lockup: later rounds with a port hold margin, checked against a fresh timer at both corners and flushed

source [file join [file dirname [info script]] .. support session.tcl]
source [file join $hand_dir support trace.tcl]
source [file join $case_dir setup_unfixed.tcl]

# After round one the scan_in hop holds about 78 ps at FF and -340 ps at SS, where its capture tree of thirty
# buffers runs late against the fixed input delay. The flop hops hold 13 to 22 ps at FF and the latch's D pin 30.5 ps,
# so the latch variant's margin of 40 ps pads nearly every hop and the latch stage too.
set variant $env(ROUNDS_VARIANT)
switch -- $variant {
    port {
        set hold_margin 10
        set port_margin 110
    }
    latch {
        set hold_margin 40
        set port_margin 70
    }
    default {
        error "unknown variant $variant"
    }
}

# The timer below reads the same database with the same parasitics, and files carry three decimals
set tolerance 0.1

proc report_rows {text title} {
    set rows {}
    set header {}
    set inside 0
    foreach line [split $text "\n"] {
        if {!$inside} {
            set inside [expr {[string trim $line] eq $title}]
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0} {
            break
        }
        if {$header eq ""} {
            set header $fields
            continue
        }
        set row [dict create]
        foreach column $header field $fields {
            dict set row $column $field
        }
        lappend rows $row
    }
    require {$inside && $header ne ""} "report has no $title section"
    return [list $header $rows]
}

proc number {value} {
    return [string is double -strict $value]
}

# Raw row lines of one report section, for rows whose columns hold blanks
proc section_lines {text title} {
    set lines {}
    set inside 0
    set header 0
    foreach line [split $text "\n"] {
        if {!$inside} {
            set inside [expr {[string trim $line] eq $title}]
            continue
        }
        if {[string trim $line] eq ""} {
            break
        }
        if {$header} {
            lappend lines $line
        }
        set header 1
    }
    return $lines
}

# Hold slack of each endpoint at one corner, from a fresh timer on the refined database
proc timed_holds {corner db endpoints} {
    set out [file join $::out_dir rounds_${::variant}_$corner.holds]
    file delete $out
    lassign [fresh_openroad [string map [list @PLATFORM@ [file join $::hand_dir support platform.tcl] @CORNER@ $corner \
        @DB@ $db @SDC@ [shift_sdc] @ENDPOINTS@ [list $endpoints] @OUT@ $out] {
source @PLATFORM@
foreach lib [corner_libs @CORNER@] {
    read_liberty $lib
}
read_db @DB@
read_sdc @SDC@
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement
set holds {}
foreach endpoint @ENDPOINTS@ {
    set object [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
    set worst -
    foreach path [find_timing_paths -path_delay min -to $object -group_path_count 100 -endpoint_path_count 10] {
        set slack [get_property $path slack]
        if {$worst eq "-" || $slack < $worst} {
            set worst $slack
        }
    }
    dict set holds $endpoint $worst
}
set channel [open @OUT@ w]
puts -nonewline $channel $holds
close $channel
}] rounds_${::variant}_timer_$corner] status output
    require {$status == 0 && [file exists $out]} "$corner timer failed: [string range $output end-600 end]"
    return [expr {[file exists $out] ? [read_text $out] : {}}]
}

# Pass cells from a net to one input pin, or "missing" when the pin is not reached
proc cells_to_pin {net target {depth 0}} {
    if {$net eq "NULL"} {
        return missing
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $target} {
            return {}
        }
        if {$depth < 72 && [is_pass_cell [master_of $inst]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set rest [cells_to_pin [$output getNet] $target [expr {$depth + 1}]]
                    if {$rest ne "missing"} {
                        return [concat [list [$inst getName]] $rest]
                    }
                }
            }
        }
    }
    return missing
}

# refine with the port margin
open_case cts.odb
load_stitcher
set scandef [file join $out_dir rounds_$variant.scandef]
set report [file join $out_dir rounds_$variant.report]
if {[catch {refine_scan_chains {*}[refine_arguments -hold_margin $hold_margin -port_hold_margin $port_margin \
        -scandef $scandef -report $report -change_list [file join $out_dir rounds_$variant.changes]]} message]} {
    require 0 "refine_scan_chains: $message"
    finish
}
set refined [file join $out_dir rounds_$variant.odb]
set netlist [file join $out_dir rounds_$variant.v]
write_db $refined
write_verilog $netlist
foreach name {problem plan results} {
    write_text [file join $out_dir rounds_$variant.$name] [dict get $ladysmith::last_run $name]
}
set plan [table_sections [dict get $ladysmith::last_run plan]]
set problem [table_sections [dict get $ladysmith::last_run problem]]
set results [table_sections [dict get $ladysmith::last_run results]]

# chains in the netlist
set chains [trace_chains]
check_traced_chains $chains
check_scandef_against_trace $scandef $chains
if {[catch {check_scan_chains {*}[check_arguments $scandef]} message]} {
    require 0 "check_scan_chains after the later rounds: $message"
}
if {[catch {check_placement} message]} {
    require 0 "placement not legal after the later rounds: $message"
}

# report sections and columns
set text [expr {[file exists $report] ? [read_text $report] : ""}]
lassign [report_rows $text hops] hop_header hop_rows
require {[lsearch -glob $hop_header *slow*hold*] >= 0} "the report's hops section has no slow-corner hold column: $hop_header"
lassign [report_rows $text latches] latch_header latch_rows
set latch_holds [lsearch -all -inline -glob $latch_header *hold*]
require {[llength $latch_holds] >= 2 && [lsearch -glob $latch_holds *slow*] >= 0} \
    "the report's latches section has no latch-stage hold at both corners: $latch_header"
require {[lsearch -glob $latch_header *setup*] >= 0} "the report's latches section has no latch-stage setup: $latch_header"
lassign [report_rows $text summary] summary_header summary_rows
set rounds ""
set slow_worst 0
foreach row $summary_rows {
    if {[string match *round* [dict get $row figure]]} {
        set rounds [dict get $row value]
    }
    if {[string match *slow*hold* [dict get $row figure]]} {
        set slow_worst 1
    }
}
require {[string is integer -strict $rounds] && $rounds >= 1 && $rounds <= 4} \
    "the report's summary gives rounds run '$rounds', a count up to 4 expected"
require {$slow_worst} "the report's summary has no worst timed hold at the slow corner"

# hops, endpoints and targets
set measured [dict create]
if {[dict exists $results measured]} {
    foreach row [dict get $results measured] {
        dict set measured [dict get $row position] $row
    }
}
require {[dict size $measured] > 0} "the kept results have no \[measured\] rows"
set unfixed [dict create]
foreach row [dict get $plan unfixed] {
    dict lappend unfixed [dict get $row position] $row
}
set entry_pins [dict create]
foreach row [dict get $problem elements] {
    dict set entry_pins [dict get $row id] [lindex [split [dict get $row members] ,] 0]/[dict get $row entry_term]
}
set targets [dict create]
set last 0
foreach row [dict get $plan hops] {
    set last [expr {max($last, [dict get $row position])}]
}
foreach row [dict get $plan hops] {
    set position [dict get $row position]
    set to [dict get $row to]
    set endpoint [expr {[dict exists $entry_pins $to] ? [dict get $entry_pins $to] : $to}]
    set kind [expr {$position == $last && ![dict exists $entry_pins $to] ? "port" : "flop"}]
    dict set targets $endpoint [list $position [expr {$position == 0 ? $port_margin : $hold_margin}] $kind]
}
set latches [dict get $plan lockups]
require {[llength $latches] > 0} "the later rounds left no lockup latch"
foreach latch $latches {
    dict set targets [dict get $latch name]/D [list [dict get $latch position] $hold_margin latch]
}

# every hop timed by a fresh timer at both corners
set smallest_slow Inf
foreach row [dict get $problem delay_cells] {
    set smallest_slow [expr {min($smallest_slow, [dict get $row slow])}]
}

# The last round that added cells, from the names
set padded_scan_in 0
set last_round 1
foreach row [dict get $plan delays] {
    if {[regexp {_([0-9]+)$} [dict get $row name] -> number]} {
        set last_round [expr {max($last_round, $number / 1000000 + 1)}]
        if {[dict get $row position] == 0 && $number >= 1000000} {
            set padded_scan_in 1
        }
    }
}
foreach corner {fast slow} column {hold slow_hold} latch_column {latch_hold latch_slow_hold} {
    set holds [timed_holds $corner $refined [dict keys $targets]]
    dict for {endpoint target} $targets {
        lassign $target position wanted kind
        if {![dict exists $holds $endpoint] || ![number [dict get $holds $endpoint]]} {
            require 0 "$corner: the timer finds no hold path to $endpoint"
            continue
        }
        set slack [dict get $holds $endpoint]
        set where "$corner hop $position ($endpoint, timed $slack)"
        set kept_column [expr {$kind eq "latch" ? $latch_column : $column}]
        set kept -
        if {[dict exists $measured $position $kept_column]} {
            set kept [dict get $measured $position $kept_column]
        }
        # The scan_out hop is compared at the port itself, not at the input of its port buffer where the hop model
        # ends it. A latched hop's own hold may be given as the worse of its two stages.
        set agreed [expr {[number $kept] && abs($kept - $slack) <= $tolerance}]
        foreach latch $latches {
            if {$kind eq "flop" && [dict get $latch position] == $position && [number $kept]} {
                set stage [expr {[dict exists $holds [dict get $latch name]/D] ? [dict get $holds [dict get $latch name]/D] : "-"}]
                set agreed [expr {$agreed || ([number $stage] && abs($kept - min($slack, $stage)) <= $tolerance)}]
            }
        }
        require {$agreed} "$where: the results give $kept_column $kept"
        if {$slack >= $wanted - $tolerance} {
            continue
        }
        if {$position == 0 && $slack >= $hold_margin - $tolerance} {
            # A scan_in hop may stop between the margins where round 4 could not reach the port margin, or where one
            # more cell would take its setup below the default margin of 0 ps
            set setup [expr {[dict exists $measured 0 setup] ? [dict get $measured 0 setup] : "-"}]
            set setup_bound [expr {[number $setup] && $setup < $smallest_slow}]
            require {$last_round == 4 || $setup_bound} \
                "$where: short of the $port_margin ps port margin, last cells in round $last_round, timed setup $setup"
            continue
        }
        require {[dict exists $unfixed $position]} "$where: short of $wanted ps and not unfixed"
        if {$kind eq "latch" && [dict exists $unfixed $position]} {
            set named 0
            foreach row [dict get $unfixed $position] {
                if {[dict get $row cause] eq "timed_hold" && [dict get $row object] eq [regsub {/D$} $endpoint {}]} {
                    set named 1
                }
                if {[dict get $row cause] in {hold_and_setup no_room}} {
                    set named 1
                }
            }
            require {$named} "$where: latch stage short and not unfixed timed_hold with the latch as its object:\
                [dict get $unfixed $position]"
        }
    }
}
require {$last_round <= 4} "delay cells named for round $last_round, the rounds stop after round 4"
if {$variant eq "port"} {
    require {$padded_scan_in} "no later round padded the scan_in hop toward the $port_margin ps port margin"
}

# the latch rows of the report give the latch stage's last timing
# The reason column holds blanks, so each row is searched as a whole
foreach latch $latches {
    set listed [regexp -all -inline {\S+} \
        [lsearch -inline -regexp [section_lines $text latches] "\\m[dict get $latch name]\\M"]]
    if {$listed eq ""} {
        require 0 "the report's latches section does not list [dict get $latch name]"
        continue
    }
    foreach column {latch_hold latch_slow_hold latch_setup} {
        set value [expr {[dict exists $measured [dict get $latch position] $column] ?
            [dict get $measured [dict get $latch position] $column] : "-"}]
        set found 0
        foreach field $listed {
            if {[number $field] && [number $value] && abs($field - $value) <= 0.01} {
                set found 1
            }
        }
        require {$found} "the report's row of [dict get $latch name] does not give its $column of $value"
    }
}

# hops that meet their holds and miss setup
# The run passes neither -setup_margin nor -cross_clock_hold_margin, so refine takes 0 and the hold margin plus 30.
set margins [list hold $hold_margin port $port_margin cross [expr {$hold_margin + 30}] setup 0]
puts "hops short of setup alone: [lmap row [setup_only_hops $results $margins] {dict get $row position}]"
foreach message [setup_unfixed_messages [dict get $ladysmith::last_run plan] [dict get $ladysmith::last_run results] \
        $text $margins] {
    require 0 $message
}

# latch-stage cells between the launching flop and the latch, hop cells between the latch and the SI pin
set block [ord::get_db_block]
set latch_stage 0
foreach latch $latches {
    set position [dict get $latch position]
    set launch [$block findInst [dict get $latch clock_from]]
    set before [cells_to_pin [[$launch findITerm QN] getNet] [dict get $latch name]/D]
    set capture_pin ""
    foreach row [dict get $plan hops] {
        if {[dict get $row position] == $position && [dict exists $entry_pins [dict get $row to]]} {
            set capture_pin [dict get $entry_pins [dict get $row to]]
        }
    }
    set after [cells_to_pin [[[$block findInst [dict get $latch name]] findITerm Q] getNet] $capture_pin]
    require {$before ne "missing"} "no path from [dict get $latch clock_from]/QN to [dict get $latch name]/D"
    require {$after ne "missing"} "no path from [dict get $latch name]/Q to $capture_pin"
    foreach row [dict get $plan delays] {
        if {[dict get $row position] != $position} {
            continue
        }
        if {![dict exists $row stage]} {
            require 0 "\[delays\] of the plan has no stage column"
            break
        }
        if {[dict get $row stage] eq "latch"} {
            incr latch_stage
            require {[dict get $row name] in $before} "latch-stage cell [dict get $row name] is not ahead of the latch"
        } else {
            require {[dict get $row name] in $after} "hop cell [dict get $row name] is not after the latch"
        }
    }
}
puts "$variant: rounds run $rounds, last cells in round $last_round, $latch_stage latch-stage cells, [llength [dict get $plan delays]] delay cells"

# flush through the refined netlist
set flush [file join $repo_dir tools flush flush.tcl]
set status 0
if {[catch {exec tclsh $flush -netlist $netlist -top $case_top -scandef $scandef -chains $case_chains -scan_clk clk \
        -test_mode "" -work [file join $out_dir flush_$variant] -jobs 1 2>@1} output options]} {
    set status [lindex [dict get $options -errorcode] 2]
}
write_text [file join $out_dir flush_$variant.log] $output
require {$status eq "0" && [string match "*flush: PASS*" $output]} "flush failed: [string range $output end-600 end]"

finish
