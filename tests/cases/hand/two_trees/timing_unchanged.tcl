source [file join [file dirname [info script]] .. support session.tcl]

# Reports and constraints as the flow session sees them, without write_sdc's dated header
proc timing_text {tag} {
    estimate_parasitics -placement
    sta::redirect_string_begin
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -group_path_count 5 -fields {slew cap}
    }
    report_tns
    report_wns
    report_clock_properties
    set text [sta::redirect_string_end]
    set sdc [file join $::out_dir $tag.sdc]
    write_sdc $sdc
    foreach line [split [read_text $sdc] "\n"] {
        if {[string index $line 0] ne "#"} {
            append text $line "\n"
        }
    }
    write_text [file join $::out_dir $tag.timing] $text
    return $text
}

# The same reports from a new process that reads the saved database and the flow SDC
proc fresh_timing_text {db tag propagated} {
    set script [string map [list @SUPPORT@ [file join $::hand_dir support platform.tcl] @DB@ [file join $::out_dir $db] \
        @SDC@ [file join $::case_dir flow.sdc] @PROPAGATED@ $propagated @OUT@ [file join $::out_dir $tag.timing] \
        @SDC_OUT@ [file join $::out_dir $tag.sdc]] {
source @SUPPORT@
read_db @DB@
read_flow_corners
read_sdc @SDC@
source [file join $platform_dir setRC.tcl]
if {@PROPAGATED@} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
sta::redirect_string_begin
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -group_path_count 5 -fields {slew cap}
}
report_tns
report_wns
report_clock_properties
set text [sta::redirect_string_end]
write_sdc @SDC_OUT@
set channel [open @SDC_OUT@]
foreach line [split [read $channel] "\n"] {
    if {[string index $line 0] ne "#"} {
        append text $line "\n"
    }
}
close $channel
set channel [open @OUT@ w]
puts -nonewline $channel $text
close $channel
}]
    lassign [fresh_openroad $script $tag] status output
    require {$status == 0} "fresh timing session for $db failed: [string range $output end-600 end]"
    if {$status != 0} {
        return ""
    }
    return [read_text [file join $::out_dir $tag.timing]]
}

open_case placed.odb
load_stitcher
set before [timing_text placed]

# a form pass that stops on bad input
catch {form_scan_chains {*}[lreplace [form_arguments] 1 1 1000]}
require {[timing_text after_failed_form] eq $before} "a failed form pass changed the flow session's timing"

# a form pass that edits
if {[catch {form_scan_chains {*}[form_arguments -scandef [file join $out_dir timing_form.scandef]]} message]} {
    require 0 "form_scan_chains: $message"
    finish
}
write_db [file join $out_dir timing_formed.odb]
set formed [timing_text after_form]
require {$formed eq [fresh_timing_text timing_formed.odb fresh_formed 0]} \
    "after the form pass the flow session's timing differs from a fresh session's"

# the check only reads, in child processes
if {[catch {check_scan_chains {*}[check_arguments [file join $out_dir timing_form.scandef]]} message]} {
    require 0 "check_scan_chains: $message"
}
require {[timing_text after_check] eq $formed} "check_scan_chains changed the flow session's timing"

# a refine pass after the tree
build_clock_tree
if {[catch {refine_scan_chains {*}[refine_arguments -scandef [file join $out_dir timing_refine.scandef]]} message]} {
    require 0 "refine_scan_chains: $message"
    finish
}
write_db [file join $out_dir timing_refined.odb]
set refined [timing_text after_refine]
require {$refined eq [fresh_timing_text timing_refined.odb fresh_refined 1]} \
    "after the refine pass the flow session's timing differs from a fresh session's"

if {[catch {check_scan_chains {*}[check_arguments [file join $out_dir timing_refine.scandef]]} message]} {
    require 0 "check_scan_chains after refine: $message"
}
require {[timing_text after_refine_check] eq $refined} "check_scan_chains after refine changed the flow session's timing"

finish
