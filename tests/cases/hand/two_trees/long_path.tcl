# two_trees: 72 buffers and delay cells in series between two chain members, traced by the check and by refine

source [file join [file dirname [info script]] .. support session.tcl]
source [file join $hand_dir support trace.tcl]

set stage $env(LONG_PATH_STAGE)
set series 72

# Moves a flop's SI behind count cells in series, buffers and delay cells in turn, placed on the flop
proc insert_series {flop count} {
    set block [ord::get_db_block]
    set inst [$block findInst $flop]
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name long_path_$index
        make_instance $name [expr {$index % 2 ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        set cell [$block findInst $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block long_path_net_$index]
        [$cell findITerm Y] connect $net
    }
    $si connect $net
}

open_case [expr {$stage eq "check" ? "formed.odb" : "cts.odb"}]
load_stitcher

# the second and third flops of the first chain
set chain [lindex [trace_chains] 0]
set target [lindex [dict get $chain items] 2 0]
require {[is_scan_flop [lindex [dict get $chain items] 1 1]] && [is_scan_flop [lindex [dict get $chain items] 2 1]]} \
    "the first chain does not start with two flops"
insert_series $target $series
set chains [trace_chains]
check_traced_chains $chains
set passed [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] long_path_*]]
puts "$stage: $passed cells in series ahead of $target/SI"
require {$passed == $series} "$passed cells inserted, $series wanted"

switch -- $stage {
    check {
        set scandef [file join $out_dir form.scandef]
    }
    refine {
        set scandef [file join $out_dir long_path_refine.scandef]
        if {[catch {refine_scan_chains {*}[refine_arguments -scandef $scandef \
                -report [file join $out_dir long_path_refine.report]]} message]} {
            require 0 "refine_scan_chains through $series cells in series: $message"
            finish
        }
        set plan [table_sections [dict get $ladysmith::last_run plan]]
        set problem [table_sections [dict get $ladysmith::last_run problem]]
        set members {}
        foreach row [dict get $problem elements] {
            lappend members {*}[split [dict get $row members] ,]
        }
        require {[lsort $members] eq [scannable_flops]} "refine's problem holds {$members}, not every scannable flop"
        check_traced_chains [trace_chains]
    }
    default {
        error "unknown stage $stage"
    }
}
if {[catch {check_scan_chains {*}[check_arguments $scandef]} message]} {
    require 0 "check_scan_chains through $series cells in series: $message"
}
finish
