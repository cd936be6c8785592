# form_scan_chains: the first pass, after the full global placement

sta::define_cmd_args "form_scan_chains" {-chains count -scan_in ports -scan_out ports -scan_enable port\
  -shift_sdc file [-segments file] [-exclude patterns] [-change_list file] [-report file] [-scandef file]\
  [-seed number] [-slow_libs files] [-fast_libs files]}

proc form_scan_chains {args} {
  sta::parse_key_args "form_scan_chains" args \
    keys {-chains -scan_in -scan_out -scan_enable -shift_sdc -segments -exclude -change_list -report -scandef
          -seed -slow_libs -fast_libs} flags {}
  sta::check_argc_eq0 "form_scan_chains" $args
  ladysmith::form_pass [array get keys]
}

proc ladysmith::option {options key {default ""}} {
  return [lookup $options $key $default]
}

proc ladysmith::required {options key} {
  if {![dict exists $options $key] || [dict get $options $key] eq ""} {
    fail "missing option" $key
  }
  return [dict get $options $key]
}

proc ladysmith::check_output_path {path} {
  if {$path eq ""} {
    return
  }
  set folder [file dirname [file normalize $path]]
  if {![file isdirectory $folder] || ![file writable $folder]} {
    fail "output folder not writable" $folder
  }
}

proc ladysmith::chain_length_limit {total chains} {
  return [expr {($total + $chains - 1) / $chains}]
}

# elements and segment rules
proc ladysmith::build_elements {flops segments classes chains} {
  set block [block]
  set in_segment [dict create]
  set groups {}
  foreach segment $segments {
    lappend groups [list [dict get $segment reason] [dict get $segment members]]
    foreach member [dict get $segment members] {
      dict set in_segment $member 1
    }
  }
  foreach flop $flops {
    if {![dict exists $in_segment $flop]} {
      set rigid [expr {[[find_inst $flop] isDoNotTouch] ? "dont_touch" : "-"}]
      lappend groups [list $rigid [list $flop]]
    }
  }
  set limit [chain_length_limit [llength $flops] $chains]
  set elements {}
  set id 0
  foreach group $groups {
    lassign $group rigid members
    set first [lindex $members 0]
    set last [lindex $members end]
    lassign [dict get $classes $first] entry_domain entry_edge
    lassign [dict get $classes $last] exit_domain exit_edge
    if {[llength $members] > 1} {
      set label "$rigid segment $first ... $last"
      set previous_edge fall
      foreach member $members {
        lassign [dict get $classes $member] domain edge
        if {$domain ne $entry_domain} {
          fail "segment spans two shift domains" $label
        }
        if {$previous_edge eq "rise" && $edge eq "fall"} {
          fail "segment enters on the rising edge and leaves on the falling edge" $label
        }
        set previous_edge $edge
      }
      if {[llength $members] > $limit} {
        fail "rigid segment longer than a chain" "$label ([llength $members] flops, chains of $limit)"
      }
    }
    set first_inst [find_inst $first]
    set last_inst [find_inst $last]
    lassign [pin_xy [iterm $first_inst SI]] entry_x entry_y
    lassign [pin_xy [iterm $last_inst QN]] exit_x exit_y
    set exit_net [net_of [iterm $last_inst QN]]
    set dont_touch_net [expr {$exit_net ne "" && [$exit_net isDoNotTouch] ? 1 : 0}]
    lappend elements [dict create id $id members $members rigid $rigid \
      entry_x $entry_x entry_y $entry_y exit_x $exit_x exit_y $exit_y \
      entry_domain $entry_domain entry_edge $entry_edge exit_domain $exit_domain exit_edge $exit_edge \
      dont_touch_net $dont_touch_net]
    incr id
  }
  return $elements
}

proc ladysmith::element_rows {elements} {
  set rows {}
  foreach element $elements {
    dict with element {
      lappend rows [list $id [join $members ,] $rigid SI QN \
                      [format_number $entry_x] [format_number $entry_y] \
                      [format_number $exit_x] [format_number $exit_y] \
                      $entry_domain $entry_edge $exit_domain $exit_edge $dont_touch_net]
    }
  }
  return $rows
}

proc ladysmith::port_rows {scan_in scan_out delays} {
  set rows {}
  set pair 0
  foreach input $scan_in output $scan_out {
    foreach name [list $input $output] direction {in out} {
      set bterm [find_port $name [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]]
      lassign [port_xy $bterm] x y
      lassign [lookup $delays $name {0 0}] delay_min delay_max
      lappend rows [list $name $direction $pair [format_number $x] [format_number $y] $delay_min $delay_max]
    }
    incr pair
  }
  return $rows
}

# Scan inputs must be tied, or driven by the previous member of their segment, which keeps that hop as it is.
proc ladysmith::check_unstitched {flops segments scan_in scan_out} {
  set previous_of [dict create]
  foreach segment $segments {
    set members [dict get $segment members]
    foreach previous [lrange $members 0 end-1] member [lrange $members 1 end] {
      dict set previous_of $member $previous
    }
  }
  set tied [dict create]
  foreach flop $flops {
    set net [net_of [iterm [find_inst $flop] SI]]
    if {$net eq ""} {
      continue
    }
    if {[dict exists $previous_of $flop]
        && [net_of [iterm [find_inst [dict get $previous_of $flop]] QN]] eq $net} {
      continue
    }
    set name [$net getName]
    if {![dict exists $tied $name]} {
      set driver [net_driver $net]
      dict set tied $name [expr {![driven_by_port $net] && ($driver eq "" || [is_constant_driver [$driver getInst]])}]
    }
    if {![dict get $tied $name]} {
      fail "scan input is already driven (design stitched before?)" "$flop/SI"
    }
  }
  foreach port $scan_in {
    set net [scan_in_net $port]
    if {$net ne "" && [net_load_count $net] > 0} {
      fail "scan_in port already drives logic" $port
    }
  }
  foreach port $scan_out {
    set feed [hop_feed [list port $port]]
    set net [feed_net $feed]
    if {$net eq ""} {
      continue
    }
    if {[lindex $feed 0] eq "net" && [net_load_count $net] > 1} {
      fail "scan_out port net has other loads" $port
    }
    set driver [net_driver $net]
    if {[driven_by_port $net] || ($driver ne "" && ![is_constant_driver [$driver getInst]])} {
      fail "scan_out port is already driven by logic" $port
    }
  }
}

# plan against elements and ports
proc ladysmith::check_plan_chains {plan path elements ports chains} {
  set rows [dict get $plan chains]
  if {[llength $rows] != $chains} {
    fail "plan has [llength $rows] chains, expected $chains" $path
  }
  set pair_of [dict create]
  foreach row $ports {
    lassign $row name direction pair
    dict set pair_of $name [list $direction $pair]
  }
  set seen [dict create]
  set used_pairs [dict create]
  set result {}
  foreach row $rows {
    set line "$path:[dict get $row line]"
    set input [dict get $row scan_in]
    set output [dict get $row scan_out]
    if {![dict exists $pair_of $input] || [lindex [dict get $pair_of $input] 0] ne "in"
        || ![dict exists $pair_of $output] || [lindex [dict get $pair_of $output] 0] ne "out"
        || [lindex [dict get $pair_of $input] 1] != [lindex [dict get $pair_of $output] 1]} {
      fail "plan chain does not use a scan port pair" $line
    }
    if {[dict exists $used_pairs $input]} {
      fail "plan uses a scan port pair twice" $line
    }
    dict set used_pairs $input 1
    set ids {}
    foreach id [split_list [dict get $row elements]] {
      if {![string is integer -strict $id] || $id < 0 || $id >= [llength $elements]} {
        fail "plan names an unknown element $id" $line
      }
      if {[dict exists $seen $id]} {
        fail "plan places element $id twice" $line
      }
      dict set seen $id 1
      lappend ids $id
    }
    lappend result [dict create chain [dict get $row chain] scan_in $input scan_out $output elements $ids]
  }
  if {[dict size $seen] != [llength $elements]} {
    fail "plan leaves [expr {[llength $elements] - [dict size $seen]}] elements off the chains" $path
  }
  return $result
}

# one hop, returning the nets left
# A hop's cells in scan order: the latch stage's delay cells, the lockup latch, then the hop's own delay cells
proc ladysmith::wire_hop {driver_net receiver {lockup ""} {delays {}} {latch_delays {}}} {
  set net $driver_net
  set left {}
  if {$lockup ne ""} {
    lassign [wire_delays $net $latch_delays] net latch_left
    lappend left {*}$latch_left
    lappend left {*}[move_term $lockup D $net]
    set net [output_net $lockup Q]
  }
  lassign [wire_delays $net $delays] net delay_left
  lappend left {*}$delay_left
  lappend left {*}[drive_feed $receiver $net]
  return [lsearch -all -inline -not -exact $left ""]
}

# delay cells in series from a net, returning the last net and the nets left
proc ladysmith::wire_delays {net delays} {
  set left {}
  foreach delay $delays {
    set master [[find_inst $delay] getMaster]
    lappend left {*}[move_term $delay [lindex [signal_mterms $master INPUT] 0] $net]
    set net [output_net $delay [lindex [signal_mterms $master OUTPUT] 0]]
  }
  return [list $net $left]
}

proc ladysmith::head_net {port} {
  set net [scan_in_net $port]
  if {$net ne ""} {
    return [$net getName]
  }
  make_net $port
  connect_port $port $port
  return $port
}

# Every hop of the planned chains, segment hops included, as {driver receiver key}. The driver is a scan_in port
# or a flop's QN, the receiver a flop's SI or a scan_out port, and the key names the hop for its planned cells.
proc ladysmith::chain_hops {chains elements} {
  set hops {}
  foreach chain $chains {
    set chain_name [dict get $chain chain]
    set driver [list port [dict get $chain scan_in]]
    set position 0
    foreach id [dict get $chain elements] {
      set members [dict get [lindex $elements $id] members]
      lappend hops [list $driver [list si [lindex $members 0]] $chain_name,$position]
      foreach previous [lrange $members 0 end-1] member [lrange $members 1 end] {
        lappend hops [list [list flop $previous] [list si $member] ""]
      }
      set driver [list flop [lindex $members end]]
      incr position
    }
    lappend hops [list $driver [list port [dict get $chain scan_out]] $chain_name,$position]
  }
  return $hops
}

proc ladysmith::wire_chains {chains elements {hop_cells {}}} {
  set left {}
  foreach hop [chain_hops $chains $elements] {
    lassign $hop driver receiver key
    lassign [lookup $hop_cells $key {{} {} {}}] lockup delays latch_delays
    lassign $driver kind name
    set net [expr {$kind eq "port" ? [head_net $name] : [output_net $name QN]}]
    lappend left {*}[wire_hop $net $receiver $lockup $delays $latch_delays]
  }
  sweep_nets [lsort -unique $left]
}

# ODB refuses to move a pin of a dont-touch instance or to change a dont-touch net, and a user's dont-touch is
# never cleared here. A hop that would need such an edit stops the pass before any edit. A hop already in place,
# such as one inside a pre-stitched segment, needs no edit and passes.
proc ladysmith::check_hop_nets {chains elements {cells_on {}}} {
  set scannable [scannable_members $elements]
  foreach hop [chain_hops $chains $elements] {
    check_hop_net $hop $scannable [dict exists $cells_on [lindex $hop 2]]
  }
}

proc ladysmith::scannable_members {elements} {
  set scannable [dict create]
  foreach element $elements {
    foreach member [dict get $element members] {
      dict set scannable $member 1
    }
  }
  return $scannable
}

proc ladysmith::check_hop_net {hop scannable with_cells} {
  lassign $hop driver receiver key
  lassign $driver driver_kind driver_name
  lassign $receiver receiver_kind receiver_name
  set label "hop from $driver_name to $receiver_name"
  if {$driver_kind eq "port"} {
    set net [scan_in_net $driver_name]
  } else {
    set inst [find_inst $driver_name]
    set net [net_of [iterm $inst QN]]
    if {$net eq "" && [$inst isDoNotTouch]} {
      fail "scan output of a dont-touch flop is unconnected ($label)" $driver_name/QN
    }
  }
  set feed [hop_feed $receiver]
  set fed [feed_net $feed]
  if {$net ne "" && $fed ne "" && [$fed getName] eq [$net getName] && !$with_cells} {
    return
  }
  if {$net ne "" && [$net isDoNotTouch]} {
    fail "hop would connect to a dont-touch net ($label)" [$net getName]
  }
  lassign $feed kind object
  if {$kind eq "iterm"} {
    set pin "[[$object getInst] getName]/[[$object getMTerm] getName]"
    if {[[$object getInst] isDoNotTouch]} {
      fail "hop would move a pin of a dont-touch instance ($label)" $pin
    }
    set old [net_of $object]
    if {$old ne "" && [$old isDoNotTouch]} {
      fail "hop would move a pin off a dont-touch net ([$old getName], $label)" $pin
    }
  } elseif {$kind eq "net"} {
    if {$object eq ""} {
      fail "scan input of a dont-touch flop is unconnected ($label)" $receiver_name/SI
    }
    set target [$object getName]
    if {[$object isDoNotTouch]} {
      fail "hop would drive a dont-touch net ($label)" $target
    }
    set tie [net_driver $object]
    if {[driven_by_port $object] || ($tie ne "" && ![is_constant_driver [$tie getInst]])} {
      fail "net of a dont-touch scan input or a scan_out port is driven by logic ($label)" $target
    }
    if {$tie ne "" && [[$tie getInst] isDoNotTouch]} {
      fail "tie cell to replace is dont-touch ($label)" [[$tie getInst] getName]
    }
    foreach load [$object getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set load_name [$load_inst getName]
      if {$receiver_kind eq "si" && $load_name eq $receiver_name} {
        continue
      }
      if {[[$load getMTerm] getName] ne "SI" || ![dict exists $scannable $load_name] || [$load_inst isDoNotTouch]} {
        fail "net that the hop must drive also feeds other logic ($label)" "$target: $load_name"
      }
    }
  }
}

proc ladysmith::form_pass {options} {
  set started [clock milliseconds]
  set timer [start_steps {gather timer_reads core apply}]
  set block [block]
  set chains [required $options -chains]
  check_integer -chains $chains 1
  set scan_in [required $options -scan_in]
  set scan_out [required $options -scan_out]
  set scan_enable [required $options -scan_enable]
  set sdc [check_sdc [option $options -shift_sdc]]
  set seed [option $options -seed 1]
  check_integer -seed $seed 0
  set exclude [option $options -exclude]
  set libraries [corner_libs [option $options -slow_libs] [option $options -fast_libs]]
  parasitics_script
  foreach key {-change_list -report -scandef} {
    check_output_path [option $options $key]
  }

  # scan ports
  if {[llength $scan_in] != [llength $scan_out]} {
    fail "scan_in and scan_out lists differ in length" "[llength $scan_in] and [llength $scan_out] ports"
  }
  foreach port [concat $scan_in $scan_out $scan_enable] {
    check_name $port
  }
  if {[llength [lsort -unique [concat $scan_in $scan_out]]] != 2 * [llength $scan_in]} {
    fail "scan port named twice" [join [concat $scan_in $scan_out] " "]
  }
  foreach port $scan_in {
    find_port $port INPUT
  }
  foreach port $scan_out {
    find_port $port OUTPUT
  }
  if {[llength $scan_in] < $chains} {
    fail "fewer scan port pairs than chains" "[llength $scan_in] pairs for $chains chains"
  }

  # flops and segments
  set gathered [gather_flops $exclude]
  set flops [dict get $gathered scannable]
  if {[llength $flops] < $chains} {
    fail "fewer scannable flops than chains" "[llength $flops] flops for $chains chains"
  }
  set scannable_set [dict create]
  foreach flop $flops {
    dict set scannable_set $flop 1
  }
  set segments {}
  if {[option $options -segments] ne ""} {
    set segments [read_segments [option $options -segments]]
  }
  check_segments $segments $scannable_set [dict get $gathered excluded]
  check_scan_enable $flops $scan_enable
  check_unstitched $flops $segments $scan_in $scan_out

  lap timer gather

  set work [start_work form]
  in_work $work {
    # shift domains
    set database [save_design $work]
    set classes [classify $work $database $sdc $libraries $flops 0]
    lap timer timer_reads
    set elements [build_elements $flops $segments $classes $chains]
    lap timer gather

    # core plan
    set ports [port_rows $scan_in $scan_out {}]
    set problem [dict create \
      design [dict create block [$block getName] pass form chains $chains seed $seed] \
      ports $ports obstacles [obstacles] elements [element_rows $elements]]
    set problem_path [file join $work form.problem]
    set plan_path [file join $work form.plan]
    write_problem $problem_path $problem
    run_core plan $problem_path $plan_path
    set plan [read_plan $plan_path]
    set plan_chains [check_plan_chains $plan $plan_path $elements $ports $chains]
    check_hop_nets $plan_chains $elements
    lap timer core

    # netlist edits
    apply_edits $options form_scan_chains {
      wire_chains $plan_chains $elements
      store_segments $segments
      store_exclude $exclude
      store_scan_ports $scan_in $scan_out
    }
    lap timer apply

    keep_run $work form $problem_path $plan_path $chains $timer
  }
  close_work $work
  write_outputs $options
  message "formed $chains chains of [llength $flops] flops in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
}
