# half_cycle: falling core flops ahead of rising bus flops, no latch, and the edge hop timed half a cycle both ways

source [file join $::case_dir hop_checks.tcl]

foreach message [concat [order_messages $stage $traced] [traced_latch_messages $stage $traced]] {
    require 0 $message
}

if {$stage eq "refine"} {
    # the pass's files, kept for the planted faults
    foreach name {problem plan results} {
        write_text [file join $::out_dir refine.$name] [dict get $ladysmith::last_run $name]
    }
    set problem [table_sections [dict get $ladysmith::last_run problem]]
    set plan [table_sections [dict get $ladysmith::last_run plan]]
    set report_text [read_text $report]
    require {[design_key $problem period] == $::case_period} "problem period [design_key $problem period]"

    foreach message [concat [plan_latch_messages $plan $report_text] [edge_hop_messages $plan $problem]] {
        require 0 $message
    }

    set half [expr {$::case_period / 2.0}]
    foreach message [model_messages $problem $plan $report_text $half $half] {
        require 0 $message
    }
    if {![catch {edge_hop $plan} hop]} {
        lassign [hop_model $problem [dict get $hop from] [dict get $hop to] [dict get $hop length] $half $half] hold setup
        puts "edge hop [dict get $hop from] to [dict get $hop to]: predicted hold [dict get $hop hold] setup\
            [dict get $hop setup], formula [format %.3f $hold] and [format %.3f $setup] ps"
    }

    lassign [old_model_shortfall $problem $plan] old_hold largest
    puts "edge hop: hold [format %.3f $old_hold] ps without the half cycle, largest delay cell $largest ps"
    require {$old_hold < -$largest} \
        "without the half cycle the edge hop's hold is [format %.3f $old_hold] ps, which one $largest ps cell covers"

    # the timer's view of the hop, in fresh processes with one corner each
    set hop [edge_hop $plan]
    set capture [dict get [lindex [rows_where [dict get $problem elements] id [dict get $hop to]] 0] members]
    set paths [dict create]
    foreach kind {hold setup} corner {fast slow} min_max {min max} {
        set text_path [file join $::out_dir timer_$kind.txt]
        file delete $text_path
        lassign [fresh_openroad [string map [list @PLATFORM@ [file join $::hand_dir support platform.tcl] \
            @CORNER@ $corner @DB@ [file join $::out_dir refined.odb] @SDC@ [shift_sdc] @PIN@ $capture/SI \
            @MIN_MAX@ $min_max @OUT@ $text_path] {
source @PLATFORM@
foreach lib [corner_libs @CORNER@] {
    read_liberty $lib
}
read_db @DB@
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement
read_sdc @SDC@
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_checks -to [get_pins @PIN@] -path_delay @MIN_MAX@ -format full_clock_expanded -digits 3
set channel [open @OUT@ w]
puts -nonewline $channel [sta::redirect_string_end]
close $channel
}] timer_$kind] status output
        require {$status == 0 && [file exists $text_path]} "timer process for $kind failed: [string range $output end-600 end]"
        dict set paths $kind [expr {[file exists $text_path] ? [read_text $text_path] : ""}]
    }
    foreach message [timer_messages $problem $plan $report_text $paths] {
        require 0 "edge hop, $message"
    }
    foreach kind {hold setup} {
        if {![catch {timer_path [dict get $paths $kind]} path]} {
            puts "edge hop $kind: launch [dict get $path launch_edge] at [dict get $path launch_time], capture\
                [dict get $path capture_edge] at [dict get $path capture_time], slack [dict get $path slack] ps"
        }
    }
}
