source [file join [file dirname [info script]] .. support session.tcl]
source [file join [file dirname [info script]] .. support trace.tcl]
source [file join $case_dir hop_checks.tcl]

proc expect_caught {fault messages} {
    require {[llength $messages] > 0} "planted fault not caught: $fault"
    foreach message $messages {
        puts "caught, $fault: $message"
    }
}

# Rewrites the rows of one section of a problem or plan text. The script gets each row as the dict row and
# returns it.
proc rewrite_rows {text section script} {
    set lines {}
    set current ""
    set header {}
    foreach line [split $text "\n"] {
        if {[regexp {^\[(\w+)\]$} $line -> current]} {
            set header {}
        } elseif {$current eq $section && $line ne "" && [string index $line 0] ne "#"} {
            if {$header eq ""} {
                set header [split $line "\t"]
            } else {
                set row [dict create]
                foreach column $header field [split $line "\t"] {
                    dict set row $column $field
                }
                set row [apply [list row $script] $row]
                set line [join [lmap column $header {dict get $row $column}] "\t"]
            }
        }
        lappend lines $line
    }
    return [join $lines "\n"]
}

proc append_row {text section fields} {
    set lines [split $text "\n"]
    set start [lsearch -exact $lines "\[$section\]"]
    if {$start < 0} {
        error "no \[$section\] section"
    }
    return [join [linsert $lines [expr {$start + 2}] [join $fields "\t"]] "\n"]
}

# The report a plan gives, written by the stitcher's own report command
proc plan_report {tag plan_text} {
    set plan_path [file join $::out_dir planted_$tag.plan]
    set report_path [file join $::out_dir planted_$tag.report]
    write_text $plan_path $plan_text
    ladysmith::core report [file join $::out_dir refine.problem] $plan_path [file join $::out_dir refine.results] \
        $report_path
    return [read_text $report_path]
}

# files of the refine pass
foreach name {problem plan results report} {
    set path [file join $out_dir refine.$name]
    require {[file exists $path]} "no $path from the refine pass"
}
if {[llength $failures] > 0} {
    finish
}
set problem_text [read_text [file join $out_dir refine.problem]]
set plan_text [read_text [file join $out_dir refine.plan]]
set report_text [read_text [file join $out_dir refine.report]]
set problem [table_sections $problem_text]
set plan [table_sections $plan_text]
set ::half [expr {$case_period / 2.0}]
open_case refined.odb
load_stitcher

# unaltered files pass
set clean [concat [model_messages $problem $plan $report_text $half $half] [plan_latch_messages $plan $report_text] \
    [edge_hop_messages $plan $problem]]
require {$clean eq ""} "the pass's own files fail the checks: $clean"

# expectation of the old model
set messages [model_messages $problem $plan $report_text 0 $case_period]
expect_caught "H_edge 0 and S_edge T expected" $messages
require {[lsearch -all -glob $messages "*timed*"] ne ""} "the old model's expectation agrees with the timed slack"

# a plan of the old model
set old_plan_text [rewrite_rows $plan_text hops {
    if {[dict get $row edges] eq "fr"} {
        dict set row hold [format %.3f [expr {[dict get $row hold] - $::half}]]
        dict set row setup [format %.3f [expr {[dict get $row setup] + $::half}]]
    }
    return $row
}]
set old_report [plan_report old_model $old_plan_text]
expect_caught "plan and report of the old model" \
    [model_messages $problem [table_sections $old_plan_text] $old_report $half $half]

# a DHLx1 planned on the edge hop
set hop [edge_hop $plan]
set launch [dict get [lindex [rows_where [dict get $problem elements] id [dict get $hop from]] 0] members]
set capture [dict get [lindex [rows_where [dict get $problem elements] id [dict get $hop to]] 0] members]
set latch_plan_text [rewrite_rows $plan_text hops {
    if {[dict get $row edges] eq "fr"} {
        dict set row lockup ladysmith_lockup_0
        dict set row status latch
        dict set row cause planted
    }
    return $row
}]
set location [[[ord::get_db_block] findInst $launch] getLocation]
set latch_plan_text [append_row $latch_plan_text lockups [list ladysmith_lockup_0 DHLx1_ASAP7_75t_R \
    [dict get $hop chain] [dict get $hop position] $launch {*}[lmap value $location {ladysmith::microns $value}] planted]]
set latch_report [plan_report latch $latch_plan_text]
set latch_plan [table_sections $latch_plan_text]
expect_caught "DHLx1 on the edge hop in the plan" \
    [concat [plan_latch_messages $latch_plan $latch_report] [edge_hop_messages $latch_plan $problem]]

# rising ahead of falling in the traced chain
set chains [trace_chains]
require {[order_messages refined $chains] eq ""} "the refined chains fail the order check"
set chain [lindex $chains 0]
set items [dict get $chain items]
set position [lsearch -index 0 -exact $items $launch]
require {[lindex $items $position+1 0] eq $capture} "traced chain does not hop from $launch to $capture"
dict set chain items [lreplace $items $position $position+1 [lindex $items $position+1] [lindex $items $position]]
expect_caught "rising flop ahead of a falling one" [order_messages swapped [list $chain]]

# a DHLx1 on the edge hop in the netlist, clocked from the launching flop's leaf
set block [ord::get_db_block]
set launch_inst [$block findInst $launch]
set si [[$block findInst $capture] findITerm SI]
set hop_net [$si getNet]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster DHLx1_ASAP7_75t_R] ladysmith_lockup_0]
$latch setLocation {*}$location
$latch setPlacementStatus PLACED
set latch_net [odb::dbNet_create $block ladysmith_lockup_net_0]
[$latch findITerm D] connect $hop_net
[$latch findITerm CLK] connect [[$launch_inst findITerm CLK] getNet]
$si disconnect
$si connect $latch_net
[$latch findITerm Q] connect $latch_net
set chains [trace_chains]
expect_caught "DHLx1 on the edge hop in the netlist" [traced_latch_messages planted $chains]

# A failed check keeps its work folder, so it goes to the build folder rather than /tmp.
set env(LADYSMITH_WORK) [file join $out_dir planted_work]
file mkdir $env(LADYSMITH_WORK)
set failed [catch {check_scan_chains {*}[check_arguments [file join $out_dir refine.scandef]]} message]
puts "check_scan_chains with the planted latch: $message"
require {$failed} "check_scan_chains passes with a DHLx1 on the edge hop"

finish
