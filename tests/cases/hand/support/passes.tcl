source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] trace.tcl]

proc stage_checks {stage scandef report} {
    # Only the refine pass legalizes what it adds, so port buffers of the form pass wait for the flow's legalizer
    if {$stage eq "refine" && [catch {check_placement} message]} {
        require 0 "placement not legal after $stage: $message"
    }
    set chains [trace_chains]
    check_traced_chains $chains
    check_scandef_against_trace $scandef $chains

    # report lists every latch and has an unfixed section
    require {[file exists $report]} "$stage report $report was not written"
    if {[file exists $report]} {
        set text [read_text $report]
        foreach section {chains latches unfixed} {
            require {[string first $section [string tolower $text]] >= 0} "$stage report has no $section section"
        }
        foreach chain $chains {
            foreach item [dict get $chain items] {
                if {[is_latch [lindex $item 1]]} {
                    require {[string first [lindex $item 0] $text] >= 0} "$stage report does not list latch [lindex $item 0]"
                }
            }
        }
    }

    # the stitcher's own check agrees
    if {[catch {check_scan_chains {*}[check_arguments $scandef]} message]} {
        require 0 "check_scan_chains after $stage: $message"
    }

    set case_checks [file join $::case_dir checks.tcl]
    if {[file exists $case_checks]} {
        set traced $chains
        source $case_checks
    }
    return $chains
}

open_case placed.odb
load_stitcher
set ::placed_flops [scannable_flops]

# form pass
set scandef [file join $out_dir form.scandef]
set report [file join $out_dir form.report]
if {[catch {form_scan_chains {*}[form_arguments -scandef $scandef -report $report \
        -change_list [file join $out_dir form.changes]]} message]} {
    require 0 "form_scan_chains: $message"
    finish
}
write_db [file join $out_dir formed.odb]
stage_checks form $scandef $report

# clock tree
build_clock_tree
write_db [file join $out_dir cts.odb]

# refine pass
set scandef [file join $out_dir refine.scandef]
set report [file join $out_dir refine.report]
if {[catch {refine_scan_chains {*}[refine_arguments -scandef $scandef -report $report \
        -change_list [file join $out_dir refine.changes]]} message]} {
    require 0 "refine_scan_chains: $message"
    finish
}
write_db [file join $out_dir refined.odb]
stage_checks refine $scandef $report

# write_scandef gives the same chains
set written [file join $out_dir written.scandef]
if {[catch {write_scandef $written} message]} {
    require 0 "write_scandef: $message"
} else {
    check_scandef_against_trace $written [trace_chains]
}

require {[scannable_flops] eq $::placed_flops} "the scannable set changed across the passes"
finish
