# Netlist and placement edits, each applied at once and kept for the change list

namespace eval ladysmith {
  variable changes {}
  variable touched_nets {}
  variable net_count 0
}

# Runs the edits of a pass, after every input check has passed. A failure inside still leaves the edits made so
# far in the design, so the change list is written and the message says so.
proc ladysmith::apply_edits {options command_name script} {
  variable changes
  variable touched_nets
  set changes {}
  set touched_nets [dict create]
  set status [catch {uplevel 1 $script} message]
  if {[llength $changes] > 0} {
    refresh_timer
  }
  if {[option $options -change_list] ne "" && (!$status || [llength $changes] > 0)} {
    write_changes [option $options -change_list] $command_name
  }
  if {$status && [llength $changes] > 0} {
    error "ladysmith: error: $command_name stopped after editing the design, whose edits so far stand in it\
      and in the change list: $message"
  }
  if {$status} {
    error $message
  }
}

# Every edit is one self-contained odb command on $block and $db, so the change list replays as it stands.
proc ladysmith::change {command} {
  variable changes
  lappend changes $command
  apply {{block db ladysmith_command} {eval $ladysmith_command}} [block] [ord::get_db] $command
}

# The session's timer must see the edited design as a fresh session would. Where parasitics were estimated, the
# edited nets get theirs again. OpenSTA also keeps the when-conditions of a cell's timing arcs that it found with a
# tied input after the input moves to a live net, so a scan flop keeps the D hold time of SI at 0. Removing a case
# value from a port that holds none makes it propagate every constant again and recompute every delay.
proc ladysmith::refresh_timer {} {
  variable touched_nets
  if {[est::have_estimated_parasitics]} {
    foreach name [dict keys $touched_nets] {
      if {[[block] findNet $name] ne "NULL"} {
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} {
          fail "timer does not know an edited net" $name
        }
        est::estimate_parasitic_net $net
      }
    }
  }
  foreach bterm [[block] getBTerms] {
    set pin [sta::find_pin [$bterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [sta::pin_case_logic_value $pin] eq "X"} {
      sta::unset_case_analysis_cmd $pin
      return
    }
  }
}

proc ladysmith::touch_net {net} {
  variable touched_nets
  if {$net ne "" && $net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}

proc ladysmith::write_changes {path command_name} {
  variable changes
  set text "# Change list written by $command_name; replays on a fresh copy of its input database\n"
  append text "set db \[ord::get_db\]\n"
  append text "set block \[ord::get_db_block\]\n"
  foreach command $changes {
    append text $command\n
  }
  write_text $path $text
}

proc ladysmith::quote {name} {
  return [list $name]
}

proc ladysmith::new_net_name {prefix} {
  variable net_count
  set block [block]
  while 1 {
    set name ${prefix}_$net_count
    incr net_count
    if {[$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

proc ladysmith::new_inst_name {prefix} {
  set block [block]
  set count 0
  while {[$block findInst ${prefix}_$count] ne "NULL"} {
    incr count
  }
  return ${prefix}_$count
}

proc ladysmith::make_net {name} {
  change "odb::dbNet_create \$block [quote $name]"
  return [[block] findNet $name]
}

proc ladysmith::connect_term {inst_name term net_name} {
  change "\[\[\$block findInst [quote $inst_name]\] findITerm [quote $term]\] connect \[\$block findNet [quote $net_name]\]"
  touch_net [[block] findNet $net_name]
}

proc ladysmith::disconnect_term {inst_name term} {
  touch_net [[[[block] findInst $inst_name] findITerm $term] getNet]
  change "\[\[\$block findInst [quote $inst_name]\] findITerm [quote $term]\] disconnect"
}

proc ladysmith::connect_port {port_name net_name} {
  change "\[\$block findBTerm [quote $port_name]\] connect \[\$block findNet [quote $net_name]\]"
  touch_net [[block] findNet $net_name]
}

proc ladysmith::make_inst {name master_name x y} {
  change "odb::dbInst_create \$block \[\$db findMaster [quote $master_name]\] [quote $name]"
  place_inst_at $name $x $y
}

proc ladysmith::place_inst_at {name x y} {
  change "\[\$block findInst [quote $name]\] setLocation $x $y"
  change "\[\$block findInst [quote $name]\] setPlacementStatus PLACED"
}

proc ladysmith::delete_inst {name} {
  foreach iterm [[[block] findInst $name] getITerms] {
    touch_net [$iterm getNet]
  }
  change "odb::dbInst_destroy \[\$block findInst [quote $name]\]"
}

proc ladysmith::delete_net {name} {
  change "odb::dbNet_destroy \[\$block findNet [quote $name]\]"
}

# pin move, returning the net left
proc ladysmith::move_term {inst_name term net_name} {
  set iterm [iterm [find_inst $inst_name] $term]
  set old [net_of $iterm]
  if {$old ne "" && [$old getName] eq $net_name} {
    return ""
  }
  set old_name ""
  if {$old ne ""} {
    set old_name [$old getName]
    disconnect_term $inst_name $term
  }
  connect_term $inst_name $term $net_name
  return $old_name
}

proc ladysmith::output_net {inst_name term} {
  set iterm [iterm [find_inst $inst_name] $term]
  set net [net_of $iterm]
  if {$net ne ""} {
    return [$net getName]
  }
  set name [new_net_name ladysmith_scan_net]
  make_net $name
  connect_term $inst_name $term $name
  return $name
}

# Unloaded nets and their drivers go, except what is dont-touch, which stays as the user left it.
proc ladysmith::sweep_nets {names} {
  set pending $names
  while {[llength $pending] > 0} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[block] findNet $name]
    if {$net eq "NULL" || [net_load_count $net] > 0 || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      delete_net $name
      continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} {
      continue
    }
    set inst_name [$inst getName]
    set kind [liberty_kind [[$inst getMaster] getName]]
    if {[is_constant_driver $inst]} {
      delete_inst $inst_name
      delete_net $name
    } elseif {$kind eq "buffer" || [string match ladysmith_* $inst_name]} {
      set inputs {}
      foreach term [signal_mterms [$inst getMaster] INPUT] {
        set input [net_of [iterm $inst $term]]
        if {$input ne ""} {
          lappend inputs [$input getName]
        }
      }
      delete_inst $inst_name
      delete_net $name
      lappend pending {*}$inputs
    } elseif {[string match ladysmith_* $name]} {
      delete_net $name
    }
  }
}

proc ladysmith::buffer_master {} {
  set db [ord::get_db]
  if {[info exists ::env(MIN_BUF_CELL_AND_PORTS)]} {
    set name [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
    if {[$db findMaster $name] ne "NULL"} {
      return $name
    }
  }
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[string match BUFx2_* [$master getName]]} {
        return [$master getName]
      }
    }
  }
  fail "no buffer cell for a scan_out port or a dont-touch scan input (set MIN_BUF_CELL_AND_PORTS)" "BUFx2"
}

# Brings a hop's net to its receiver, returning the net left. A receiver whose own net must stay gets a buffer
# that drives that net in place of its tie cell.
proc ladysmith::drive_feed {receiver net_name} {
  set feed [hop_feed $receiver]
  lassign $feed kind object
  if {$kind eq "iterm"} {
    return [move_term [[$object getInst] getName] [[$object getMTerm] getName] $net_name]
  }
  lassign $receiver receiver_kind receiver_name
  if {$kind eq "port"} {
    make_net $receiver_name
    connect_port $receiver_name $receiver_name
    set target $receiver_name
  } else {
    set target [$object getName]
    if {$target eq $net_name} {
      return ""
    }
    set driver [net_driver $object]
    if {$driver ne ""} {
      set driver_inst [$driver getInst]
      if {![is_constant_driver $driver_inst]} {
        fail "scan load is driven by logic, not a tie cell" "$target"
      }
      disconnect_term [$driver_inst getName] [[$driver getMTerm] getName]
      set idle 1
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isOutputSignal] && [net_of $iterm] ne ""} {
          set idle 0
        }
      }
      if {$idle && ![$driver_inst isDoNotTouch]} {
        delete_inst [$driver_inst getName]
      }
    }
  }

  # buffer beside the port or the scan input
  set master_name [buffer_master]
  set master [[ord::get_db] findMaster $master_name]
  if {$receiver_kind eq "port"} {
    set buffer_name [new_inst_name ladysmith_scan_out_buffer]
    lassign [port_xy [find_port $receiver_name OUTPUT]] x y
  } else {
    set buffer_name [new_inst_name ladysmith_scan_entry_buffer]
    lassign [pin_xy [iterm [find_inst $receiver_name] SI]] x y
  }
  set core [[block] getCoreArea]
  set dbu [dbu]
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
  make_inst $buffer_name $master_name $x $y
  connect_term $buffer_name [lindex [signal_mterms $master INPUT] 0] $net_name
  connect_term $buffer_name [lindex [signal_mterms $master OUTPUT] 0] $target
  return ""
}

# Legalizes the new cells only: every other placed instance is held FIRM while the placer runs, then
# released to its own status again.
proc ladysmith::legalize {names max_displacement} {
  if {[llength $names] == 0} {
    return {}
  }
  set block [block]
  set held {}
  set new [dict create]
  foreach name $names {
    dict set new $name 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus FIRM
    }
  }
  set targets [dict create]
  foreach name $names {
    dict set targets $name [[find_inst $name] getLocation]
  }
  # A cell that finds no site within the radius is placed by a second, unbounded try and reported as displaced.
  set radius [expr {max(1, int(ceil($max_displacement)))}]
  set status [catch {detailed_placement -max_displacement $radius -incremental} message]
  if {$status} {
    set status [catch {detailed_placement -incremental} message]
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error "ladysmith: error: incremental legalization failed ($message): [llength $names] new cells"
  }
  set moves {}
  foreach name $names {
    set inst [find_inst $name]
    lassign [dict get $targets $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    change "\[\$block findInst [quote $name]\] setOrient [$inst getOrient]"
    place_inst_at $name $x1 $y1
    lappend moves [list $name $distance]
  }
  return $moves
}
