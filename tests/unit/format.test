source [file join [file dirname [info script]] lib scan_files.tcl]

proc good_problem {} {
    return [form_problem 2 [scattered_elements {core rise 6 core fall 2}]]
}

proc problem_lines {} {
    set path [work_file lines.problem]
    write_problem $path [good_problem]
    return [split [string trimright [read_text $path] "\n"] "\n"]
}

proc line_number {lines pattern} {
    set index [lsearch -regexp $lines $pattern]
    if {$index < 0} {
        error "no line matches $pattern"
    }
    return [expr {$index + 1}]
}

proc write_lines {name lines} {
    set path [work_file $name.problem]
    set out [open $path w]
    puts $out [join $lines "\n"]
    close $out
    return $path
}

# Exit 2, the file named, and the line number as a word of the message
proc file_error {name lines line} {
    set path [write_lines $name $lines]
    lassign [run_core plan $path [work_file $name.plan]] status output
    set messages [input_error_messages $status $output [list $path [file tail $path]]]
    expect messages {[regexp "\\m$line\\M" $output]} "message does not give line $line: $output"
    return $messages
}

# Accepted variations

test comments_and_blanks "blank lines and comment lines are ignored" -body {
    set lines [problem_lines]
    set lines [linsert $lines 1 "# placed by hand" ""]
    set lines [linsert $lines end "" "# end of elements"]
    set path [write_lines comments_and_blanks $lines]
    lassign [run_core plan $path [work_file comments_and_blanks.plan]] status output
    set status
} -result 0

test sections_any_order "sections in another order give the same plan" -body {
    set problem [good_problem]
    set canonical [work_file canonical.problem]
    write_problem $canonical $problem
    lassign [run_core plan $canonical [work_file canonical.plan]] status_canonical output

    set reordered [work_file reordered.problem]
    set out [open $reordered w]
    puts $out "ladysmith_scan_problem\t1"
    puts $out {[elements]}
    puts $out [join $::columns(elements) "\t"]
    foreach row [dict get $problem elements] {
        set cells {}
        foreach column $::columns(elements) {
            lappend cells [dict get $row $column]
        }
        puts $out [join $cells "\t"]
    }
    puts $out {[ports]}
    puts $out [join $::columns(ports) "\t"]
    foreach row [dict get $problem ports] {
        set cells {}
        foreach column $::columns(ports) {
            lappend cells [dict get $row $column]
        }
        puts $out [join $cells "\t"]
    }
    puts $out {[design]}
    puts $out "key\tvalue"
    dict for {key value} [dict get $problem design] {
        puts $out "$key\t$value"
    }
    close $out
    lassign [run_core plan $reordered [work_file reordered.plan]] status_reordered output
    set messages {}
    expect messages {$status_canonical == 0 && $status_reordered == 0} \
        "exit $status_canonical and $status_reordered: $output"
    if {$status_canonical == 0 && $status_reordered == 0} {
        expect messages {[read_text [work_file canonical.plan]] eq [read_text [work_file reordered.plan]]} \
            "plans differ"
    }
    set messages
} -result {}

# Rejected files

test unknown_version "an unknown version is rejected at line 1" -body {
    set lines [problem_lines]
    lset lines 0 "ladysmith_scan_problem\t2"
    file_error unknown_version $lines 1
} -result {}

test unknown_format "another format name is rejected at line 1" -body {
    set lines [problem_lines]
    lset lines 0 "ladysmith_scan_plan\t1"
    file_error unknown_format $lines 1
} -result {}

test unknown_section "an unknown section is rejected at its line" -body {
    set lines [problem_lines]
    set line [line_number $lines {^\[elements\]$}]
    set lines [linsert $lines $line-1 {[macros]} "name\tx\ty" "ram_0\t10\t10"]
    file_error unknown_section $lines $line
} -result {}

test missing_header "a section without its header line is rejected at that line" -body {
    set lines [problem_lines]
    set line [line_number $lines {^\[elements\]$}]
    set lines [lreplace $lines $line $line]
    file_error missing_header $lines [expr {$line + 1}]
} -result {}

test unknown_column "a header with a misspelled column is rejected at that line" -body {
    set lines [problem_lines]
    set line [expr {[line_number $lines {^\[ports\]$}] + 1}]
    lset lines $line-1 [string map {delay_max delay_maximum} [lindex $lines $line-1]]
    file_error unknown_column $lines $line
} -result {}

test extra_column "a row with an extra column is rejected at that line" -body {
    set lines [problem_lines]
    set line [expr {[line_number $lines {^\[elements\]$}] + 3}]
    lset lines $line-1 "[lindex $lines $line-1]\textra"
    file_error extra_column $lines $line
} -result {}

test missing_column "a row with a column missing is rejected at that line" -body {
    set lines [problem_lines]
    set line [expr {[line_number $lines {^\[ports\]$}] + 3}]
    lset lines $line-1 [join [lrange [split [lindex $lines $line-1] "\t"] 0 end-1] "\t"]
    file_error missing_column $lines $line
} -result {}

test bad_number "a coordinate that is not a number is rejected at its line" -body {
    set lines [problem_lines]
    set line [expr {[line_number $lines {^\[elements\]$}] + 4}]
    set cells [split [lindex $lines $line-1] "\t"]
    lset cells 5 12.5x
    lset lines $line-1 [join $cells "\t"]
    file_error bad_number $lines $line
} -result {}

test bad_chain_count "a chain count that is not a number is rejected at its line" -body {
    set lines [problem_lines]
    set line [line_number $lines "^chains\t"]
    lset lines $line-1 "chains\tfour"
    file_error bad_chain_count $lines $line
} -result {}

test stray_line "a line before any section is rejected at that line" -body {
    set lines [problem_lines]
    set lines [linsert $lines 1 "stray text"]
    file_error stray_line $lines 2
} -result {}

# Impossible requests

test more_chains_than_flops "more chains than flops is an input error naming the counts" -body {
    set problem [form_problem 9 [scattered_elements {core rise 8}]]
    plan_error more_chains_than_flops $problem {8 9}
} -result {}

test rigid_segment_too_long "a rigid segment longer than a chain is an input error naming it" -body {
    set elements [scattered_elements {core rise 8}]
    lappend elements [segment_element 8 {long_reg_0 long_reg_1 long_reg_2 long_reg_3 long_reg_4} segment 50 50 core rise core rise]
    set messages [plan_error rigid_segment_too_long [form_problem 4 $elements] {long_reg_0 long_reg_4}]
    set output [lindex [run_core plan [work_file rigid_segment_too_long.problem] [work_file rigid_segment_too_long.plan]] 1]
    expect messages {[regexp {\m5\M} $output] && [regexp {\m4\M} $output]} "message does not give lengths 5 and 4: $output"
    set messages
} -result {}

test zero_chains "a chain count below one is an input error" -body {
    set problem [form_problem 0 [scattered_elements {core rise 8}]]
    dict set problem ports [port_rows 1]
    plan_error zero_chains $problem {0}
} -result {}

test unpaired_ports "a scan_in without its scan_out is an input error naming the port" -body {
    set problem [form_problem 2 [scattered_elements {core rise 8}]]
    dict set problem ports [lrange [dict get $problem ports] 0 end-1]
    plan_error unpaired_ports $problem {scan_in[1]}
} -result {}

# Other files of the core

test plan_unknown_version "scandef rejects a plan with an unknown version at line 1" -body {
    set problem [good_problem]
    solve plan_unknown_version $problem
    set plan_path [work_file plan_unknown_version.plan]
    set lines [split [read_text $plan_path] "\n"]
    lset lines 0 "ladysmith_scan_plan\t7"
    set out [open $plan_path w]
    puts -nonewline $out [join $lines "\n"]
    close $out
    lassign [run_core scandef [work_file plan_unknown_version.problem] $plan_path [work_file plan_unknown_version.def]] \
        status output
    set messages [input_error_messages $status $output [list $plan_path [file tail $plan_path]]]
    expect messages {[regexp {\m1\M} $output]} "message does not give line 1: $output"
    set messages
} -result {}

test trace_unknown_section "check rejects a trace with an unknown section at its line" -body {
    set problem [good_problem]
    set plan [solve trace_unknown_section $problem]
    set def [work_file trace_unknown_section.def]
    lassign [run_core scandef [work_file trace_unknown_section.problem] [work_file trace_unknown_section.plan] $def] \
        status output
    set trace [work_file trace_unknown_section.trace]
    write_trace $trace [plan_trace_chains $problem $plan] [scannable_rows $problem]
    set lines [split [string trimright [read_text $trace] "\n"] "\n"]
    set line [line_number $lines {^\[scannable\]$}]
    set lines [linsert $lines $line-1 {[latches]} "instance" "x"]
    set out [open $trace w]
    puts $out [join $lines "\n"]
    close $out
    lassign [run_core check $trace $def 2] status output
    set messages [input_error_messages $status $output [list $trace [file tail $trace]]]
    expect messages {[regexp "\\m$line\\M" $output]} "message does not give line $line: $output"
    set messages
} -result {}

test missing_file "a problem that does not exist is an input error naming it" -body {
    set path [work_file no_such.problem]
    lassign [run_core plan $path [work_file no_such.plan]] status output
    input_error_messages $status $output [list $path no_such.problem]
} -result {}

finish_tests
