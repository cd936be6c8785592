# lockup: the final plan and report give each hop's status from the last round that timed it

source [file join [file dirname [info script]] .. support session.tcl]
source [file join $case_dir setup_unfixed.tcl]

# With a 40 ps hold margin the first round's model leaves the latched hop unfixed hold_and_setup, and the later
# rounds pad its latch stage until both stages meet their margins.
set hold_margin 40
set port_margin 70
set setup_margin 0
# refine's default, since the run passes no -cross_clock_hold_margin
set cross_margin [expr {$hold_margin + 30}]

open_case cts.odb
load_stitcher
set report [file join $out_dir last_round.report]
if {[catch {refine_scan_chains {*}[refine_arguments -hold_margin $hold_margin -port_hold_margin $port_margin \
        -report $report]} message]} {
    require 0 "refine_scan_chains: $message"
    finish
}
foreach name {problem plan results} {
    write_text [file join $out_dir last_round.$name] [dict get $ladysmith::last_run $name]
}
set problem [table_sections [dict get $ladysmith::last_run problem]]
set plan [table_sections [dict get $ladysmith::last_run plan]]
set results [table_sections [dict get $ladysmith::last_run results]]

# first round, from the kept problem
require {![dict exists $problem measured]} "the kept problem is not the first round's"
set first_plan [file join $out_dir last_round.first.plan]
if {[catch {ladysmith::core plan [file join $out_dir last_round.problem] $first_plan} message]} {
    require 0 "scan_plan plan on the first round's problem: $message"
    finish
}
set first_unfixed {}
foreach row [dict get [table_sections [read_text $first_plan]] unfixed] {
    lappend first_unfixed [dict get $row position]
}

# hops whose last timing meets every margin
proc below {value margin} {
    return [expr {$value ne "-" && $value < $margin}]
}

set met {}
foreach row [dict get $results measured] {
    set hold_ok [expr {![below [dict get $row hold] $::hold_margin] && ![below [dict get $row slow_hold] $::hold_margin]}]
    set cross_ok [expr {![below [dict get $row cross_hold] $::cross_margin] &&
        ![below [dict get $row slow_cross_hold] $::cross_margin]}]
    set setup_ok [expr {![below [dict get $row setup] $::setup_margin]}]
    set latch_ok [expr {![below [dict get $row latch_hold] $::hold_margin] &&
        ![below [dict get $row latch_slow_hold] $::hold_margin] && ![below [dict get $row latch_setup] $::setup_margin]}]
    if {$hold_ok && $cross_ok && $setup_ok && $latch_ok} {
        lappend met [dict get $row position]
    }
}
set cleared [lmap position $first_unfixed {expr {$position in $met ? $position : [continue]}}]
puts "unfixed in the first round: $first_unfixed, meeting every margin at the last timing: $met"
require {[llength $cleared] > 0} \
    "no hop is unfixed in the first round and meets its margins at the last timing, so the case shows nothing"

# the final plan
set seen [dict create]
foreach row [dict get $plan unfixed] {
    set key [list [dict get $row chain] [dict get $row position] [dict get $row object]]
    require {![dict exists $seen $key]} "\[unfixed\] of the plan lists $key more than once"
    dict set seen $key 1
    require {[dict get $row position] ni $met} \
        "\[unfixed\] lists hop [dict get $row position] as [dict get $row cause], its last timing meets every margin"
}
foreach row [dict get $plan hops] {
    if {[dict get $row position] in $met} {
        require {[dict get $row status] ne "unfixed"} \
            "hop [dict get $row position] is unfixed [dict get $row cause] in \[hops\], its last timing meets every margin"
    }
}

# the report's unfixed section
set inside 0
set header {}
set seen [dict create]
foreach line [split [read_text $report] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {!$inside} {
        set inside [expr {[string trim $line] eq "unfixed"}]
        continue
    }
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
    set key [list [dict get $row chain] [dict get $row position] [dict get $row object]]
    require {![dict exists $seen $key]} "the report's unfixed section lists $key more than once"
    dict set seen $key 1
    require {[dict get $row position] ni $met} \
        "the report lists hop [dict get $row position] as unfixed [dict get $row cause], its last timing meets every margin"
}
require {$inside} "the report has no unfixed section"

# hops that meet their holds and miss setup
set margins [list hold $hold_margin port $port_margin cross $cross_margin setup $setup_margin]
set plan_text [dict get $ladysmith::last_run plan]
set results_text [dict get $ladysmith::last_run results]
set report_text [read_text $report]
set setup_hops [setup_only_hops $results $margins]
puts "hops short of setup alone: [lmap row $setup_hops {dict get $row position}]"
foreach message [setup_unfixed_messages $plan_text $results_text $report_text $margins] {
    require 0 $message
}

# the same check on copies with one fault planted in each
# Rows of a plan or results section ("[name]", tab separated) or of a report section (by its title) that begin with
# key are replaced by the rows that body returns, given fields and header. An empty key adds body's rows after the
# header instead.
proc rewrite_rows {text title key body} {
    set tabbed [string match {\[*} $title]
    set separator [expr {$tabbed ? "\t" : "  "}]
    set lines {}
    set inside 0
    set header {}
    foreach line [split $text "\n"] {
        if {$inside && ([string trim $line] eq "" || [string index $line 0] eq "\[")} {
            set inside 0
        }
        set fields [expr {$tabbed ? [split $line "\t"] : [regexp -all -inline {\S+} $line]}]
        if {$inside && $header eq ""} {
            set header $fields
            lappend lines $line
            if {$key eq ""} {
                foreach row [apply [list {fields header} $body] {} $header] {
                    lappend lines [join $row $separator]
                }
            }
            continue
        }
        if {$inside && $key ne "" && [lrange $fields 0 [llength $key]-1] eq $key} {
            foreach row [apply [list {fields header} $body] $fields $header] {
                lappend lines [join $row $separator]
            }
            continue
        }
        lappend lines $line
        if {[string trim $line] eq $title} {
            set inside 1
        }
    }
    return [join $lines "\n"]
}

proc with_field {fields header column value} {
    set index [lsearch $header $column]
    return [lreplace $fields $index $index $value]
}

# Each fault is given as the file it changes (plan, results or report) and that file's new text
proc expect_caught {fault pattern file text} {
    set texts [dict create plan $::plan_text results $::results_text report $::report_text]
    dict set texts $file $text
    set messages [setup_unfixed_messages [dict get $texts plan] [dict get $texts results] [dict get $texts report] \
        $::margins]
    require {[lsearch -glob $messages $pattern] >= 0} "planted fault not caught, $fault: $messages"
}

if {[llength $setup_hops] > 0} {
    set hop [lindex $setup_hops 0]
    set key [list [dict get $hop chain] [dict get $hop position]]
    set shifted [expr {[dict get $hop setup] + 0.5}]
    set added [list ladysmith_delay_3000099 HB1xp67_ASAP7_75t_R {*}$key 0 0 0 hop]
    set plan_unfixed {*\[unfixed\] of the plan*}

    expect_caught "plan cause timed_hold" $plan_unfixed plan \
        [rewrite_rows $plan_text {[unfixed]} $key {list [with_field $fields $header cause timed_hold]}]
    expect_caught "plan row twice" $plan_unfixed plan [rewrite_rows $plan_text {[unfixed]} $key {list $fields $fields}]
    expect_caught "plan row dropped" $plan_unfixed plan [rewrite_rows $plan_text {[unfixed]} $key {list}]
    set padded {list [with_field [with_field $fields $header status delay] $header cause -]}
    expect_caught "hop status delay" {*\[hops\] of the plan*} plan [rewrite_rows $plan_text {[hops]} $key $padded]
    expect_caught "round 4 cell on the hop" "*not from the first round*" plan \
        [rewrite_rows $plan_text {[delays]} {} {list $::added}]
    expect_caught "report cause hold_and_setup" "*report's unfixed section*" report \
        [rewrite_rows $report_text unfixed $key {list [with_field $fields $header cause hold_and_setup]}]
    expect_caught "report row dropped" "*report's unfixed section*" report \
        [rewrite_rows $report_text unfixed $key {list}]
    expect_caught "report timed_setup 0.5 ps high" "*report's hops section*" report \
        [rewrite_rows $report_text hops $key {list [with_field $fields $header timed_setup $::shifted]}]
    expect_caught "summary worst_timed_setup 0.5 ps high" "*worst_timed_setup*" report \
        [rewrite_rows $report_text summary worst_timed_setup {list [list worst_timed_setup $::shifted]}]
    expect_caught "measured setup at the margin" "*no kept*" results \
        [rewrite_rows $results_text {[measured]} $key {list [with_field $fields $header setup $::setup_margin]}]
}

finish
