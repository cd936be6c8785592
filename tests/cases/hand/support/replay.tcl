source [file join [file dirname [info script]] session.tcl]

# Replays a change list on a fresh copy of the pass's input in a new process, without the stitcher
proc replay_matches {pass input_db changes} {
    lassign [design_files ${pass}_tool] tool_verilog tool_def
    set replay_verilog [file join $::out_dir ${pass}_replay.v]
    set replay_def [file join $::out_dir ${pass}_replay.def]
    set libs [corner_libs slow $::case_macros]
    lassign [fresh_openroad [string map [list @DB@ [file join $::out_dir $input_db] @LIBS@ $libs @CHANGES@ $changes \
        @VERILOG@ $replay_verilog @DEF@ $replay_def] {
read_db @DB@
foreach lib {@LIBS@} {
    read_liberty $lib
}
source @CHANGES@
write_verilog @VERILOG@
write_def @DEF@
}] ${pass}_replay] status output
    require {$status == 0} "$pass change list does not replay: [string range $output end-600 end]"
    if {$status != 0} {
        return
    }
    require {[statements $tool_verilog] eq [statements $replay_verilog]} "$pass replay gives another netlist"
    require {[statements $tool_def] eq [statements $replay_def]} "$pass replay gives another placement or connectivity"
}

open_case placed.odb
load_stitcher

# form pass on a fresh copy of the placed database
set changes [file join $out_dir replay_form.changes]
if {[catch {form_scan_chains {*}[form_arguments -change_list $changes]} message]} {
    require 0 "form_scan_chains: $message"
    finish
}
require {[file exists $changes]} "form change list was not written"
replay_matches form placed.odb $changes

# refine pass on the tree database
build_clock_tree
write_db [file join $out_dir replay_cts.odb]
set changes [file join $out_dir replay_refine.changes]
if {[catch {refine_scan_chains {*}[refine_arguments -change_list $changes]} message]} {
    require 0 "refine_scan_chains: $message"
    finish
}
require {[file exists $changes]} "refine change list was not written"
replay_matches refine replay_cts.odb $changes

finish
