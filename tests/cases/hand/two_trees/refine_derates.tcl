source [file join [file dirname [info script]] .. support session.tcl]

# The shift SDC sets equal cell and net derates (0.95 and 1.05), which write_sdc folds into one untyped line each,
# and the refine problem must still carry them as its net derates.
open_case cts.odb
load_stitcher

if {[catch {refine_scan_chains {*}[refine_arguments]} message]} {
    require 0 "refine_scan_chains: $message"
    finish
}

set problem [dict get $ladysmith::last_run problem]
foreach {key expected} {net_derate_early 0.95 net_derate_late 1.05} {
    set value ""
    foreach line [split $problem "\n"] {
        if {[regexp "^$key\t(\\S+)" $line -> value]} {
            break
        }
    }
    require {$value ne "" && abs($value - $expected) < 1e-6} "design key $key is '$value', $expected expected"
    puts "$key $value"
}

finish
