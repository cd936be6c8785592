# Timer queries, run inside a child openroad on a saved copy of the design

namespace eval ladysmith_child {
  variable settings $::ladysmith_child
  variable output {}
  variable seconds 1e12
}

proc ladysmith_child::setting {key} {
  variable settings
  return [dict get $settings $key]
}

proc ladysmith_child::emit {args} {
  variable output
  lappend output [join $args "\t"]
}

proc ladysmith_child::ps {value} {
  variable seconds
  return [format %.3f [expr {$value * $seconds}]]
}

proc ladysmith_child::find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "ladysmith child: pin not found: $name"
  }
  return $pin
}

proc ladysmith_child::vertex {pin} {
  return [lindex [$pin vertices] 0]
}

# clock arrivals by clock and edge
proc ladysmith_child::clock_arrivals {pin transition side} {
  set found {}
  set paths [[vertex $pin] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} $tag -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    set key [list $clock $edge]
    if {[dict exists $found $key]} {
      set time [tcl::mathfunc::$side $time [dict get $found $key]]
    }
    dict set found $key $time
  }
  $paths finish
  return $found
}

# The transition at the clock pin that launches the output: the Reg Clk to Q arc of a flop. A latch is
# listed by the edge that closes it, which is the launch edge of the flops it serves.
proc ladysmith_child::active_transition {pin} {
  set active ""
  set edges [[vertex $pin] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    } elseif {$role eq "Latch En to Q"} {
      set opening [[lindex [$edge timing_arcs] 0] from_edge_name]
      set active [expr {$opening eq "rise" ? "fall" : "rise"}]
    }
  }
  $edges finish
  if {$active ni {rise fall}} {
    error "ladysmith child: no clock to output arc at [get_full_name $pin]"
  }
  return $active
}

# domain and launch edge
proc ladysmith_child::classify {instance} {
  set pin [find_pin $instance/CLK]
  set transition [active_transition $pin]
  set pairs {}
  foreach key [dict keys [clock_arrivals $pin $transition max]] {
    lappend pairs $key
  }
  return [list $pin $transition [lsort -unique $pairs]]
}

proc ladysmith_child::update_timing {} {
  sta::worst_slack_cmd max
}

proc ladysmith_child::load_design {} {
  foreach library [setting libraries] {
    read_liberty $library
  }
  read_db [setting database]
  source [setting parasitics]
  if {[setting estimate]} {
    estimate_parasitics -placement
  }
  if {[setting tree_built]} {
    set ::clock_tree_built 1
  }
  read_sdc [setting sdc]

  # The SDC's set_load on an output port drops the estimate on that port's net, which left every scan_out hop 0.4 to
  # 0.8 ps optimistic, so the estimate is made again once the SDC is in.
  if {[setting estimate]} {
    estimate_parasitics -placement
  }
  free_clock_gate_test_pins
  if {[setting tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# clock gate test pins
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave every gated flop with no
# shift clock. The shift SDC's case analysis on the port that reaches a test pin is removed in this session only.
proc ladysmith_child::free_clock_gate_test_pins {} {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    for {set depth 0} {$net ne "NULL" && $depth < 72} {incr depth} {
      foreach bterm [$net getBTerms] {
        dict set ports [$bterm getName] 1
      }
      set next NULL
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] ne ""} {
          set input [lindex [lmap term [[$driver getInst] getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}
          }] 0]
          if {$input ne "" && [llength [[$driver getInst] getITerms]] <= 4} {
            set next [$input getNet]
          }
        }
      }
      set net $next
    }
  }
  foreach port [dict keys $ports] {
    catch {unset_case_analysis [get_ports $port]}
  }
}

proc ladysmith_child::input_rows {} {
  set rows {}
  set channel [open [setting input] r]
  foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $channel
  return $rows
}

# classify task
proc ladysmith_child::task_classify {} {
  update_timing
  foreach row [input_rows] {
    set instance [lindex $row 0]
    lassign [classify $instance] pin transition pairs
    set clocks {}
    set edges {}
    foreach pair $pairs {
      lappend clocks [lindex $pair 0]
      lappend edges [lindex $pair 1]
    }
    emit class $instance [expr {$clocks eq "" ? "-" : [join $clocks ,]}] \
      [expr {$edges eq "" ? "-" : [join $edges ,]}]
  }
}

# Setup and hold of a scan input as the model wants them: the library check plus the uncertainty. The common
# path credit is switched off in this process, so nothing else lies between the required time and the capture
# clock arrival.
proc ladysmith_child::input_checks {pins} {
  set found {}
  if {[llength $pins] == 0} {
    return $found
  }
  foreach side {min max} {
    set ends [find_timing_paths -to $pins -path_delay $side -endpoint_path_count 1 \
                -group_path_count [expr {[llength $pins] + 10}] -unique_paths_to_endpoint]
    foreach end $ends {
      set name [get_full_name [$end pin]]
      if {[dict exists $found $name $side]} {
        continue
      }
      set capture [[$end target_clk_path] arrival]
      set required [$end data_required_time]
      if {$side eq "min"} {
        set value [expr {$required - $capture}]
      } else {
        set period [[$end target_clk] period]
        set value [expr {$capture - $required}]
        set value [expr {$value - $period * round($value / $period)}]
      }
      dict set found $name $side $value
    }
  }
  return $found
}

# driver resistance fit, ps/fF
proc ladysmith_child::load_slope {loads} {
  set count [llength $loads]
  if {$count < 8} {
    return [list - $count]
  }
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach load $loads {
    lassign $load x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
  if {$spread <= 1e-9 * $count * $count} {
    return [list - $count]
  }
  set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $spread}]
  if {$slope <= 0} {
    return [list - $count]
  }
  return [list [format %.4f $slope] $count]
}

proc ladysmith_child::output_arrival {pin side} {
  set best ""
  foreach transition {rise fall} {
    set paths [[vertex $pin] path_iterator $transition $side]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$best eq "" || ($side eq "max" && $arrival > $best) || ($side eq "min" && $arrival < $best)} {
        set best $arrival
      }
    }
    $paths finish
  }
  return $best
}

proc ladysmith_child::clock_input {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
      lappend found $iterm
    }
  }
  return $found
}

# clock tree above a leaf
proc ladysmith_child::tree_nodes {net nodes} {
  while {$net ne "NULL" && ![dict exists $nodes [$net getName]]} {
    set name [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    set parent -
    set pin ""
    if {$driver ne ""} {
      set inst [$driver getInst]
      set pin [find_pin [$inst getName]/[[$driver getMTerm] getName]]
      set inputs [clock_input $inst]
      if {![[$inst getMaster] isSequential] || [regexp {^ICG} [[$inst getMaster] getName]]} {
        if {[llength $inputs] > 0} {
          set parent_net [[lindex $inputs 0] getNet]
          if {$parent_net ne "NULL"} {
            set parent [$parent_net getName]
          }
        }
      }
    } else {
      foreach bterm [$net getBTerms] {
        set pin [find_pin [$bterm getName]]
        break
      }
    }
    set arrivals {}
    foreach side {min max} {
      set value ""
      if {$pin ne ""} {
        foreach transition {rise fall} {
          dict for {key time} [clock_arrivals $pin $transition $side] {
            if {[lindex $key 1] ne "rise"} {
              continue
            }
            if {$value eq "" || ($side eq "min" && $time < $value) || ($side eq "max" && $time > $value)} {
              set value $time
            }
          }
        }
      }
      lappend arrivals $value
    }
    dict set nodes $name [list $parent {*}$arrivals]
    if {$parent eq "-"} {
      break
    }
    set net [[ord::get_db_block] findNet $parent]
  }
  return $nodes
}

# timing task
proc ladysmith_child::task_timing {} {
  sta::set_crpr_enabled 0
  update_timing
  set corner [setting corner]
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  set rows [input_rows]
  set block [ord::get_db_block]

  # derates as the SDC set them
  # write_sdc folds equal cell and net derates into one line without a type, which counts as a net derate too.
  # Lines on a library cell or an instance, and clock-network derates, do not apply to a scan wire.
  set sdc_copy [file join [file dirname [setting result]] [setting name].sdc]
  write_sdc -no_timestamp $sdc_copy
  set early 1.0
  set late 1.0
  set channel [open $sdc_copy r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_timing_derate\s} $line] && ![regexp {\s-(cell_delay|cell_check|clock)(\s|$)} $line]
        && ![regexp {\[} $line] && [regexp {\s(-early|-late)\s+([0-9.eE+-]+)} $line -> which value]} {
      if {$which eq "-early"} {
        set early $value
      } else {
        set late $value
      }
    }
  }
  close $channel
  emit derate $early $late

  # scan port arrivals and requirements
  foreach row $rows {
    if {[lindex $row 0] ne "port"} {
      continue
    }
    set port [lindex $row 1]
    set pin [find_pin $port]
    set values {}
    if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
      foreach bound {min max} {
        set value ""
        foreach transition {rise fall} {
          set paths [[vertex $pin] path_iterator $transition $bound]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] || $mark ne "v"} {
              continue
            }
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time fall]}]
            if {$value eq "" || ($bound eq "min" && $time < $value) || ($bound eq "max" && $time > $value)} {
              set value $time
            }
          }
          $paths finish
        }
        lappend values [expr {$value eq "" ? "-" : [ps $value]}]
      }
    } elseif {[llength $row] > 2} {
      # An output port behind a port buffer is required at the buffer's input, the pin the scan hop reaches, so
      # that the buffer's delay is in the port budget. Arrival plus slack gives the required time there.
      set feed [find_pin [lindex $row 2]]
      foreach bound {min max} {
        set arrival [output_arrival $feed $bound]
        set slack [get_property $feed [expr {$bound eq "min" ? "slack_min" : "slack_max"}]]
        if {$arrival eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
          lappend values -
        } elseif {$bound eq "min"} {
          lappend values [ps [expr {$arrival - [sta::time_ui_sta $slack]}]]
        } else {
          lappend values [ps [expr {$arrival + [sta::time_ui_sta $slack]}]]
        }
      }
    } else {
      foreach bound {min max} {
        set value ""
        foreach end [find_timing_paths -to $pin -path_delay $bound -group_path_count 100 -endpoint_path_count 100] {
          set required [$end data_required_time]
          if {$value eq "" || ($bound eq "min" && $required > $value) || ($bound eq "max" && $required < $value)} {
            set value $required
          }
        }
        lappend values [expr {$value eq "" ? "-" : [ps $value]}]
      }
    }
    emit port $port {*}$values
  }

  # wire model
  set scene [sta::cmd_scene]
  emit wire [format %.6f [expr {[est::wire_signal_resistance $scene] * 1e-6}]] \
    [format %.6f [expr {[est::wire_signal_capacitance $scene] * 1e9}]]

  # flop timing
  set flops {}
  set si_pins {}
  foreach row $rows {
    if {[lindex $row 0] eq "flop"} {
      lappend flops [lindex $row 1]
      lappend si_pins [find_pin [lindex $row 1]/SI]
    }
  }
  set checks [input_checks $si_pins]
  set nodes [dict create]
  set loads {}
  foreach instance $flops {
    lassign [classify $instance] pin transition pairs
    if {[llength $pairs] != 1} {
      emit flop $instance - - - - - - - - - - [llength $pairs]
      continue
    }
    lassign [lindex $pairs 0] clock edge
    set early_arrivals [clock_arrivals $pin $transition min]
    set late_arrivals [clock_arrivals $pin $transition max]
    set early_time [dict get $early_arrivals [lindex $pairs 0]]
    set late_time [dict get $late_arrivals [lindex $pairs 0]]

    # the other edge, on which a lockup latch on this leaf opens
    set other_transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    set other_pair [list $clock [expr {$edge eq "rise" ? "fall" : "rise"}]]
    set opposite {}
    foreach bound {min max} {
      set arrivals [clock_arrivals $pin $other_transition $bound]
      lappend opposite [expr {[dict exists $arrivals $other_pair] ? [ps [dict get $arrivals $other_pair]] : "-"}]
    }

    set clock_time [expr {$side eq "min" ? $early_time : $late_time}]
    set launch [output_arrival [find_pin $instance/QN] $side]
    set edge_time [[sta::find_clock $clock] time $edge]
    set clock_to_q [expr {$launch eq "" ? "-" : [ps [expr {$launch - $edge_time - $clock_time}]]}]
    set output_net [[find_pin $instance/QN] net]
    if {$clock_to_q ne "-" && $output_net ne "NULL"} {
      lappend loads [list [expr {[$output_net capacitance $scene $side] * 1e15}] $clock_to_q]
    }
    set si [get_full_name [find_pin $instance/SI]]
    set setup -
    set hold -
    if {[dict exists $checks $si max]} {
      set setup [ps [dict get $checks $si max]]
    }
    if {[dict exists $checks $si min]} {
      set hold [ps [dict get $checks $si min]]
    }
    set leaf_net [[[$block findInst $instance] findITerm CLK] getNet]
    set leaf [$leaf_net getName]
    set nodes [tree_nodes $leaf_net $nodes]
    emit flop $instance $clock $edge [ps $early_time] [ps $late_time] $clock_to_q $setup $hold {*}$opposite $leaf 1
  }
  emit drive {*}[load_slope $loads]
  dict for {name node} $nodes {
    lassign $node parent early_time late_time
    if {$early_time eq "" || $late_time eq ""} {
      emit node $name $parent - -
    } else {
      emit node $name $parent [ps $early_time] [ps $late_time]
    }
  }

  # endpoint checks, as the later rounds time them
  foreach row $rows {
    if {[lindex $row 0] eq "endpoint"} {
      emit slack [lindex $row 1] {*}[pin_slack_values [find_pin [lindex $row 1]]]
    }
  }

  # Cell delays come from trial insertions on this copy, which is why they are read last.
  set trials {}
  foreach row $rows {
    if {[lindex $row 0] eq "cell"} {
      lappend trials [lrange $row 1 end]
    }
  }
  set index 0
  set probes {}
  foreach trial $trials {
    lassign $trial master kind driver target
    set inst_name ladysmith_trial_$index
    set master_object [[ord::get_db] findMaster $master]
    if {$master_object eq "NULL"} {
      error "ladysmith child: cell not found: $master"
    }
    set target_inst [$block findInst $target]
    set driver_inst [$block findInst $driver]
    set inst [odb::dbInst_create $block $master_object $inst_name]
    set location [$target_inst getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block ladysmith_trial_net_$index]
    set si [$target_inst findITerm SI]
    $si disconnect
    $si connect $out_net
    if {$kind eq "delay"} {
      set input [lindex [ladysmith_child::signal_terms $master_object INPUT] 0]
      set output [lindex [ladysmith_child::signal_terms $master_object OUTPUT] 0]
      [$inst findITerm $input] connect [[$driver_inst findITerm QN] getNet]
      [$inst findITerm $output] connect $out_net
      lappend probes [list $master $kind $inst_name/$input $inst_name/$output]
    } else {
      [$inst findITerm CLK] connect [[$driver_inst findITerm CLK] getNet]
      [$inst findITerm Q] connect $out_net
      lappend probes [list $master $kind $inst_name/CLK $inst_name/Q]
    }
    incr index
  }
  if {[llength $probes] > 0} {
    estimate_parasitics -placement
    update_timing
  }
  foreach probe $probes {
    lassign $probe master kind from to
    set from_pin [find_pin $from]
    set to_pin [find_pin $to]
    set arrival_out [output_arrival $to_pin $side]
    if {$kind eq "delay"} {
      set arrival_in [output_arrival $from_pin $side]
      set serves -
    } else {
      set serves [active_transition $from_pin]
      set opening [expr {$serves eq "rise" ? "fall" : "rise"}]
      set arrival_in ""
      dict for {key time} [clock_arrivals $from_pin $opening $side] {
        set arrival_in [expr {$time + [[sta::find_clock [lindex $key 0]] time [lindex $key 1]]}]
      }
    }
    if {$arrival_in eq "" || $arrival_out eq ""} {
      error "ladysmith child: no arrival through trial cell $master"
    }
    emit cell $master $kind $serves [ps [expr {$arrival_out - $arrival_in}]]
  }

  # Each trial latch's D pin is then driven from its launching flop, so that the D pin's setup and hold are timed
  # as in the later rounds. This comes after the delays above, which the extra load would otherwise touch.
  set latches {}
  foreach trial $trials probe $probes {
    lassign $trial master kind driver
    if {$kind eq "lockup"} {
      set latch [$block findInst [lindex [split [lindex $probe 2] /] 0]]
      [$latch findITerm D] connect [[[$block findInst $driver] findITerm QN] getNet]
      lappend latches [list $master [$latch getName]/D]
    }
  }
  if {[llength $latches] > 0} {
    estimate_parasitics -placement
    update_timing
  }
  foreach latch $latches {
    lassign $latch master pin
    emit latch_check $master {*}[pin_slack_values [find_pin $pin]]
  }
}

# hold and setup slack of a pin, - where it has no check
proc ladysmith_child::pin_slack_values {pin} {
  set values {}
  foreach property {slack_min slack_max} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend values -
    } else {
      lappend values [format %.3f $slack]
    }
  }
  return $values
}

proc ladysmith_child::signal_terms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# measure task, hold and setup slack of every pin
proc ladysmith_child::task_measure {} {
  variable settings
  update_timing
  foreach row [input_rows] {
    set name [lindex $row 0]
    emit slack $name {*}[pin_slack_values [find_pin $name]]
  }
  if {[dict exists $settings cross]} {
    measure_cross
  }
}

# Hold of the paths that change clock on their way to each input pin. A port budget counts from the mean arrival of
# its clock's registers, so a path between a port and a register of another clock counts as well.
proc ladysmith_child::measure_cross {} {
  set names [dict create]
  set pins {}
  foreach row [input_rows] {
    set pin [find_pin [lindex $row 0]]
    dict set names [get_full_name $pin] [lindex $row 0]
    lappend pins $pin
  }
  set worst [dict create]
  foreach clock [all_clocks] {
    set launch [get_name $clock]
    foreach path [find_timing_paths -from $clock -to $pins -path_delay min -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set capture [get_property $path endpoint_clock]
      set endpoint [get_property $path endpoint]
      if {$capture eq "" || [get_name $capture] eq $launch} {
        continue
      }
      set name [dict get $names [get_full_name $endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  dict for {name slack} $worst {
    emit cross $name [format %.3f $slack]
  }
}

ladysmith_child::load_design
ladysmith_child::task_[ladysmith_child::setting task]
set ladysmith_channel [open [ladysmith_child::setting result] w]
foreach ladysmith_line $ladysmith_child::output {
  puts $ladysmith_channel $ladysmith_line
}
puts $ladysmith_channel end
close $ladysmith_channel
