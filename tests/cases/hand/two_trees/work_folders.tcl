# two_trees: where the commands make their work folders, and which they keep

source [file join [file dirname [info script]] .. support session.tcl]
source [file join [file dirname [info script]] .. support trace.tcl]

set variant $env(WORK_VARIANT)
set folders_dir [file join $out_dir work_folders $variant]
file delete -force $folders_dir

proc fresh_folder {name} {
    set path [file normalize [file join $::folders_dir $name]]
    file mkdir $path
    return $path
}

# In /tmp only this process's folders count, since flows running beside the test make their own there.
proc work_entries {dir} {
    set pattern [expr {$dir eq "/tmp" ? "ladysmith_[pid]_*" : "ladysmith_*"}]
    return [lsort [lmap path [glob -nocomplain -directory $dir $pattern] {file normalize $path}]]
}

proc new_entries {before after} {
    return [lmap path $after {expr {$path in $before ? [continue] : $path}}]
}

# The folder that ends an error message, or empty. The note may stand in parentheses.
proc kept_folder {message} {
    if {[regexp {(?:^|[^(])work folder kept: ([^\s()]+)\s*$} $message -> folder] ||
        [regexp {\(work folder kept: ([^\s()]+)\)\s*$} $message -> folder]} {
        return [file normalize $folder]
    }
    return ""
}

# Checks return messages, so that a planted fault can be shown to trip them

# One new folder under root, named at the end of the message, and nothing new in /tmp
proc kept_messages {tag root root_before tmp_before message} {
    set messages {}
    set added [new_entries $root_before [work_entries $root]]
    if {[llength $added] != 1} {
        lappend messages "$tag: [llength $added] new ladysmith_* entries under $root, one expected: $added"
    }
    set folder [kept_folder $message]
    if {$folder eq ""} {
        lappend messages "$tag: the message does not end with the kept folder: $message"
    } elseif {[llength $added] == 1 && $folder ne [lindex $added 0]} {
        lappend messages "$tag: the message names $folder, the folder under $root is [lindex $added 0]"
    }
    if {[llength $added] == 1 && ![file isdirectory [lindex $added 0]]} {
        lappend messages "$tag: [lindex $added 0] is not a folder"
    }
    set in_tmp [new_entries $tmp_before [work_entries /tmp]]
    if {$root ne "/tmp" && [llength $in_tmp] > 0} {
        lappend messages "$tag: new ladysmith_* entries in /tmp: $in_tmp"
    }
    return $messages
}

# One new folder under root after a passing command
proc one_folder_messages {tag root root_before} {
    set added [new_entries $root_before [work_entries $root]]
    if {[llength $added] != 1} {
        return [list "$tag: [llength $added] new ladysmith_* entries under $root, one expected: $added"]
    }
    if {![file isdirectory [lindex $added 0]]} {
        return [list "$tag: [lindex $added 0] is not a folder"]
    }
    return {}
}

# No new folder under root and nothing new in /tmp
proc none_left_messages {tag root root_before tmp_before} {
    set messages {}
    set added [new_entries $root_before [work_entries $root]]
    if {[llength $added] > 0} {
        lappend messages "$tag: ladysmith_* entries left under $root: $added"
    }
    set in_tmp [new_entries $tmp_before [work_entries /tmp]]
    if {[llength $in_tmp] > 0} {
        lappend messages "$tag: new ladysmith_* entries in /tmp: $in_tmp"
    }
    return $messages
}

proc require_none {messages} {
    foreach message $messages {
        require 0 $message
    }
}

# A planted fault must trip the check
proc require_some {tag messages} {
    require {[llength $messages] > 0} "$tag: the check finds nothing wrong"
    foreach message $messages {
        puts "expected: $message"
    }
}

proc set_work_environment {work tmpdir} {
    foreach {name value} [list LADYSMITH_WORK $work TMPDIR $tmpdir] {
        if {$value eq "<unset>"} {
            unset -nocomplain ::env($name)
        } else {
            set ::env($name) $value
        }
    }
}

# Runs a command, returns {failed message}
proc run_command {tag command} {
    set failed [catch {uplevel 1 $command} message]
    puts "$tag: [expr {$failed ? "failed" : "passed"}]: $message"
    return [list $failed $message]
}

# Disconnects one SI in the middle of the first chain, returns {iterm net} to mend it
proc break_chain {} {
    set items [dict get [lindex [trace_chains] 0] items]
    set victim [lindex $items [expr {[llength $items] / 2}] 0]
    set iterm [[[ord::get_db_block] findInst $victim] findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    return [list $iterm $net]
}

proc mend_chain {broken} {
    lassign $broken iterm net
    $iterm connect $net
}

proc check_command {} {
    return [list check_scan_chains {*}[check_arguments [file join $::out_dir form.scandef]]]
}

# A failing check_scan_chains under root, its folder kept and named
proc failing_check {tag root} {
    set root_before [work_entries $root]
    set tmp_before [work_entries /tmp]
    lassign [run_command $tag [check_command]] failed message
    require {$failed} "$tag: check_scan_chains passes on a broken chain"
    require_none [kept_messages $tag $root $root_before $tmp_before $message]
    return $message
}

require {[file exists [file join $out_dir formed.odb]] && [file exists [file join $out_dir form.scandef]]} \
    "no formed database or SCANDEF"
if {[llength $failures] > 0} {
    finish
}

switch -- $variant {
    failed_check {
        set tmpdir [fresh_folder tmp]
        set_work_environment <unset> $tmpdir
        open_case formed.odb
        load_stitcher
        break_chain
        failing_check failed_check $tmpdir
    }
    failed_form {
        set tmpdir [fresh_folder tmp]
        set_work_environment <unset> $tmpdir
        open_case placed.odb
        load_stitcher
        set tmp_before [work_entries /tmp]
        lassign [run_command failed_form {
            form_scan_chains {*}[form_arguments -segments [file join $case_dir bad_segments rise_then_fall.txt]]
        }] failed message
        require {$failed} "failed_form: form_scan_chains takes a rising-to-falling segment"
        require {[string match "*ladysmith: error: *" $message]} "failed_form: message not in the documented form"
        require_none [kept_messages failed_form $tmpdir {} $tmp_before $message]
    }
    passed_check {
        set tmpdir [fresh_folder tmp]
        set_work_environment <unset> $tmpdir
        open_case formed.odb
        load_stitcher
        set tmp_before [work_entries /tmp]
        lassign [run_command passed_check [check_command]] failed message
        require {!$failed} "passed_check: check_scan_chains fails on the formed design"
        require_none [none_left_messages passed_check $tmpdir {} $tmp_before]

        # the check sees the folder a failing command keeps
        break_chain
        failing_check planted $tmpdir
        require_some planted [none_left_messages planted $tmpdir {} $tmp_before]
    }
    passed_form {
        set tmpdir [fresh_folder tmp]
        set_work_environment <unset> $tmpdir
        open_case placed.odb
        load_stitcher

        # the check sees the folder a failing form keeps
        set tmp_before [work_entries /tmp]
        lassign [run_command planted {
            form_scan_chains {*}[form_arguments -segments [file join $case_dir bad_segments rise_then_fall.txt]]
        }] failed message
        require {$failed} "planted: form_scan_chains takes a rising-to-falling segment"
        require_some planted [none_left_messages planted $tmpdir {} $tmp_before]

        # The failed form left the design as it was, so the same session can form it
        set root_before [work_entries $tmpdir]
        set tmp_before [work_entries /tmp]
        lassign [run_command passed_form {form_scan_chains {*}[form_arguments]}] failed message
        require {!$failed} "passed_form: form_scan_chains fails on the placed design"
        require_none [none_left_messages passed_form $tmpdir $root_before $tmp_before]
    }
    kept_work {
        set work [fresh_folder work]
        set tmpdir [fresh_folder tmp]
        set_work_environment $work $tmpdir
        open_case formed.odb
        load_stitcher

        # a passing command keeps its folder under LADYSMITH_WORK
        set tmp_before [work_entries /tmp]
        lassign [run_command kept_work [check_command]] failed message
        require {!$failed} "kept_work: check_scan_chains fails on the formed design"
        require_none [one_folder_messages kept_work $work {}]
        require_none [none_left_messages kept_work $tmpdir {} $tmp_before]

        # a failing one keeps a second folder there and names it
        set broken [break_chain]
        failing_check kept_work_failed $work
        require_none [none_left_messages kept_work_failed $tmpdir {} $tmp_before]

        # the keep check sees a passing command without LADYSMITH_WORK, which keeps nothing
        mend_chain $broken
        set_work_environment <unset> [fresh_folder planted_tmp]
        set work_before [work_entries $work]
        lassign [run_command planted [check_command]] failed message
        require {!$failed} "planted: check_scan_chains fails on the mended chain"
        require_some planted [one_folder_messages planted $work $work_before]
    }
    empty_work {
        set tmpdir [fresh_folder tmp]
        set_work_environment "" $tmpdir
        open_case formed.odb
        load_stitcher
        break_chain
        failing_check empty_work $tmpdir
    }
    no_tmpdir {
        open_case formed.odb
        load_stitcher
        break_chain

        # TMPDIR empty, then unset: the folder goes straight under /tmp
        foreach {tag tmpdir} {empty_tmpdir "" unset_tmpdir <unset>} {
            set_work_environment <unset> $tmpdir
            set tmp_before [work_entries /tmp]
            lassign [run_command $tag [check_command]] failed message
            require {$failed} "$tag: check_scan_chains passes on a broken chain"
            set folder [kept_folder $message]
            require {$folder ne ""} "$tag: the message does not end with the kept folder"
            require_none [kept_messages $tag /tmp $tmp_before $tmp_before $message]

            # the check sees a message without its note
            set note [string last "work folder kept:" $message]
            require_some planted_$tag [kept_messages planted_$tag /tmp $tmp_before $tmp_before \
                [string range $message 0 [expr {$note - 1}]]]

            # Remove only the folder this command named, since other users share /tmp
            if {[string match /tmp/ladysmith_* $folder] && $folder ni $tmp_before && [file isdirectory $folder]} {
                file delete -force $folder
            }
        }
    }
    default {
        error "unknown variant $variant"
    }
}

finish
