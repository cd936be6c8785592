source [file join [file dirname [info script]] .. support session.tcl]

# A refine pass edits the design, so every run opens cts.odb in its own process and hands back a dict:
# failed, message, instances and chains before and after, delay instances, and the pass's problem, plan and results.
proc refine_in_child {tag options} {
    set result_path [file join $::out_dir $tag.result]
    file delete $result_path
    set script [string map [list @SESSION@ [file join $::hand_dir support session.tcl] \
        @TRACE@ [file join $::hand_dir support trace.tcl] @OPTIONS@ [list $options] @RESULT@ $result_path] {
source @SESSION@
source @TRACE@

proc chain_orders {} {
    set orders {}
    foreach chain [trace_chains] {
        lappend orders [lmap item [dict get $chain items] {lindex $item 0}]
    }
    return $orders
}

proc delay_instances {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ladysmith_delay_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

open_case cts.odb
load_stitcher
set result [dict create instances_before [llength [[ord::get_db_block] getInsts]] chains_before [chain_orders]]
set failed [catch {refine_scan_chains {*}[refine_arguments {*}@OPTIONS@]} message]
dict set result failed $failed
dict set result message $message
dict set result instances_after [llength [[ord::get_db_block] getInsts]]
dict set result chains_after [chain_orders]
dict set result delays [delay_instances]
dict set result run [expr {$failed ? {} : $ladysmith::last_run}]
write_text @RESULT@ $result
}]
    lassign [fresh_openroad $script refine_func_sdc_$tag] status output
    if {$status != 0 || ![file exists $result_path]} {
        require 0 "$tag: refine process failed: [string range $output end-600 end]"
        return ""
    }
    return [read_text $result_path]
}

# Figures of the report's summary section
proc summary_figure {report figure} {
    set inside 0
    foreach line [split [read_text $report] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {$fields eq "summary"} {
            set inside 1
        } elseif {$inside && [lindex $fields 0] eq $figure} {
            return [lindex $fields 1]
        }
    }
    require 0 "$report has no summary figure $figure"
    return ""
}

proc second_round {name} {
    return [expr {[regexp {_([0-9]+)$} $name -> number] && $number >= 1000000}]
}

# Timed hold of every hop in round one, as a dict of "chain position" to ps.
# The plan predicts a hop with later-round cells as its timed hold before that round plus their fast delays, less
# the margin, so that is undone here. Every other hop kept its round-one cells, and the final timing stands for it.
# A hop padded in more than one later round shows only the last round's timing in the plan, so it is left out.
proc round_one_holds {result margin} {
    set fast [dict create]
    foreach row [rows $result problem delay_cells] {
        dict set fast [dict get $row cell] [dict get $row fast]
    }
    set added [dict create]
    set rounds [dict create]
    foreach row [rows $result plan delays] {
        if {[second_round [dict get $row name]]} {
            set hop "[dict get $row chain] [dict get $row position]"
            dict lappend added $hop [dict get $fast [dict get $row cell]]
            regexp {_([0-9]+)$} [dict get $row name] -> number
            dict set rounds $hop [expr {$number / 1000000}] 1
        }
    }
    set holds [dict create]
    foreach row [rows $result results measured] {
        dict set holds "[dict get $row chain] [dict get $row position]" [dict get $row hold]
    }
    foreach row [rows $result plan hops] {
        set hop "[dict get $row chain] [dict get $row position]"
        if {[dict exists $rounds $hop] && [dict size [dict get $rounds $hop]] > 1} {
            dict unset holds $hop
        } elseif {[dict exists $added $hop]} {
            dict set holds $hop [expr {[dict get $row hold] + $margin - [tcl::mathop::+ {*}[dict get $added $hop]]}]
        }
    }
    return $holds
}

proc worst {holds} {
    return [tcl::mathfunc::min {*}[dict values $holds]]
}

proc second_round_count {result} {
    set count 0
    foreach name [dict get $result delays] {
        incr count [second_round $name]
    }
    return $count
}

proc require_run {tag result} {
    if {$result eq ""} {
        return 0
    }
    require {![dict get $result failed]} "$tag: refine_scan_chains: [dict get $result message]"
    return [expr {![dict get $result failed]}]
}

set hold_margin 10
set reports [dict create]
foreach tag {shift_only functional shift_as_functional} {
    dict set reports $tag [file join $out_dir refine_func_sdc_$tag.report]
}

# functional mode with more hold uncertainty
# The appended line replaces the shift SDC's 10 ps, so the functional mode asks for 50 ps more hold than the shift mode.
set func_sdc [file join $out_dir func_hold60.sdc]
write_text $func_sdc "[read_text [shift_sdc]]\nset_clock_uncertainty -hold 60 \[all_clocks\]\n"

# The scan_in hops keep the hold margin here, so that the two runs pad alike where their timing agrees.
set shift_only [refine_in_child shift_only [list -port_hold_margin $hold_margin -report [dict get $reports shift_only]]]
set functional [refine_in_child functional [list -func_sdc $func_sdc -port_hold_margin $hold_margin \
    -report [dict get $reports functional]]]
if {![require_run shift_only $shift_only] || ![require_run functional $functional]} {
    finish
}

set shift_holds [round_one_holds $shift_only $hold_margin]
set func_holds [round_one_holds $functional $hold_margin]
puts "round one worst timed hold: [format %.3f [worst $shift_holds]] ps shift only,\
    [format %.3f [worst $func_holds]] ps with -func_sdc"
require {[worst $func_holds] < [worst $shift_holds]} \
    "round one worst timed hold [worst $func_holds] with -func_sdc is not below [worst $shift_holds] without it"
set compared 0
dict for {hop hold} $shift_holds {
    if {[dict exists $func_holds $hop]} {
        incr compared
        set drop [expr {$hold - [dict get $func_holds $hop]}]
        require {abs($drop - 50) <= 1} "hop $hop: round one hold [format %.3f $drop] ps below the shift-only run's, 50 expected"
    }
}
require {$compared >= [dict size $shift_holds] / 2} "only $compared hops have a round-one hold in both runs"

set shift_added [second_round_count $shift_only]
set func_added [second_round_count $functional]
set shift_cells [summary_figure [dict get $reports shift_only] delay_cells]
set func_cells [summary_figure [dict get $reports functional] delay_cells]
puts "second-round delay cells: $shift_added shift only, $func_added with -func_sdc;\
    report delay_cells $shift_cells and $func_cells"
require {$func_added > $shift_added} "second round added $func_added delay cells with -func_sdc, $shift_added without"
require {$func_cells ne "" && $shift_cells ne "" && $func_cells > $shift_cells} \
    "report counts $func_cells delay cells with -func_sdc, $shift_cells without"
require {[llength [rows $functional plan delays]] == [llength [dict get $functional delays]]} \
    "plan lists [llength [rows $functional plan delays]] delay cells, netlist has [llength [dict get $functional delays]]"

# final hold where there was room
set unfixed {}
foreach row [rows $functional plan unfixed] {
    lappend unfixed "[dict get $row chain] [dict get $row position]"
}
foreach row [rows $functional results measured] {
    set hop "[dict get $row chain] [dict get $row position]"
    if {$hop ni $unfixed} {
        require {[dict get $row hold] >= $hold_margin} \
            "hop $hop: final timed hold [dict get $row hold] below the $hold_margin ps margin and not reported unfixed"
    }
}
puts "final worst timed hold with -func_sdc: [summary_figure [dict get $reports functional] worst_timed_hold] ps,\
    unfixed hops: $unfixed"

# shift SDC given as the functional one
# Its two scan clocks make every hop between the trees a functional path that changes clock, and the default cross
# margin would pad those hops beyond the shift mode's needs. The cross margin is set to the hold margin here, so the run
# must match the shift-only one.
set shift_as_functional [refine_in_child shift_as_functional [list -func_sdc [shift_sdc] \
    -cross_clock_hold_margin $hold_margin -port_hold_margin $hold_margin \
    -report [dict get $reports shift_as_functional]]]
if {[require_run shift_as_functional $shift_as_functional]} {
    require {[dict get $shift_as_functional chains_after] eq [dict get $shift_only chains_after]} \
        "chains differ when -func_sdc names the shift SDC"
    require {[llength [dict get $shift_as_functional delays]] == [llength [dict get $shift_only delays]]} \
        "[llength [dict get $shift_as_functional delays]] delay cells when -func_sdc names the shift SDC,\
        [llength [dict get $shift_only delays]] without -func_sdc"
    set same_worst [summary_figure [dict get $reports shift_as_functional] worst_timed_hold]
    set shift_worst [summary_figure [dict get $reports shift_only] worst_timed_hold]
    require {$same_worst eq $shift_worst} "worst timed hold $same_worst with the shift SDC as functional, $shift_worst without"
    puts "shift SDC as functional: [llength [dict get $shift_as_functional delays]] delay cells, worst timed hold\
        $same_worst ps"
}

# missing functional SDC
set missing [file join $out_dir no_such_func.sdc]
set missing_run [refine_in_child missing_func_sdc [list -func_sdc $missing]]
if {$missing_run ne ""} {
    set message [dict get $missing_run message]
    puts "missing functional SDC: $message"
    require {[dict get $missing_run failed]} "refine_scan_chains with a missing -func_sdc file did not stop"
    require {[string match "*ladysmith: error: *" $message]} "message not in the documented form: $message"
    require {[string first no_such_func.sdc $message] >= 0} "message does not name the missing file: $message"
    require {[dict get $missing_run instances_after] == [dict get $missing_run instances_before]} \
        "instance count went from [dict get $missing_run instances_before] to [dict get $missing_run instances_after]"
    require {[dict get $missing_run chains_after] eq [dict get $missing_run chains_before]} \
        "chains changed after a refused -func_sdc"
}

finish
