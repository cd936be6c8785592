source [file join [file dirname [info script]] .. support session.tcl]

# Rows of the report's wirelength budget section, as a dict of chain to {present cap length refused state}
proc budget_rows {report} {
    set rows [dict create]
    set inside 0
    foreach line [split [read_text $report] "\n"] {
        if {[string tolower [string trim $line]] eq "wirelength budget"} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0} {
            break
        }
        if {[lindex $fields 0] ne "chain"} {
            dict set rows [lindex $fields 0] [lrange $fields 1 end]
        }
    }
    return $rows
}

open_case cts.odb
load_stitcher

# no growth allowed
set report [file join $out_dir refine_zero_growth.report]
if {[catch {refine_scan_chains {*}[refine_arguments -max_wirelength_growth 0 -report $report]} message]} {
    require 0 "refine_scan_chains -max_wirelength_growth 0: $message"
    finish
}

set rows [budget_rows $report]
require {[dict size $rows] == $case_chains} "wirelength budget section has [dict size $rows] rows for $case_chains chains"
dict for {chain fields} $rows {
    if {[llength $fields] != 5} {
        require 0 "$chain: budget row is not present, cap, length, refused and state: $fields"
        continue
    }
    lassign $fields present cap length refused state
    require {abs($cap - $present) <= 0.002} "$chain: cap $cap differs from present $present at zero growth"
    set expected [expr {$length > $cap + 0.002 ? "above" : ($refused > 0 ? "held" : "free")}]
    require {$state eq $expected} "$chain: state $state, length $length cap $cap refused $refused give $expected"
    puts "$chain: present $present cap $cap length $length refused $refused $state"
}

finish
