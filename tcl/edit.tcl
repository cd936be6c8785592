# Netlist and placement edits, each applied at once and kept for the change list

namespace eval ladysmith {
  variable changes {}
  variable net_count 0
}

proc ladysmith::start_changes {} {
  variable changes
  set changes {}
}

# Every edit is one self-contained odb command on $block and $db, so the change list replays as it stands.
proc ladysmith::change {command} {
  variable changes
  lappend changes $command
  apply {{block db ladysmith_command} {eval $ladysmith_command}} [block] [ord::get_db] $command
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
}

proc ladysmith::disconnect_term {inst_name term} {
  change "\[\[\$block findInst [quote $inst_name]\] findITerm [quote $term]\] disconnect"
}

proc ladysmith::connect_port {port_name net_name} {
  change "\[\$block findBTerm [quote $port_name]\] connect \[\$block findNet [quote $net_name]\]"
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

# unloaded nets and their drivers
proc ladysmith::sweep_nets {names} {
  set pending $names
  while {[llength $pending] > 0} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[block] findNet $name]
    if {$net eq "NULL" || [net_load_count $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      delete_net $name
      continue
    }
    set inst [$driver getInst]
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

proc ladysmith::port_buffer_master {} {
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
  fail "no buffer cell for the scan_out port (set MIN_BUF_CELL_AND_PORTS)" "BUFx2"
}

# scan_out port driver
proc ladysmith::drive_scan_out {port_name net_name} {
  lassign [scan_out_feed $port_name] kind object
  if {$kind eq "iterm"} {
    set inst_name [[$object getInst] getName]
    return [move_term $inst_name [[$object getMTerm] getName] $net_name]
  }
  set bterm $object
  set port_net [$bterm getNet]
  set swept {}
  if {$port_net eq "NULL"} {
    make_net $port_name
    connect_port $port_name $port_name
    set port_net_name $port_name
  } else {
    set port_net_name [$port_net getName]
    set driver [net_driver $port_net]
    if {$driver ne ""} {
      set driver_inst [$driver getInst]
      disconnect_term [$driver_inst getName] [[$driver getMTerm] getName]
      if {[is_constant_driver $driver_inst]} {
        set idle 1
        foreach iterm [$driver_inst getITerms] {
          if {[$iterm isOutputSignal] && [net_of $iterm] ne ""} {
            set idle 0
          }
        }
        if {$idle} {
          delete_inst [$driver_inst getName]
        }
      }
    }
  }
  set master_name [port_buffer_master]
  set master [[ord::get_db] findMaster $master_name]
  set buffer_name [new_inst_name ladysmith_scan_out_buffer]
  lassign [port_xy $bterm] x y
  set core [[block] getCoreArea]
  set dbu [dbu]
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
  make_inst $buffer_name $master_name $x $y
  connect_term $buffer_name [lindex [signal_mterms $master INPUT] 0] $net_name
  connect_term $buffer_name [lindex [signal_mterms $master OUTPUT] 0] $port_net_name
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
