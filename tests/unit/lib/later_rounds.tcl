# Later-round problems, with hold at both corners and the latch stage in [measured]

source [file join [file dirname [info script]] scan_files.tcl]

set columns(measured) {chain position hold slow_hold setup cross_hold slow_cross_hold latch_hold latch_slow_hold
    latch_setup}
set earlier_measured_columns {chain position hold setup cross_hold}

# Port hops are timed with room to spare, so only the hops a test names change
set port_hop [dict create hold 200 slow_hold 220 setup 400]
set fine_hop [dict create hold 40 slow_hold 45 setup 300]

# A chain of one element per inner hop, in reverse id order. Every SI pin gets a fast hold time of 60 ps, so a round
# that read the hop model instead of [measured] would pad every hop. Hops is a list of dicts from position 0 to the
# scan_out hop, with hold, slow_hold and setup and any other [measured] column. Options: domains (one per element,
# core unless given), room (a dict of element to free sites), and further [design] keys.
proc later_setup {hops args} {
    set options [dict create domains {} room {}]
    set design {}
    foreach {key value} $args {
        if {$key in {domains room}} {
            dict set options $key $value
        } else {
            lappend design $key $value
        }
    }
    set count [expr {[llength $hops] - 1}]
    set elements {}
    set timing {}
    for {set id 0} {$id < $count} {incr id} {
        set domain [lindex [dict get $options domains] $id]
        if {$domain eq ""} {
            set domain core
        }
        set leaf [expr {$domain eq "bus" ? "bus_l1" : ($id % 2 ? "core_l1" : "core_l2")}]
        lappend elements [flop_element $id ${domain}_reg_$id [expr {10 + 16 * $id}] 50 $domain rise]
        lappend timing {*}[leaf_timing $id $leaf 60]
    }
    set order {}
    for {set id $count} {$id > 0} {incr id -1} {
        lappend order [expr {$id - 1}]
    }
    set problem [refine_problem_base 1 $elements [list [chain_row 0 $order]] $timing [two_trees] \
        hold_margin 10 setup_margin 5 {*}$design]
    set room [room_rows $elements 200]
    dict for {id free_sites} [dict get $options room] {
        lset room $id [dict create element $id free_sites $free_sites]
    }
    dict set problem room $room

    set measured {}
    set position 0
    foreach hop $hops {
        set row [dict create chain chain_0 position $position]
        foreach column [lrange $::columns(measured) 2 end] {
            dict set row $column [expr {[dict exists $hop $column] ? [dict get $hop $column] : "-"}]
        }
        lappend measured $row
        incr position
    }
    dict set problem measured $measured
    return $problem
}

proc later_problem {name hops args} {
    set problem [later_setup $hops {*}$args]
    return [list $problem [solve $name $problem]]
}

# A hop of the port_hop or fine_hop kind with some columns changed
proc hop_with {base args} {
    return [dict merge $base [dict create {*}$args]]
}

# Reading the problem

proc optional_design {problem key default} {
    if {[dict exists $problem design $key]} {
        return [design_value $problem $key]
    }
    return $default
}

proc measured_row {problem position} {
    foreach row [dict get $problem measured] {
        if {[dict get $row position] == $position} {
            return $row
        }
    }
    error "problem has no measured row at $position"
}

proc room_of {problem id} {
    foreach row [dict get $problem room] {
        if {[dict get $row element] == $id} {
            return [dict get $row free_sites]
        }
    }
    return 0
}

proc last_position {problem} {
    return [expr {[llength [dict get $problem measured]] - 1}]
}

# The hold target of a hop: the port hold margin on the scan_in hop, the hold margin elsewhere
proc hold_target {problem position} {
    set hold_margin [design_value $problem hold_margin]
    if {$position == 0} {
        return [optional_design $problem port_hold_margin $hold_margin]
    }
    return $hold_margin
}

# What cells on the hop's own SI branch must reach: a list of {timed target corner}
proc hop_targets {problem position {hold_target ""}} {
    set row [measured_row $problem $position]
    if {$hold_target eq ""} {
        set hold_target [hold_target $problem $position]
    }
    set targets [list [list [dict get $row hold] $hold_target fast] [list [dict get $row slow_hold] $hold_target slow]]
    set cross_margin [optional_design $problem cross_clock_hold_margin [design_value $problem hold_margin]]
    foreach {column corner} {cross_hold fast slow_cross_hold slow} {
        if {[dict get $row $column] ne "-"} {
            lappend targets [list [dict get $row $column] $cross_margin $corner]
        }
    }
    return $targets
}

proc latch_targets {problem position} {
    set row [measured_row $problem $position]
    set hold_margin [design_value $problem hold_margin]
    return [list [list [dict get $row latch_hold] $hold_margin fast] [list [dict get $row latch_slow_hold] $hold_margin slow]]
}

proc short_of {targets} {
    foreach target $targets {
        lassign $target timed wanted
        if {$timed < $wanted} {
            return 1
        }
    }
    return 0
}

# Delay sums of a list of masters: {fast slow sites}
proc cell_sums {problem cells} {
    set fast 0.0
    set slow 0.0
    set sites 0
    foreach cell $cells {
        set row [cell_row $problem delay_cells $cell]
        set fast [expr {$fast + [dict get $row fast]}]
        set slow [expr {$slow + [dict get $row slow]}]
        incr sites [dict get $row sites]
    }
    return [list $fast $slow $sites]
}

proc cells_meet {targets fast slow} {
    foreach target $targets {
        lassign $target timed wanted corner
        set added [expr {$corner eq "fast" ? $fast : $slow}]
        if {$timed + $added < $wanted} {
            return 0
        }
    }
    return 1
}

# Fewest cells, by search over every multiset of the listed types, that meet every target while the setup stays at
# the setup margin, within free_sites. Empty when no set of up to 24 cells does.
proc fewest_cells_for {problem targets setup free_sites} {
    set setup_margin [design_value $problem setup_margin]
    set types [dict get $problem delay_cells]
    set sets [list [list]]
    for {set count 1} {$count <= 24} {incr count} {
        set larger {}
        foreach cells $sets {
            set first [expr {[llength $cells] ? [lindex $cells end] : 0}]
            for {set type $first} {$type < [llength $types]} {incr type} {
                lappend larger [concat $cells $type]
            }
        }
        set sets $larger
        foreach cells $sets {
            set masters [lmap type $cells {dict get [lindex $types $type] cell}]
            lassign [cell_sums $problem $masters] fast slow sites
            if {[cells_meet $targets $fast $slow] && $setup - $slow >= $setup_margin && $sites <= $free_sites} {
                return $count
            }
        }
    }
    return ""
}

# Reading the plan

# [delays] rows of one hop and stage, in index order. A plan without the stage column has only hop cells.
proc stage_rows {plan position stage} {
    set rows {}
    foreach row [section_rows $plan delays] {
        set row_stage [expr {[dict exists $row stage] ? [dict get $row stage] : "hop"}]
        if {[dict get $row chain] eq "chain_0" && [dict get $row position] == $position && $row_stage eq $stage} {
            lappend rows $row
        }
    }
    return [lsort -command {apply {{a b} {expr {[dict get $a index] - [dict get $b index]}}}} $rows]
}

proc stage_cells {plan position stage} {
    return [lmap row [stage_rows $plan $position $stage] {dict get $row cell}]
}

proc unfixed_rows {plan position} {
    set rows {}
    foreach row [section_rows $plan unfixed] {
        if {[dict get $row chain] eq "chain_0" && [dict get $row position] eq $position} {
            lappend rows $row
        }
    }
    return $rows
}

proc unfixed_causes {plan position} {
    return [lmap row [unfixed_rows $plan $position] {dict get $row cause}]
}

# Rules of every later-round plan: the order stands, latches only where [measured] has one, [delays] rows numbered
# for the round, indexed per stage and placed beside their pins, and no element's room spent twice
proc later_round_messages {problem plan} {
    set messages [structure_messages $problem $plan]
    set index [element_index $problem]
    set present [chain_ids [lindex [dict get $problem chains] 0]]
    set planned [chain_ids [lindex [plan_chains $plan] 0]]
    expect messages {$planned eq $present} "order $present became $planned"

    # latches stand
    foreach latch [section_rows $plan lockups] {
        set row [measured_row $problem [dict get $latch position]]
        expect messages {[dict get $row latch_hold] ne "-"} \
            "[dict get $latch name] added on hop [dict get $latch position], which had no latch"
    }

    # names of the round
    set round [optional_design $problem round 2]
    set first [expr {($round - 1) * 1000000}]
    set last [expr {$round * 1000000 - 1}]
    foreach row [section_rows $plan delays] {
        if {![regexp {^ladysmith_delay_([0-9]+)$} [dict get $row name] -> number]} {
            lappend messages "delay cell name [dict get $row name]"
        } else {
            expect messages {$number >= $first && $number <= $last} \
                "[dict get $row name] lies outside $first to $last, the names of round $round"
        }
        if {[dict exists $row stage]} {
            expect messages {[dict get $row stage] in {hop latch}} "[dict get $row name] has stage [dict get $row stage]"
        }
    }
    set names [lmap row [section_rows $plan delays] {dict get $row name}]
    expect messages {[llength $names] == [llength [lsort -unique $names]]} "delay cell names repeat: $names"

    # stages, places and room
    set hops [plan_hops $plan chain_0]
    set spent [dict create]
    set max_displacement [design_value $problem max_displacement]
    foreach hop $hops {
        set position [dict get $hop position]
        set from [dict get $hop from]
        set to [dict get $hop to]
        foreach stage {hop latch} {
            set rows [stage_rows $plan $position $stage]
            if {[llength $rows] == 0} {
                continue
            }
            if {$stage eq "latch"} {
                expect messages {[dict get [measured_row $problem $position] latch_hold] ne "-"} \
                    "hop $position has latch-stage cells and no latch"
                set owner $from
            } else {
                set owner [expr {[dict exists $index $to] ? $to : $from}]
            }
            if {![dict exists $index $owner]} {
                lappend messages "hop $position: $stage cells with no element beside them"
                continue
            }
            set element [dict get $index $owner]
            set x [dict get $element [expr {$stage eq "latch" || $owner eq $from ? "exit_x" : "entry_x"}]]
            set y [dict get $element [expr {$stage eq "latch" || $owner eq $from ? "exit_y" : "entry_y"}]]
            set order 0
            foreach row $rows {
                expect messages {[dict get $row index] == $order} "hop $position: $stage cell indices not 0..n"
                set distance [expr {abs([dict get $row x] - $x) + abs([dict get $row y] - $y)}]
                expect messages {$distance <= $max_displacement} \
                    "hop $position: $stage cell [dict get $row name] placed $distance um from its pin"
                incr order
            }
            lassign [cell_sums $problem [lmap row $rows {dict get $row cell}]] fast slow sites
            dict incr spent $owner $sites
        }

        # The hop's own column may list its SI branch alone or the whole path from the launching flop
        set listed [cell_list [dict get $hop delay_cells]]
        set hop_cells [stage_cells $plan $position hop]
        set path_cells [concat [stage_cells $plan $position latch] $hop_cells]
        expect messages {$listed eq $hop_cells || $listed eq $path_cells} \
            "hop $position lists {$listed}, \[delays\] gives {$hop_cells} on its SI branch"
    }
    dict for {id sites} $spent {
        expect messages {$sites <= [room_of $problem $id]} \
            "element $id carries $sites sites of new cells, its room is [room_of $problem $id]"
    }
    return $messages
}

# Checks the SI branch of one hop against its timed slacks. Expected is none, fixed, fallback (a scan_in hop that
# cannot reach the port margin and is padded to the hold margin) or an unfixed cause.
proc later_hop_messages {problem plan position expected} {
    set messages {}
    set row [measured_row $problem $position]
    set setup [dict get $row setup]
    set hop [hop_at $plan chain_0 $position]
    set cells [stage_cells $plan $position hop]
    lassign [cell_sums $problem $cells] fast slow
    set hold_margin [design_value $problem hold_margin]
    set setup_margin [design_value $problem setup_margin]
    set room [room_of $problem [expr {$position == [last_position $problem] ? [dict get $hop from] : [dict get $hop to]}]]
    set where "hop $position (timed hold [dict get $row hold] slow [dict get $row slow_hold] setup $setup)"
    switch -- $expected {
        none {
            expect messages {[llength $cells] == 0} "$where: delay cells {$cells}, expected none"
            expect messages {[dict get $hop status] ne "unfixed"} "$where: unfixed [dict get $hop cause]"
            expect messages {[llength [unfixed_rows $plan $position]] == 0} \
                "$where: \[unfixed\] gives [unfixed_causes $plan $position]"
        }
        fixed - fallback {
            set targets [hop_targets $problem $position]
            if {$expected eq "fallback"} {
                set port_fewest [fewest_cells_for $problem $targets $setup $room]
                expect messages {$port_fewest eq ""} \
                    "$where: the test wants no cell set that reaches the port margin, $port_fewest cells do"
                set targets [hop_targets $problem $position $hold_margin]
            }
            set fewest [fewest_cells_for $problem $targets $setup $room]
            expect messages {[dict get $hop status] eq "delay"} "$where: status [dict get $hop status], expected delay"
            expect messages {[llength [unfixed_rows $plan $position]] == 0} \
                "$where: \[unfixed\] gives [unfixed_causes $plan $position]"
            foreach target $targets {
                lassign $target timed wanted corner
                set added [expr {$corner eq "fast" ? $fast : $slow}]
                expect messages {$timed + $added >= $wanted} \
                    "$where: cells {$cells} add $added ps at the $corner corner to $timed, short of $wanted"
            }
            expect messages {$setup - $slow >= $setup_margin} \
                "$where: cells {$cells} take $slow ps, below the $setup_margin ps setup margin"
            expect messages {$fewest ne "" && [llength $cells] == $fewest} \
                "$where: [llength $cells] delay cells, fewest is $fewest"

            # The scan_in hop's slack may be given against either margin
            set margins [list $hold_margin]
            if {$position == 0} {
                lappend margins [hold_target $problem 0]
            }
            set matched 0
            foreach margin $margins {
                if {[near [dict get $hop hold] [expr {[dict get $row hold] + $fast - $margin}]]} {
                    set matched 1
                }
            }
            expect messages {$matched} \
                "$where: plan hold [dict get $hop hold], timed fast hold plus cells less the margin is\
                [expr {[dict get $row hold] + $fast - $hold_margin}]"
            expect messages {[near [dict get $hop setup] [expr {$setup - $slow - $setup_margin}]]} \
                "$where: plan setup [dict get $hop setup], timed less cells less margin is\
                [expr {$setup - $slow - $setup_margin}]"
        }
        default {
            expect messages {[llength $cells] == 0} "$where: delay cells {$cells} on an unfixed hop"
            expect messages {[dict get $hop status] eq "unfixed"} "$where: status [dict get $hop status], expected unfixed"
            expect messages {[dict get $hop cause] eq $expected} "$where: cause [dict get $hop cause], expected $expected"
            expect messages {$expected in [unfixed_causes $plan $position]} \
                "$where: \[unfixed\] gives '[unfixed_causes $plan $position]', expected $expected"
        }
    }
    return $messages
}

# The latch stage of one hop. Expected is none, fixed, or unfixed (no cells, and the hop listed in [unfixed]).
proc latch_stage_messages {problem plan position expected} {
    set messages {}
    set row [measured_row $problem $position]
    set hop [hop_at $plan chain_0 $position]
    set cells [stage_cells $plan $position latch]
    lassign [cell_sums $problem $cells] fast slow
    set latch_setup [dict get $row latch_setup]
    set setup_margin [design_value $problem setup_margin]
    set where "latch stage of hop $position (timed hold [dict get $row latch_hold] slow [dict get $row latch_slow_hold]\
        setup $latch_setup)"
    switch -- $expected {
        none {
            expect messages {[llength $cells] == 0} "$where: latch-stage cells {$cells}, expected none"
        }
        fixed {
            set targets [latch_targets $problem $position]
            set fewest [fewest_cells_for $problem $targets $latch_setup [room_of $problem [dict get $hop from]]]
            foreach target $targets {
                lassign $target timed wanted corner
                set added [expr {$corner eq "fast" ? $fast : $slow}]
                expect messages {$timed + $added >= $wanted} \
                    "$where: cells {$cells} add $added ps at the $corner corner to $timed, short of $wanted"
            }
            expect messages {$latch_setup - $slow >= $setup_margin} \
                "$where: cells {$cells} take $slow ps, below the $setup_margin ps setup margin"
            expect messages {$fewest ne "" && [llength $cells] == $fewest} \
                "$where: [llength $cells] latch-stage cells, fewest is $fewest"
            expect messages {[llength [unfixed_rows $plan $position]] == 0} \
                "$where: \[unfixed\] gives [unfixed_causes $plan $position]"
        }
        unfixed {
            expect messages {[llength $cells] == 0} "$where: latch-stage cells {$cells} on a stage that cannot be fixed"
            expect messages {[llength [unfixed_rows $plan $position]] > 0} "$where: not listed in \[unfixed\]"
        }
    }
    return $messages
}

# The hops, delay cells and unfixed rows of two plans, which must match
proc plan_differences {first second} {
    set messages {}
    foreach section {hops delays unfixed} {
        expect messages {[section_rows $first $section] eq [section_rows $second $section]} \
            "\[$section\] differs: {[section_rows $first $section]} against {[section_rows $second $section]}"
    }
    return $messages
}

# Problem file lines, for tests that edit them by hand
proc problem_lines {name problem} {
    set path [work_file $name.problem]
    write_problem $path $problem
    return [split [string trimright [read_text $path] "\n"] "\n"]
}

proc write_lines {path lines} {
    set out [open $path w]
    puts $out [join $lines "\n"]
    close $out
}

# Exit 2, the file named, and the line number as a word of the message
proc file_error {name lines line} {
    set path [work_file $name.problem]
    write_lines $path $lines
    lassign [run_core plan $path [work_file $name.plan]] status output
    set messages [input_error_messages $status $output [list $path [file tail $path]]]
    expect messages {[regexp "\\m$line\\M" $output]} "message does not give line $line: $output"
    return $messages
}

proc design_error {name problem key value} {
    set path [work_file $name.problem]
    write_problem $path $problem
    lassign [run_core plan $path [work_file $name.plan]] status output
    set messages [input_error_messages $status $output [list $key]]
    expect messages {[string first $value $output] >= 0} "message does not give the value $value: $output"
    return $messages
}

# Cell limit and the port fallback

# Fewest cells, at most limit of them, that meet every target within the setup margin and free_sites. Zero when the
# targets are met already, empty when no such set exists.
proc fewest_within {problem targets setup free_sites limit} {
    if {![short_of $targets]} {
        return 0
    }
    set fewest [fewest_cells_for $problem $targets $setup $free_sites]
    if {$fewest eq "" || $fewest > $limit} {
        return ""
    }
    return $fewest
}

# The highest hold target of the scan_in hop, from port_hold_margin down to hold_margin in 1 ps steps, that at most
# 16 cells reach at both corners within setup and room, as {target cells}. Empty when not even hold_margin is reached.
proc port_fallback {problem free_sites} {
    set setup [dict get [measured_row $problem 0] setup]
    set hold_margin [design_value $problem hold_margin]
    for {set target [hold_target $problem 0]} {$target >= $hold_margin} {set target [expr {$target - 1}]} {
        set fewest [fewest_within $problem [hop_targets $problem 0 $target] $setup $free_sites 16]
        if {$fewest ne ""} {
            return [list $target $fewest]
        }
    }
    return {}
}

# The scan_in hop of a later round gets the fewest cells for its fallback target and is not unfixed
proc port_fallback_messages {problem plan} {
    set messages {}
    set row [measured_row $problem 0]
    set hop [hop_at $plan chain_0 0]
    set room [room_of $problem [dict get $hop to]]
    set cells [stage_cells $plan 0 hop]
    lassign [cell_sums $problem $cells] fast slow sites
    set where "scan_in hop (timed hold [dict get $row hold] slow [dict get $row slow_hold] setup [dict get $row setup])"
    set fallback [port_fallback $problem $room]
    if {$fallback eq ""} {
        return [list "$where: the test wants a hop that reaches the hold margin"]
    }
    lassign $fallback target fewest
    expect messages {[llength $cells] == $fewest} \
        "$where: {$cells}, the fewest cells for the $target ps target are $fewest"
    expect messages {[cells_meet [hop_targets $problem 0 $target] $fast $slow]} \
        "$where: cells {$cells} add $fast and $slow ps, short of the $target ps target"
    expect messages {[dict get $row setup] - $slow >= [design_value $problem setup_margin]} \
        "$where: cells {$cells} take $slow ps, below the setup margin"
    expect messages {$sites <= $room} "$where: cells {$cells} take $sites sites, its room is $room"
    expect messages {[dict get $hop status] ne "unfixed"} "$where: unfixed [dict get $hop cause]"
    expect messages {[llength [unfixed_rows $plan 0]] == 0} "$where: \[unfixed\] gives [unfixed_causes $plan 0]"
    return $messages
}

# At most one [unfixed] row for each stage, a stage being the hop or its latch
proc single_unfixed_messages {plan} {
    set messages {}
    set seen [dict create]
    foreach row [section_rows $plan unfixed] {
        set key [list [dict get $row chain] [dict get $row position] [dict get $row object]]
        if {[dict exists $seen $key]} {
            lappend messages "\[unfixed\] lists $key twice: [dict get $seen $key] and [dict get $row cause]"
        }
        dict lappend seen $key [dict get $row cause]
    }
    return $messages
}

# Header and rows of one report section, found by its title line. The header is split on blanks.
proc report_table {path title} {
    set rows {}
    set header {}
    set inside 0
    foreach line [split [read_text $path] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {!$inside} {
            set inside [expr {[string trim $line] eq $title}]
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
        lappend rows $row
    }
    return [list $inside $header $rows]
}

# Writes the report of a plan, with results that carry the given [measured] rows
proc write_report {name problem measured} {
    set results [work_file $name.results]
    write_problem $results [dict create design [dict create block unit pass refine chains 1 rounds 2] \
        measured $measured]
    set report [work_file $name.report]
    lassign [run_core report [work_file $name.problem] [work_file $name.plan] $results $report] status output
    if {$status != 0} {
        error "scan_plan report $name exited $status: $output"
    }
    return $report
}

# The delay cell count of the summary message of scan_plan plan
proc plan_message_cells {name problem} {
    set path [work_file $name.problem]
    write_problem $path $problem
    lassign [run_core plan $path [work_file $name.plan]] status output
    if {$status != 0} {
        error "scan_plan plan $name exited $status: $output"
    }
    if {![regexp {([0-9]+) delay cells} $output -> count]} {
        error "scan_plan plan $name gives no delay cell count: $output"
    }
    return [list $count [read_sections [work_file $name.plan]]]
}

# A plan with one column of one hop row changed, for tests that plant a fault
proc plant_hop {plan position column value} {
    set rows {}
    foreach row [section_rows $plan hops] {
        if {[dict get $row chain] eq "chain_0" && [dict get $row position] == $position} {
            dict set row $column $value
        }
        lappend rows $row
    }
    dict set plan sections hops $rows
    return $plan
}

# Cross-clock fallback

# What cells on the hop's own SI branch must reach for one pair of targets: the hold target on each timed hold and
# the cross target on each cross-clock hold, as a list of {timed target corner}
proc pair_targets {problem position hold_target cross_target} {
    set row [measured_row $problem $position]
    set targets {}
    foreach column {hold slow_hold} corner {fast slow} {
        if {[dict get $row $column] ne "-"} {
            lappend targets [list [dict get $row $column] $hold_target $corner]
        }
    }
    foreach column {cross_hold slow_cross_hold} corner {fast slow} {
        if {[dict get $row $column] ne "-"} {
            lappend targets [list [dict get $row $column] $cross_target $corner]
        }
    }
    return $targets
}

# The pairs a cross-clock hop steps through: its hold target and the cross margin, lowered together 1 ps at a time,
# each held at the hold margin once it gets there, down to the hold margin on both
proc target_pairs {problem position} {
    set hold_margin [design_value $problem hold_margin]
    set hold_target [hold_target $problem $position]
    set cross_target [optional_design $problem cross_clock_hold_margin $hold_margin]
    set pairs {}
    for {set step 0} {1} {incr step} {
        set hold [expr {max($hold_target - $step, $hold_margin)}]
        set cross [expr {max($cross_target - $step, $hold_margin)}]
        lappend pairs [list $hold $cross]
        if {$hold == $hold_margin && $cross == $hold_margin} {
            return $pairs
        }
    }
}

# The room a hop's own SI cells draw on: the capture element's, or the launching element's on the scan_out hop
proc hop_room {problem plan position} {
    set hop [hop_at $plan chain_0 $position]
    set owner [expr {$position == [last_position $problem] ? [dict get $hop from] : [dict get $hop to]}]
    return [room_of $problem $owner]
}

# The first pair that at most 16 cells reach at both corners within setup and room, as {hold cross cells}. Empty
# when no pair does, the hold margin on every path included.
proc cross_fallback {problem position free_sites} {
    set setup [dict get [measured_row $problem $position] setup]
    foreach pair [target_pairs $problem $position] {
        lassign $pair hold cross
        set fewest [fewest_within $problem [pair_targets $problem $position $hold $cross] $setup $free_sites 16]
        if {$fewest ne ""} {
            return [list $hold $cross $fewest]
        }
    }
    return {}
}

# The pair of targets a hop falls back to, against the figures a test works out by hand
proc pair_messages {problem plan position expected} {
    set messages {}
    set found [lrange [cross_fallback $problem $position [hop_room $problem $plan $position]] 0 1]
    expect messages {$found eq $expected} "hop $position falls back to targets {$found}, the test works out {$expected}"
    return $messages
}

# The cells on a hop's own SI branch, in order
proc cells_messages {plan position expected} {
    set messages {}
    set cells [stage_cells $plan $position hop]
    expect messages {$cells eq $expected} "hop $position has {$cells}, expected {$expected}"
    return $messages
}

# A cross-clock hop that falls back: the fewest cells for the first pair that fits, not unfixed, and the reason it
# stopped short in its cause column. A latched hop keeps the latch's reason there, so reason latch asks only that
# no fallback reason stands in its place.
proc cross_fallback_messages {problem plan position reason} {
    set messages {}
    set row [measured_row $problem $position]
    set hop [hop_at $plan chain_0 $position]
    set cells [stage_cells $plan $position hop]
    lassign [cell_sums $problem $cells] fast slow sites
    set room [hop_room $problem $plan $position]
    set setup [dict get $row setup]
    set where "hop $position (timed hold [dict get $row hold] slow [dict get $row slow_hold]\
        cross [dict get $row cross_hold] slow [dict get $row slow_cross_hold] setup $setup)"
    set fallback [cross_fallback $problem $position $room]
    if {$fallback eq ""} {
        return [list "$where: the test wants a hop that reaches the hold margin on every path"]
    }
    lassign $fallback hold_target cross_target fewest
    expect messages {[lindex [target_pairs $problem $position] 0] ne [list $hold_target $cross_target]} \
        "$where: the test wants a hop that cannot reach its own margins"

    expect messages {[llength $cells] == $fewest} \
        "$where: {$cells}, the fewest cells for targets of $hold_target and $cross_target ps are $fewest"
    expect messages {[cells_meet [pair_targets $problem $position $hold_target $cross_target] $fast $slow]} \
        "$where: cells {$cells} add $fast and $slow ps, short of targets of $hold_target and $cross_target ps"
    if {[llength $cells] > 0} {
        expect messages {$setup - $slow >= [design_value $problem setup_margin]} \
            "$where: cells {$cells} take $slow ps, below the setup margin"
        expect messages {[dict get $hop status] in {delay latch}} "$where: status [dict get $hop status] with cells"
    }
    expect messages {$sites <= $room} "$where: cells {$cells} take $sites sites, its room is $room"
    expect messages {[dict get $hop status] ne "unfixed"} "$where: unfixed [dict get $hop cause]"
    expect messages {[llength [unfixed_rows $plan $position]] == 0} \
        "$where: \[unfixed\] gives [unfixed_causes $plan $position]"

    if {$reason eq "latch"} {
        expect messages {[dict get $hop cause] ni {setup no_room cell_limit hold_and_setup}} \
            "$where: cause [dict get $hop cause] on a latched hop, whose latch reason stays there"
        return $messages
    }
    expect messages {[dict get $hop cause] eq $reason} "$where: cause [dict get $hop cause], expected $reason"
    set hold_margin [design_value $problem hold_margin]
    expect messages {[near [dict get $hop hold] [expr {[dict get $row hold] + $fast - $hold_margin}]]} \
        "$where: plan hold [dict get $hop hold], timed fast hold plus cells less the margin is\
        [expr {[dict get $row hold] + $fast - $hold_margin}]"
    expect messages {[near [dict get $hop setup] [expr {$setup - $slow - [design_value $problem setup_margin]}]]} \
        "$where: plan setup [dict get $hop setup], timed less cells less margin is\
        [expr {$setup - $slow - [design_value $problem setup_margin]}]"
    return $messages
}

# A hop whose cells are ruled out by a setup already below the margin: no cells, the reason setup in its cause
# column, and no [unfixed] cause but setup
proc setup_bound_messages {problem plan position} {
    set messages {}
    set hop [hop_at $plan chain_0 $position]
    set cells [stage_cells $plan $position hop]
    set where "hop $position (timed setup [dict get [measured_row $problem $position] setup])"
    expect messages {[llength $cells] == 0} "$where: cells {$cells} on a hop whose setup is below the margin"
    expect messages {[dict get $hop cause] eq "setup"} "$where: cause [dict get $hop cause], expected setup"
    foreach cause [unfixed_causes $plan $position] {
        expect messages {$cause eq "setup"} "$where: \[unfixed\] gives $cause, only setup may stand"
    }
    return $messages
}
