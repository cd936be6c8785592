# refine_scan_chains: the second pass, after the clock tree

sta::define_cmd_args "refine_scan_chains" {-shift_sdc file [-func_sdc file] -period ps [-hold_margin ps]\
  [-cross_clock_hold_margin ps] [-port_hold_margin ps] [-setup_margin ps] [-lockup_cells cells] [-delay_cells cells] [-max_displacement um] [-max_wirelength_growth fraction]\
  [-change_list file] [-report file] [-scandef file] [-slow_libs files] [-fast_libs files]}

proc refine_scan_chains {args} {
  sta::parse_key_args "refine_scan_chains" args \
    keys {-shift_sdc -func_sdc -period -hold_margin -cross_clock_hold_margin -port_hold_margin -setup_margin -lockup_cells
          -delay_cells -max_displacement -max_wirelength_growth -change_list -report -scandef -slow_libs -fast_libs} flags {}
  sta::check_argc_eq0 "refine_scan_chains" $args
  ladysmith::refine_pass [array get keys]
}

# default cells, flops' threshold suffix
proc ladysmith::default_cells {flops stems} {
  set suffix ""
  foreach flop $flops {
    set master_name [[[find_inst $flop] getMaster] getName]
    if {[regexp {^SDF[HL]x[0-9]+(_.*)$} $master_name -> suffix]} {
      break
    }
  }
  set cells {}
  foreach stem $stems {
    lappend cells $stem$suffix
  }
  return $cells
}

proc ladysmith::check_masters {cells option} {
  set db [ord::get_db]
  foreach cell $cells {
    check_name $cell
    if {[$db findMaster $cell] eq "NULL"} {
      fail "cell of $option not in the database" $cell
    }
  }
}

proc ladysmith::site_width {} {
  return [[[lindex [[block] getRows] 0] getSite] getWidth]
}

proc ladysmith::liberty_port_value {master_name port_name property unit} {
  set cell [sta::find_liberty_cell $master_name]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "no Liberty cell in this session" $master_name
  }
  set port [$cell find_liberty_port $port_name]
  if {$port eq "NULL" || $port eq ""} {
    fail "no Liberty pin in this session" "$master_name/$port_name"
  }
  return [expr {[get_property $port $property] * [sta::unit_scale $unit]}]
}

# traced chains as element groups
proc ladysmith::chain_groups {traced segments} {
  set segment_of [dict create]
  foreach segment $segments {
    dict set segment_of [lindex [dict get $segment members] 0] $segment
  }
  set result {}
  foreach chain $traced {
    set items {}
    foreach item [dict get $chain items] {
      lassign $item name role
      if {$role ne "flop"} {
        fail "chain already holds a lockup latch (refine runs once, on a formed design)" $name
      }
      lappend items $name
    }
    set groups {}
    for {set index 0} {$index < [llength $items]} {} {
      set name [lindex $items $index]
      if {[dict exists $segment_of $name]} {
        set segment [dict get $segment_of $name]
        set members [dict get $segment members]
        if {[lrange $items $index [expr {$index + [llength $members] - 1}]] ne $members} {
          fail "fixed segment is not whole in the present chain" "[dict get $segment reason] segment $name ..."
        }
        lappend groups [list [dict get $segment reason] $members]
        incr index [llength $members]
      } else {
        set rigid [expr {[[find_inst $name] isDoNotTouch] ? "dont_touch" : "-"}]
        lappend groups [list $rigid [list $name]]
        incr index
      }
    }
    lappend result [dict create scan_in [dict get $chain scan_in] scan_out [dict get $chain scan_out] groups $groups]
  }
  return $result
}

proc ladysmith::domain_mean {sums counts domain corner side} {
  return [expr {[dict get $sums $domain $corner $side] / [dict get $counts $domain]}]
}

proc ladysmith::timing_value {corner flop field value} {
  if {$value eq "-" || ![string is double -strict $value]} {
    fail "timer found no $field at the $corner corner" $flop
  }
  return $value
}

proc ladysmith::hops_with_cells {rows} {
  set hops [dict create]
  foreach row $rows {
    dict set hops [dict get $row chain],[dict get $row position] 1
  }
  return $hops
}

# Worst timed hold at the fast and the slow corner, latch stages included
proc ladysmith::worst_holds {measured} {
  set worst {- -}
  foreach row $measured {
    lassign $row chain position hold slow_hold setup cross slow_cross latch_hold latch_slow_hold
    foreach index {0 1} values [list [list $hold $latch_hold] [list $slow_hold $latch_slow_hold]] {
      foreach value $values {
        if {$value ne "-" && ([lindex $worst $index] eq "-" || $value < [lindex $worst $index])} {
          lset worst $index $value
        }
      }
    }
  }
  return $worst
}

proc ladysmith::below {value margin} {
  return [expr {$value ne "-" && $value < $margin}]
}

# A hop whose timed hold at either corner is below the margin, or whose functional paths between two clocks are
# below the cross margin
proc ladysmith::hop_short {row margin cross_margin} {
  lassign $row chain position hold slow_hold setup cross slow_cross
  return [expr {[below $hold $margin] || [below $slow_hold $margin] || [below $cross $cross_margin]
                || [below $slow_cross $cross_margin]}]
}

proc ladysmith::latch_stage_short {row hold_margin} {
  lassign $row chain position hold slow_hold setup cross slow_cross latch_hold latch_slow_hold
  return [expr {[below $latch_hold $hold_margin] || [below $latch_slow_hold $hold_margin]}]
}

# Whether another round has work: a hop or latch stage short of its margins. A scan_in hop aims at the port margin.
proc ladysmith::any_short {measured margins} {
  dict with margins {}
  foreach row $measured {
    set margin [expr {[lindex $row 1] == 0 ? $port_margin : $hold_margin}]
    if {[hop_short $row $margin $cross_margin] || [latch_stage_short $row $hold_margin]} {
      return 1
    }
  }
  return 0
}

proc ladysmith::room_rows {elements max_displacement} {
  set occupancy [row_occupancy]
  set rows {}
  foreach element $elements {
    lappend rows [list [dict get $element id] \
      [free_sites $occupancy [dict get $element entry_x] [dict get $element entry_y] $max_displacement]]
  }
  return $rows
}

# Hop endpoints as {chain position pin latch_pin}: the capturing SI pin or the scan_out port, and the D pin of the
# hop's lockup latch, or "", for the stage from the launching flop into it
proc ladysmith::hop_endpoints {plan_chains elements lockups} {
  set endpoints {}
  foreach chain $plan_chains {
    set chain_name [dict get $chain chain]
    set pins {}
    foreach id [dict get $chain elements] {
      lappend pins [lindex [dict get [lindex $elements $id] members] 0]/SI
    }
    lappend pins [dict get $chain scan_out]
    set position 0
    foreach pin $pins {
      set latch_pin ""
      if {[dict exists $lockups $chain_name,$position]} {
        set latch_pin [dict get $lockups $chain_name,$position]/D
      }
      lappend endpoints [list $chain_name $position $pin $latch_pin]
      incr position
    }
  }
  return $endpoints
}

# Timed hops as [measured] rows: hold at both corners, setup at the slow corner, the functional paths between two
# clocks at both corners, and the same for the stage into a lockup latch. An SI pin's hold check holds whatever
# scan_en is, so sign-off times it in the functional mode too, where a hop that changes functional clock can see
# another skew than in shift mode. With a functional SDC each hold is the worse of the two modes at its corner, and
# a pin that the functional SDC leaves untimed counts in shift mode alone. Setup is the shift mode's.
#
# Only the hops named in changed are timed again, each keeping its row in previous otherwise. That is exact because
# a later round legalizes its own cells with every other instance held, and a delay cell changes the timing of no
# scan path but its own hop's: the load it adds on the launching flop's output reaches that hop alone among the scan
# paths.
proc ladysmith::measure_hops {work sdc func_sdc libraries endpoints tag {previous {}} {changed ""}} {
  set kept [dict create]
  foreach row $previous {
    dict set kept [lindex $row 0],[lindex $row 1] $row
  }
  set timed {}
  set pins {}
  foreach endpoint $endpoints {
    lassign $endpoint chain position pin latch_pin
    if {$changed ne "" && ![dict exists $changed $chain,$position]} {
      continue
    }
    lappend timed $endpoint
    lappend pins $pin
    if {$latch_pin ne ""} {
      lappend pins $latch_pin
    }
  }
  set pins [lsort -unique $pins]
  set slack [dict create]
  set cross [dict create]
  if {[llength $pins] > 0} {
    set database [save_design $work]
    set jobs {}
    foreach corner {fast slow} {
      lappend jobs [dict create name ${tag}_$corner corner $corner task measure input $pins estimate 1 tree_built 1]
      if {$func_sdc ne ""} {
        lappend jobs [dict create name ${tag}_func_$corner corner $corner task measure input $pins estimate 1 \
          tree_built 1 cross 1 sdc $func_sdc]
      }
    }
    set results [run_children $work $database $sdc $libraries $jobs]
    foreach corner {fast slow} {
      foreach row [dict get $results ${tag}_$corner] {
        lassign $row kind pin hold setup
        dict set slack $corner $pin [list $hold $setup]
      }
    }
    if {$func_sdc ne ""} {
      foreach corner {fast slow} {
        foreach row [dict get $results ${tag}_func_$corner] {
          lassign $row kind pin hold
          if {$kind eq "cross"} {
            dict set cross $corner $pin $hold
            continue
          }
          if {$hold eq "-" || ![dict exists $slack $corner $pin]} {
            continue
          }
          lassign [dict get $slack $corner $pin] shift_hold setup
          if {$shift_hold ne "-" && $hold < $shift_hold} {
            dict set slack $corner $pin [list $hold $setup]
          }
        }
      }
    }
  }

  foreach endpoint $timed {
    lassign $endpoint chain position pin latch_pin
    set row [list $chain $position {*}[pin_slacks $slack $pin]]
    foreach corner {fast slow} {
      lappend row [lookup [lookup $cross $corner {}] $pin -]
    }
    if {$latch_pin eq ""} {
      lappend row - - -
    } else {
      lappend row {*}[pin_slacks $slack $latch_pin]
    }
    dict set kept $chain,$position $row
  }
  set rows {}
  foreach endpoint $endpoints {
    lassign $endpoint chain position
    if {![dict exists $kept $chain,$position]} {
      fail "hop left untimed" "$chain position $position"
    }
    lappend rows [dict get $kept $chain,$position]
  }
  return $rows
}

# hold fast, hold slow and setup slow of one pin, which shift mode must time
proc ladysmith::pin_slacks {slack pin} {
  set values {}
  foreach corner {fast slow} {
    if {![dict exists $slack $corner $pin]} {
      fail "timer result lacks a hop endpoint" $pin
    }
    lassign [dict get $slack $corner $pin] hold setup
    if {$hold eq "-" || ($corner eq "slow" && $setup eq "-")} {
      fail "hop endpoint is not timed at the $corner corner (check the shift SDC)" $pin
    }
    lappend values $hold
  }
  # in the column order of [measured]: hold slow_hold setup
  return [list {*}$values $setup]
}

# plan checks before any edit
proc ladysmith::check_refine_plan {plan path problem_chains elements lockup_cells delay_cells extra_names {latched {}}} {
  set traced [dict create]
  foreach row $problem_chains {
    lassign $row name scan_in scan_out ids
    dict set traced $name [list $scan_in $scan_out [lsort -integer [split $ids ,]]]
  }
  set result {}
  set chain_names {}
  foreach row [dict get $plan chains] {
    set line "$path:[dict get $row line]"
    set name [dict get $row chain]
    if {![dict exists $traced $name]} {
      fail "plan names an unknown chain" $line
    }
    lassign [dict get $traced $name] scan_in scan_out ids
    set planned [split_list [dict get $row elements]]
    if {[dict get $row scan_in] ne $scan_in || [dict get $row scan_out] ne $scan_out
        || [lsort -integer $planned] ne $ids} {
      fail "plan changes the ports or members of a chain" $line
    }
    lappend chain_names $name
    lappend result [dict create chain $name scan_in $scan_in scan_out $scan_out elements $planned]
  }
  if {[lsort $chain_names] ne [lsort [dict keys $traced]]} {
    fail "plan does not cover every traced chain" $path
  }
  set db [ord::get_db]
  set names [dict create]
  foreach name $extra_names {
    dict set names $name 1
  }
  foreach section {lockups delays} allowed [list $lockup_cells $delay_cells] {
    foreach row [dict get $plan $section] {
      set line "$path:[dict get $row line]"
      set name [dict get $row name]
      check_name $name
      if {[find_inst $name] ne "" || [dict exists $names $name]} {
        fail "plan adds an instance whose name is taken" $line
      }
      dict set names $name 1
      if {[lsearch -exact $allowed [dict get $row cell]] < 0} {
        fail "plan uses a cell that was not offered" $line
      }
      plan_number $row x $path
      plan_number $row y $path
      plan_integer $row position $path
      if {![dict exists $traced [dict get $row chain]]} {
        fail "plan cell on an unknown chain" $line
      }
      if {$section eq "lockups"} {
        if {[find_inst [dict get $row clock_from]] eq ""} {
          fail "lockup latch clocked from an unknown flop" $line
        }
        dict set latched [dict get $row chain],[dict get $row position] $name
      }
      if {$section eq "delays"} {
        plan_integer $row index $path
        set stage [dict get $row stage]
        if {$stage ni {hop latch}} {
          fail "plan column stage is neither hop nor latch" $line
        }
        set hop [dict get $row chain],[dict get $row position]
        if {$stage eq "latch" && ![dict exists $latched $hop]} {
          fail "plan puts latch-stage cells on a hop without a lockup latch" $line
        }
      }
    }
  }
  return $result
}

proc ladysmith::center_location {master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [dbu]
  return [list [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]]
}

# core plan of one round, checked
proc ladysmith::plan_refine {work name problem elements lockup_cells delay_cells taken {latched {}}} {
  set problem_path [file join $work $name.problem]
  set plan_path [file join $work $name.plan]
  write_problem $problem_path $problem
  run_core plan $problem_path $plan_path
  set plan [read_plan $plan_path]
  set chains [check_refine_plan $plan $plan_path [dict get $problem chains] $elements $lockup_cells $delay_cells \
    $taken $latched]
  return [list $plan $chains]
}

# round one edits
proc ladysmith::apply_refine {plan plan_chains elements} {
  set hop_cells [dict create]
  set lockups [dict create]
  set new_names {}
  foreach row [dict get $plan lockups] {
    set name [dict get $row name]
    make_inst $name [dict get $row cell] {*}[center_location [dict get $row cell] [dict get $row x] [dict get $row y]]
    set clock_net [net_of [iterm [find_inst [dict get $row clock_from]] CLK]]
    connect_term $name CLK [$clock_net getName]
    set key [dict get $row chain],[dict get $row position]
    dict set hop_cells $key [list $name {} {}]
    dict set lockups $key $name
    lappend new_names $name
  }
  foreach row [lsort -integer -index 1 [lmap row [dict get $plan delays] {list $row [dict get $row index]}]] {
    set row [lindex $row 0]
    set name [dict get $row name]
    make_inst $name [dict get $row cell] {*}[center_location [dict get $row cell] [dict get $row x] [dict get $row y]]
    set key [dict get $row chain],[dict get $row position]
    if {![dict exists $hop_cells $key]} {
      dict set hop_cells $key [list "" {} {}]
    }
    lassign [dict get $hop_cells $key] lockup delays latch_delays
    if {[dict get $row stage] eq "latch"} {
      lappend latch_delays $name
    } else {
      lappend delays $name
    }
    dict set hop_cells $key [list $lockup $delays $latch_delays]
    lappend new_names $name
  }
  wire_chains $plan_chains $elements $hop_cells
  return [list $new_names $lockups]
}

# Delay cells of a later round, each stage's after the cells already there: a hop's between the net that reaches its
# SI pin (or the port or entry buffer) and that pin, a latch stage's between the net on the latch's D pin and the pin
proc ladysmith::apply_later_round {plan plan_chains elements lockups} {
  set order [dict create]
  foreach chain $plan_chains {
    dict set order [dict get $chain chain] $chain
  }
  set by_stage [dict create]
  foreach row [lsort -integer -index 1 [lmap row [dict get $plan delays] {list $row [dict get $row index]}]] {
    set row [lindex $row 0]
    set name [dict get $row name]
    make_inst $name [dict get $row cell] {*}[center_location [dict get $row cell] [dict get $row x] [dict get $row y]]
    dict lappend by_stage [list [dict get $row chain] [dict get $row position] [dict get $row stage]] $name
  }
  set left {}
  set new_names {}
  dict for {key delays} $by_stage {
    lassign $key chain_name position stage
    if {$stage eq "latch"} {
      set latch [dict get $lockups $chain_name,$position]
      set driver [net_of [iterm [find_inst $latch] D]]
      if {$driver eq ""} {
        fail "latch stage finds no net on the latch's D pin" $latch/D
      }
      lassign [wire_delays [$driver getName] $delays] net delay_left
      lappend left {*}$delay_left
      lappend left {*}[move_term $latch D $net]
    } else {
      set chain [dict get $order $chain_name]
      set ids [dict get $chain elements]
      if {$position < [llength $ids]} {
        set receiver [list si [lindex [dict get [lindex $elements [lindex $ids $position]] members] 0]]
      } else {
        set receiver [list port [dict get $chain scan_out]]
      }
      set driver [feed_net [hop_feed $receiver]]
      if {$driver eq ""} {
        fail "later round finds no net before the hop" "$chain_name position $position"
      }
      lappend left {*}[wire_hop [$driver getName] $receiver "" $delays]
    }
    lappend new_names {*}$delays
  }
  sweep_nets [lsort -unique [lsearch -all -inline -not -exact $left ""]]
  return $new_names
}

# Hops that round one leaves as they are and that a later round could not pad, found before any edit. Such a hop
# from an element gets that element's dont_touch_net in the later rounds' problems, so the core gives it no cells and
# reports it as dont_touch. A scan_in hop has no element to carry the flag and stops the pass instead, since the later
# rounds pad every scan_in hop short of the port margin.
proc ladysmith::later_blocked_elements {plan_chains elements padded} {
  set scannable [scannable_members $elements]
  set launcher [dict create]
  foreach element $elements {
    dict set launcher [lindex [dict get $element members] end] $element
  }
  set blocked {}
  foreach hop [chain_hops $plan_chains $elements] {
    set key [lindex $hop 2]
    lassign [lindex $hop 0] kind name
    if {$key eq "" || [dict exists $padded $key]
        || ($kind eq "flop" && [dict get [dict get $launcher $name] dont_touch_net])} {
      continue
    }
    if {[catch {check_hop_net $hop $scannable 1} message]} {
      if {$kind eq "port"} {
        error $message
      }
      lappend blocked [dict get [dict get $launcher $name] id]
    }
  }
  return $blocked
}

# Final plan of every round. A later round's cells follow those already on their stage, so their index goes on from
# there, and its latch-stage rows, which name the launching element, name the latch. A hop's status and causes are
# those of the last round, which times every hop, so an earlier cause that a later round cleared is dropped. Only the
# chain-end rows of the first round, which no later round looks at, are kept throughout.
proc ladysmith::merge_plans {first later_plans plan_chains} {
  set merged $first
  set hops [dict get $first hops]
  set delays [dict get $first delays]
  set unfixed [dict get $first unfixed]
  set count [dict create]
  foreach row $delays {
    dict incr count [dict get $row chain],[dict get $row position],[dict get $row stage]
  }
  set latches [dict create]
  set reasons [dict create]
  foreach row [dict get $first lockups] {
    dict set latches [dict get $row chain],[dict get $row position] [dict get $row name]
    dict set reasons [dict get $row chain],[dict get $row position] [dict get $row reason]
  }
  set launching [dict create]
  foreach chain $plan_chains {
    set position 1
    foreach id [dict get $chain elements] {
      dict set launching [dict get $chain chain],$position $id
      incr position
    }
  }

  foreach later $later_plans {
    set extra [dict create]
    foreach row [dict get $later hops] {
      dict set extra [dict get $row chain],[dict get $row position] $row
    }
    set padded [hops_with_cells [dict get $later delays]]
    set merged_hops {}
    foreach row $hops {
      set key [dict get $row chain],[dict get $row position]
      if {[dict exists $extra $key]} {
        set next [dict get $extra $key]
        if {[dict exists $padded $key]} {
          dict set row hold [dict get $next hold]
          dict set row setup [dict get $next setup]
        }
        set cells [concat [split_list [dict get $row delay_cells]] [split_list [dict get $next delay_cells]]]
        if {[llength $cells] > 0} {
          dict set row delay_cells [join $cells ,]
        }
        if {[dict get $next status] eq "unfixed"} {
          dict set row status unfixed
          dict set row cause [dict get $next cause]
        } elseif {[dict exists $latches $key]} {
          dict set row status latch
          dict set row cause [dict get $reasons $key]
        } else {
          dict set row status [expr {[llength $cells] > 0 ? "delay" : "ok"}]
          dict set row cause [dict get $next cause]
        }
      }
      lappend merged_hops $row
    }
    set hops $merged_hops

    set offset [dict create]
    foreach row [dict get $later delays] {
      set key [dict get $row chain],[dict get $row position],[dict get $row stage]
      if {![dict exists $offset $key]} {
        dict set offset $key [lookup $count $key 0]
      }
      dict set row index [expr {[dict get $row index] + [dict get $offset $key]}]
      dict incr count $key
      lappend delays $row
    }

    set unfixed [lmap row $unfixed {expr {[dict get $row position] eq "-" ? $row : [continue]}}]
    foreach row [dict get $later unfixed] {
      set hop [dict get $row chain],[dict get $row position]
      if {[dict exists $latches $hop] && [dict exists $launching $hop]
          && [dict get $row object] eq [dict get $launching $hop]} {
        dict set row object [dict get $latches $hop]
      }
      lappend unfixed $row
    }
  }
  dict set merged hops $hops
  dict set merged delays $delays
  dict set merged unfixed $unfixed
  return $merged
}

# present chains, grouped by the stored segments
proc ladysmith::present_chains {} {
  set block [block]
  set gathered [gather_flops [stored_exclude]]
  set scannable_set [dict create]
  foreach flop [dict get $gathered scannable] {
    dict set scannable_set $flop 1
  }
  set traced [trace_chains $scannable_set [stored_scan_out]]
  if {[llength $traced] == 0} {
    fail "no scan chain found from any input port" [$block getName]
  }
  foreach chain $traced {
    if {[dict get $chain problem] ne ""} {
      fail "scan chain trace broken: [dict get $chain problem]" "chain from [dict get $chain scan_in]"
    }
  }
  set traced [lsort -dictionary -index 1 [lmap chain $traced {list $chain [dict get $chain scan_in]}]]
  set traced [lmap item $traced {lindex $item 0}]
  set chain_groups [chain_groups $traced [stored_segments]]
  set flops {}
  foreach chain $chain_groups {
    foreach group [dict get $chain groups] {
      lappend flops {*}[lindex $group 1]
    }
  }
  set on_chain [dict create]
  foreach flop $flops {
    dict set on_chain $flop 1
  }
  foreach flop [dict get $gathered scannable] {
    if {![dict exists $on_chain $flop]} {
      fail "scannable flop is on no chain (refine keeps the chains' membership)" $flop
    }
  }

  return [dict create traced $traced chain_groups $chain_groups flops $flops]
}

# Timer reads, one child per corner. The later rounds time the design after its edits in every mode and corner, so
# those reads are tried here on the unedited database first: an SDC the timer rejects, an SI pin or scan_out port
# left untimed, or a latch master without a D pin check then stops the pass before any edit.
proc ladysmith::refine_timing {work sdc func_sdc libraries traced flops delay_cells lockup_cells} {
  set database [save_design $work]
  set input {}
  set endpoints {}
  foreach flop $flops {
    lappend input [join [list flop $flop] "\t"]
    lappend endpoints $flop/SI
  }
  foreach chain $traced {
    lappend input [join [list port [dict get $chain scan_in]] "\t"]
    set row [list port [dict get $chain scan_out]]
    lassign [hop_feed [list port [dict get $chain scan_out]]] kind object
    if {$kind eq "iterm"} {
      lappend row [[$object getInst] getName]/[[$object getMTerm] getName]
    }
    lappend input [join $row "\t"]
    lappend endpoints [dict get $chain scan_out]
  }
  foreach pin $endpoints {
    lappend input [join [list endpoint $pin] "\t"]
  }

  # The child inserts each cell once between two flops, so those flops must allow the edit.
  set trial_flops {}
  foreach flop $flops {
    set inst [find_inst $flop]
    set editable [expr {![$inst isDoNotTouch]}]
    foreach term {QN CLK SI} {
      set net [net_of [iterm $inst $term]]
      if {($net eq "" && $term ne "SI") || ($net ne "" && [$net isDoNotTouch])} {
        set editable 0
      }
    }
    if {$editable} {
      lappend trial_flops $flop
    }
  }
  if {[llength [concat $delay_cells $lockup_cells]] > 0 && [llength $trial_flops] < 2} {
    fail "fewer than two flops allow a trial cell, all others being dont-touch or on dont-touch nets" \
      "[llength $trial_flops] of [llength $flops] flops"
  }
  set trial 0
  set count [llength $trial_flops]
  foreach cell $delay_cells {
    lappend input [join [list cell $cell delay [lindex $trial_flops [expr {$trial % $count}]] \
                           [lindex $trial_flops [expr {($trial + 1) % $count}]]] "\t"]
    incr trial 2
  }
  foreach cell $lockup_cells {
    set launch [lindex $trial_flops 0]
    set wanted [expr {[regexp {^DHL} $cell] ? "fall" : "rise"}]
    foreach flop $trial_flops {
      if {[scan_edge_of_master [[[find_inst $flop] getMaster] getName]] eq $wanted} {
        set launch $flop
        break
      }
    }
    set target [lindex $trial_flops [expr {($trial + 1) % $count}]]
    if {$target eq $launch} {
      set target [lindex $trial_flops [expr {($trial + 2) % $count}]]
    }
    lappend input [join [list cell $cell lockup $launch $target] "\t"]
    incr trial 2
  }
  # The functional children run beside the shift ones and only load the SDC and time the endpoints. The search for
  # cross-clock paths is left to the later rounds, because it reads nothing that plain timing has not read here.
  set jobs {}
  foreach corner {fast slow} {
    lappend jobs [dict create name timing_$corner corner $corner task timing input $input estimate 1 tree_built 1]
    if {$func_sdc ne ""} {
      lappend jobs [dict create name func_check_$corner corner $corner task measure input $endpoints estimate 1 \
        tree_built 1 sdc $func_sdc]
    }
  }
  set results [run_children $work $database $sdc $libraries $jobs]

  # endpoint and latch checks
  set slack [dict create]
  foreach corner {fast slow} {
    foreach row [dict get $results timing_$corner] {
      switch [lindex $row 0] {
        slack {
          lassign $row kind pin hold setup
          dict set slack $corner $pin [list $hold $setup]
        }
        latch_check {
          lassign $row kind cell hold setup
          if {$hold eq "-" || $setup eq "-"} {
            fail "lockup cell has no [expr {$hold eq "-" ? "hold" : "setup"}] check on its D pin at the $corner corner" $cell
          }
          dict set latch_checked $cell $corner 1
        }
      }
    }
  }
  foreach pin $endpoints {
    pin_slacks $slack $pin
  }
  foreach cell $lockup_cells {
    foreach corner {fast slow} {
      if {![info exists latch_checked] || ![dict exists $latch_checked $cell $corner]} {
        fail "timer result lacks the D pin check of a lockup cell at the $corner corner" $cell
      }
    }
  }

  # timer results
  set per_flop [dict create]
  set drive [dict create]
  set nodes [dict create]
  set cell_delays [dict create]
  foreach corner {fast slow} {
    foreach row [dict get $results timing_$corner] {
      switch [lindex $row 0] {
        derate {
          dict set derates $corner [lrange $row 1 2]
        }
        wire {
          dict set wire $corner [lrange $row 1 2]
        }
        flop {
          lassign $row kind flop clock edge early late clock_to_q setup hold opposite_early opposite_late leaf count
          if {$count != 1} {
            fail "scannable flop has [expr {$count == 0 ? "no shift clock" : "$count shift clocks"}] at the $corner corner" $flop
          }
          check_name $clock
          check_name $leaf
          foreach field {early late clock_to_q setup hold opposite_early opposite_late} {
            timing_value $corner $flop $field [set $field]
          }
          dict set per_flop $flop $corner [dict create clock $clock edge $edge early $early late $late \
                                             clock_to_q $clock_to_q setup $setup hold $hold leaf $leaf \
                                             opposite_early $opposite_early opposite_late $opposite_late]
        }
        node {
          lassign $row kind node parent early late
          check_name $node
          if {$early eq "-" || $late eq "-"} {
            fail "clock tree node has no clock arrival at the $corner corner" $node
          }
          dict set nodes $node parent $parent
          dict set nodes $node $corner [list $early $late]
        }
        drive {
          dict set drive $corner [lindex $row 1]
        }
        port {
          lassign $row kind port value_min value_max
          if {$value_min eq "-" || $value_max eq "-"} {
            fail "scan port is not timed in shift mode (no input or output delay?)" $port
          }
          dict set port_times $port $corner [list $value_min $value_max]
        }
        cell {
          lassign $row kind cell cell_kind serves delay
          dict set cell_delays $cell $corner $delay
          dict set cell_delays $cell serves $serves
        }
      }
    }
  }
  foreach corner {fast slow} {
    if {![info exists derates] || ![dict exists $derates $corner] || ![info exists wire] || ![dict exists $wire $corner]} {
      fail "timer result lacks the derates or the wire model" "$corner corner"
    }
  }
  set classes [dict create]
  foreach flop $flops {
    foreach corner {fast slow} {
      if {![dict exists $per_flop $flop $corner]} {
        fail "timer result lacks a flop at the $corner corner" $flop
      }
    }
    set slow_class [list [dict get $per_flop $flop slow clock] [dict get $per_flop $flop slow edge]]
    set fast_class [list [dict get $per_flop $flop fast clock] [dict get $per_flop $flop fast edge]]
    if {$slow_class ne $fast_class} {
      fail "flop has a different shift clock or edge at the two corners" $flop
    }
    dict set classes $flop $slow_class
  }

  return [dict create per_flop $per_flop nodes $nodes cell_delays $cell_delays derates $derates wire $wire \
    drive $drive port_times $port_times classes $classes]
}

# scan problem of the refine pass
proc ladysmith::refine_problem {timing present delay_cells lockup_cells design_keys} {
  dict with timing {}
  dict with present {}
  dict with design_keys {}
  set block [block]

  # elements and chains
  set segments {}
  foreach chain $chain_groups {
    foreach group [dict get $chain groups] {
      if {[llength [lindex $group 1]] > 1} {
        lappend segments [dict create reason [lindex $group 0] members [lindex $group 1]]
      }
    }
  }
  set elements [build_elements [lsort $flops] $segments $classes [llength $chain_groups]]
  set id_of [dict create]
  foreach element $elements {
    dict set id_of [lindex [dict get $element members] 0] [dict get $element id]
  }
  set chain_rows {}
  set index 0
  foreach chain $chain_groups {
    set ids {}
    foreach group [dict get $chain groups] {
      lappend ids [dict get $id_of [lindex [lindex $group 1] 0]]
    }
    lappend chain_rows [list chain_$index [dict get $chain scan_in] [dict get $chain scan_out] [join $ids ,]]
    incr index
  }

  # timing, tree, room and cells
  # The timer's clock to output holds the present scan wire, which the model adds again for whatever hop the
  # element gets, so that wire's share is taken out at the fitted driver resistance of each corner.
  lassign [dict get $wire slow] wire_r wire_c
  set sample [[[find_inst [lindex $flops 0]] getMaster] getName]
  set liberty_drive [expr {[liberty_port_value $sample QN drive_resistance resistance] / 1000.0}]
  foreach corner {fast slow} {
    set slope [lookup $drive $corner -]
    if {$slope eq "-"} {
      message "note: too few flops to fit the driver resistance at the $corner corner, Liberty's is used"
      set slope $liberty_drive
    }
    dict set resistance $corner $slope
  }
  set present_wire [dict create]
  foreach chain $chain_groups {
    set exits {}
    set entries {}
    foreach group [dict get $chain groups] {
      lappend exits [lindex $group 1 end]
      lappend entries [lindex $group 1 0]
    }
    lassign [hop_feed [list port [dict get $chain scan_out]]] kind object
    if {$kind eq "iterm"} {
      set tail_xy [pin_xy $object]
    } else {
      set tail_xy [port_xy [find_port [dict get $chain scan_out] OUTPUT]]
    }
    foreach exit $exits next [concat [lrange $entries 1 end] [list ""]] {
      lassign [pin_xy [iterm [find_inst $exit] QN]] x0 y0
      if {$next eq ""} {
        lassign $tail_xy x1 y1
      } else {
        lassign [pin_xy [iterm [find_inst $next] SI]] x1 y1
      }
      dict set present_wire $exit [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  set timing_rows {}
  set opposite_rows {}
  foreach element $elements {
    set entry [lindex [dict get $element members] 0]
    set exit [lindex [dict get $element members] end]
    foreach corner {fast slow} {
      set entry_data [dict get $per_flop $entry $corner]
      set exit_data [dict get $per_flop $exit $corner]
      set clock_to_q [expr {[dict get $exit_data clock_to_q] - [dict get $resistance $corner] * $wire_c * [dict get $present_wire $exit]}]
      set clock_to_q [format_number [expr {max($clock_to_q, 0.5 * [dict get $exit_data clock_to_q])}]]
      lappend timing_rows [list [dict get $element id] $corner \
        [dict get $entry_data early] [dict get $entry_data late] [dict get $exit_data early] [dict get $exit_data late] \
        $clock_to_q [dict get $entry_data setup] [dict get $entry_data hold] \
        [dict get $entry_data leaf] [dict get $exit_data leaf]]
      lappend opposite_rows [list [dict get $element id] $corner \
        [dict get $exit_data opposite_early] [dict get $exit_data opposite_late]]
    }
  }
  set tree_rows {}
  dict for {node data} $nodes {
    foreach corner {fast slow} {
      if {![dict exists $data $corner]} {
        fail "clock tree node seen at one corner only" $node
      }
    }
    lappend tree_rows [list $node [dict get $data parent] {*}[dict get $data fast] {*}[dict get $data slow]]
  }
  set room_rows [room_rows $elements $max_displacement]
  set site_width [site_width]
  set delay_rows {}
  set lockup_rows {}
  foreach cell [concat $delay_cells $lockup_cells] {
    foreach corner {fast slow} {
      if {![dict exists $cell_delays $cell $corner]} {
        fail "timer result lacks the delay of a cell at the $corner corner" $cell
      }
    }
    set sites [expr {int(ceil([[[ord::get_db] findMaster $cell] getWidth] / double($site_width)))}]
    set row [list $cell [dict get $cell_delays $cell serves] \
               [dict get $cell_delays $cell fast] [dict get $cell_delays $cell slow] $sites]
    if {[lsearch -exact $delay_cells $cell] >= 0} {
      lappend delay_rows [lreplace $row 1 1 -]
    } else {
      lappend lockup_rows $row
    }
  }

  # design keys
  set pin_c [expr {[liberty_port_value $sample SI capacitance capacitance] / 1e-15}]
  # Each corner has its own driver resistance, which the model scales by that corner's net derate. The slow
  # corner's is about twice the fast one's, and one value for both left long hops' setup optimistic.
  set drive_r [expr {[dict get $resistance fast] * 1000.0 / [lindex [dict get $derates fast] 0]}]
  set drive_r_slow [expr {[dict get $resistance slow] * 1000.0 / [lindex [dict get $derates slow] 1]}]
  set design [dict create block [$block getName] pass refine chains [llength $chain_rows] period $period \
    hold_margin $hold_margin cross_clock_hold_margin $cross_clock_hold_margin port_hold_margin $port_hold_margin \
    setup_margin $setup_margin \
    max_wirelength_growth $max_wirelength_growth port_window [format_number [expr {max(0.05 * $period, 30.0)}]] \
    max_displacement $max_displacement wire_r $wire_r wire_c $wire_c \
    pin_c [format %.4f $pin_c] drive_r [format %.1f $drive_r] drive_r_slow [format %.1f $drive_r_slow] \
    net_derate_early [lindex [dict get $derates fast] 0] net_derate_late [lindex [dict get $derates slow] 1] \
    seed 1]
  set scan_in {}
  set scan_out {}
  foreach row $chain_rows {
    lappend scan_in [lindex $row 1]
    lappend scan_out [lindex $row 2]
  }
  # Port budgets against the mean arrival of the domain at the chain's present head or tail, taken the way the
  # model takes them, so a port hop's predicted slack equals the timer's before any reordering.
  set sums [dict create]
  foreach element $elements {
    set entries [list [dict get $element entry_domain] [lindex [dict get $element members] 0]]
    if {[llength [dict get $element members]] > 1} {
      lappend entries [dict get $element exit_domain] [lindex [dict get $element members] end]
    }
    foreach {domain flop} $entries {
      foreach corner {fast slow} {
        foreach side {early late} {
          set value [dict get $per_flop $flop $corner $side]
          dict set sums $domain $corner $side \
            [expr {([dict exists $sums $domain $corner $side] ? [dict get $sums $domain $corner $side] : 0.0) + $value}]
        }
      }
      dict incr counts $domain
    }
  }
  set budgets [dict create]
  foreach chain $chain_groups {
    set head_domain [lindex [dict get $classes [lindex [lindex [dict get $chain groups] 0] 1 0]] 0]
    set tail_domain [lindex [dict get $classes [lindex [lindex [dict get $chain groups] end] 1 end]] 0]
    set port [dict get $chain scan_in]
    set arrival_min [lindex [dict get $port_times $port fast] 0]
    set arrival_max [lindex [dict get $port_times $port slow] 1]
    dict set budgets $port [list \
      [format_number [expr {$arrival_min - [domain_mean $sums $counts $head_domain fast early]}]] \
      [format_number [expr {$arrival_max - [domain_mean $sums $counts $head_domain slow late]}]]]
    set port [dict get $chain scan_out]
    set required_hold [lindex [dict get $port_times $port fast] 0]
    set required_setup [lindex [dict get $port_times $port slow] 1]
    dict set budgets $port [list \
      [format_number [expr {[domain_mean $sums $counts $tail_domain fast late] - $required_hold}]] \
      [format_number [expr {$period + [domain_mean $sums $counts $tail_domain slow early] - $required_setup}]]]
  }
  set problem [dict create design $design ports [port_rows $scan_in $scan_out $budgets] obstacles [obstacles] \
    elements [element_rows $elements] chains $chain_rows timing $timing_rows opposite_edge $opposite_rows \
    clock_tree $tree_rows \
    room $room_rows delay_cells $delay_rows lockup_cells $lockup_rows]

  return [dict create problem $problem elements $elements chain_rows $chain_rows]
}

proc ladysmith::refine_pass {options} {
  set started [clock milliseconds]
  set timer [start_steps {gather timer_reads core apply legalize re_time}]
  set block [block]
  set sdc [check_sdc [option $options -shift_sdc]]
  set func_sdc [option $options -func_sdc]
  if {$func_sdc ne ""} {
    if {![file readable $func_sdc]} {
      fail "functional SDC not readable" $func_sdc
    }
    set func_sdc [file normalize $func_sdc]
  }
  set period [required $options -period]
  check_number -period $period 1
  set hold_margin [option $options -hold_margin 10]
  check_number -hold_margin $hold_margin
  set cross_margin [option $options -cross_clock_hold_margin [expr {$hold_margin + 30}]]
  check_number -cross_clock_hold_margin $cross_margin
  if {$cross_margin < $hold_margin} {
    fail "-cross_clock_hold_margin is below -hold_margin" "$cross_margin < $hold_margin"
  }
  # A scan_in port's budget stays put while the capturing leaf's latency grows through routing, so its hop aims
  # higher. On the routed reduced core such hops lost up to 26 ps at the slow corner after the tree stage.
  set port_margin [option $options -port_hold_margin [expr {$hold_margin + 30}]]
  check_number -port_hold_margin $port_margin
  if {$port_margin < $hold_margin} {
    fail "-port_hold_margin is below -hold_margin" "$port_margin < $hold_margin"
  }
  set setup_margin [option $options -setup_margin 0]
  check_number -setup_margin $setup_margin 0
  set max_displacement [option $options -max_displacement 10]
  check_number -max_displacement $max_displacement 0
  set max_wirelength_growth [option $options -max_wirelength_growth 0.02]
  check_number -max_wirelength_growth $max_wirelength_growth 0
  set libraries [corner_libs [option $options -slow_libs] [option $options -fast_libs]]
  parasitics_script
  foreach key {-change_list -report -scandef} {
    check_output_path [option $options $key]
  }

  # present chains
  set present [present_chains]
  set traced [dict get $present traced]
  set flops [dict get $present flops]

  # latch and delay cells
  set lockup_cells [option $options -lockup_cells [default_cells $flops {DLLx1 DHLx1}]]
  set delay_cells [option $options -delay_cells [default_cells $flops {HB1xp67 HB2xp67 HB3xp67 HB4xp67}]]
  check_masters $lockup_cells -lockup_cells
  check_masters $delay_cells -delay_cells

  lap timer gather

  set work [start_work refine]
  in_work $work {
    # timer reads and the problem
    set timing [refine_timing $work $sdc $func_sdc $libraries $traced $flops $delay_cells $lockup_cells]
    lap timer timer_reads
    set built [refine_problem $timing $present $delay_cells $lockup_cells [dict create period $period \
      hold_margin $hold_margin cross_clock_hold_margin $cross_margin port_hold_margin $port_margin \
      setup_margin $setup_margin max_displacement $max_displacement \
      max_wirelength_growth $max_wirelength_growth]]
    set problem [dict get $built problem]
    set elements [dict get $built elements]
    set chain_rows [dict get $built chain_rows]
    lap timer gather

    # round one
    set problem_path [file join $work refine.problem]
    lassign [plan_refine $work refine $problem $elements $lockup_cells $delay_cells {}] plan plan_chains
    check_hop_nets $plan_chains $elements [hops_with_cells [concat [dict get $plan lockups] [dict get $plan delays]]]
    foreach row [dict get $plan lockups] {
      set clock_net [net_of [iterm [find_inst [dict get $row clock_from]] CLK]]
      if {$clock_net eq "" || [$clock_net isDoNotTouch]} {
        fail "lockup latch needs the clock net of its launching flop, which is missing or dont-touch" \
          [dict get $row clock_from]/CLK
      }
    }
    set blocked [later_blocked_elements $plan_chains $elements \
      [hops_with_cells [concat [dict get $plan lockups] [dict get $plan delays]]]]
    set later_elements [lmap row [dict get $problem elements] {
      expr {[lindex $row 0] in $blocked ? [lreplace $row end end 1] : $row}
    }]
    lap timer core

    set later_plans {}
    set rounds 1
    set margins [dict create hold_margin $hold_margin port_margin $port_margin cross_margin $cross_margin]
    apply_edits $options refine_scan_chains {
      lassign [apply_refine $plan $plan_chains $elements] new_names lockups
      lap timer apply
      set moves [legalize $new_names $max_displacement]
      lap timer legalize

      # timed hops and the later rounds
      # The timed slacks are raw, and the later rounds work up to the margins, because the stock repair that follows
      # pads every scan hop below its own margin. Cells stacked at one pin delay less than their listed fast delays
      # add up to, so each round works on the timing of the cells before it.
      set endpoints [hop_endpoints $plan_chains $elements $lockups]
      set measured [measure_hops $work $sdc $func_sdc $libraries $endpoints round1]
      lap timer re_time
      set chain_list [lmap chain $plan_chains {
        list [dict get $chain chain] [dict get $chain scan_in] [dict get $chain scan_out] \
          [join [dict get $chain elements] ,]
      }]
      for {set round 2} {$round <= 4 && [any_short $measured $margins]} {incr round} {
        set later [dict merge $problem [dict create chains $chain_list measured $measured \
          elements $later_elements room [room_rows $elements $max_displacement]]]
        dict set later design round $round
        lap timer gather
        set later_plan [lindex [plan_refine $work refine_round$round $later $elements $lockup_cells $delay_cells \
          $new_names $lockups] 0]
        if {[llength [dict get $later_plan lockups]] > 0} {
          fail "later round plan adds lockup latches" [file join $work refine_round$round.plan]
        }
        check_hop_nets $plan_chains $elements [hops_with_cells [dict get $later_plan delays]]
        lappend later_plans $later_plan
        lap timer core
        set added [apply_later_round $later_plan $plan_chains $elements $lockups]
        lap timer apply
        if {[llength $added] == 0} {
          break
        }
        lappend new_names {*}$added
        lappend moves {*}[legalize $added $max_displacement]
        lap timer legalize
        set measured [measure_hops $work $sdc $func_sdc $libraries $endpoints round$round $measured \
          [hops_with_cells [dict get $later_plan delays]]]
        lap timer re_time
        set rounds $round
      }
    }

    # A hop stage has one [unfixed] row at most. A latch row stands for the stage into the latch.
    set final_plan [merge_plans $plan $later_plans $plan_chains]
    set latch_names [dict create]
    dict for {hop latch} $lockups {
      dict set latch_names $latch $hop
    }
    set unfixed [dict get $final_plan unfixed]
    set reported [dict create]
    foreach row $unfixed {
      set stage [expr {[dict exists $latch_names [dict get $row object]] ? "latch" : "hop"}]
      dict set reported [dict get $row chain],[dict get $row position],$stage 1
    }

    # A new cell that the legalizer had to move beyond the radius stays where it is legal, and its stage is
    # reported as short of room.
    set stage_of [dict create]
    foreach row [dict get $final_plan lockups] {
      dict set stage_of [dict get $row name] [list [dict get $row chain] [dict get $row position] latch]
    }
    foreach row [dict get $final_plan delays] {
      dict set stage_of [dict get $row name] [list [dict get $row chain] [dict get $row position] [dict get $row stage]]
    }
    foreach move $moves {
      lassign $move name distance
      if {$distance > $max_displacement} {
        message "warning: new cell moved [format %.2f $distance] um by legalization, beyond -max_displacement: $name"
        lassign [dict get $stage_of $name] chain position stage
        if {![dict exists $reported $chain,$position,$stage]} {
          dict set reported $chain,$position,$stage 1
          lappend unfixed [dict create chain $chain position $position object $name cause no_room]
        }
      }
    }

    # A hop or latch stage still timed short of the hold margin after the last round, at either corner, is reported
    # and left to the stock repair, unless a round gave it a cause already. A scan_in hop short of the port margin
    # alone is not.
    set receivers [dict create]
    foreach chain $plan_chains {
      dict set receivers [dict get $chain chain] [concat [dict get $chain elements] [list [dict get $chain scan_out]]]
    }
    foreach row $measured {
      lassign $row chain position
      if {[hop_short $row $hold_margin $cross_margin] && ![dict exists $reported $chain,$position,hop]} {
        lappend unfixed [dict create chain $chain position $position \
          object [lindex [dict get $receivers $chain] $position] cause timed_hold]
      }
      if {[latch_stage_short $row $hold_margin] && ![dict exists $reported $chain,$position,latch]} {
        lappend unfixed [dict create chain $chain position $position object [dict get $lockups $chain,$position] \
          cause timed_hold]
      }
    }
    dict set final_plan unfixed $unfixed

    # output files
    set final_plan_path [file join $work refine_final.plan]
    write_plan $final_plan_path $final_plan
    keep_run $work refine $problem_path $final_plan_path [llength $chain_rows] $timer $measured $rounds
  }
  close_work $work
  write_outputs $options
  lassign [worst_holds $measured] worst_fast worst_slow
  message "refined [llength $chain_rows] chains: [llength [dict get $final_plan lockups]] latches,\
    [llength [dict get $final_plan delays]] delay cells in [expr {$rounds == 1 ? "1 round" : "$rounds rounds"}],\
    worst timed hold $worst_fast ps at the fast corner and $worst_slow ps at the slow corner, in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
}
