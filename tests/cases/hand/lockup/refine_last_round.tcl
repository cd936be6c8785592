# lockup: the final plan and report give each hop's status from the last round that timed it

source [file join [file dirname [info script]] .. support session.tcl]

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

finish
