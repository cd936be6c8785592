# Netlist queries and input checks on the database

# Buffers and delay cells a scan path may pass in series: port and entry buffers, and up to 16 delay cells from each
# of the four refine rounds
namespace eval ladysmith {
  variable most_in_series 72
}

proc ladysmith::scan_edge_of_master {master_name} {
  if {[regexp {^SDFH} $master_name]} {
    return rise
  }
  if {[regexp {^SDFL} $master_name]} {
    return fall
  }
  return ""
}

proc ladysmith::is_lockup {inst} {
  return [expr {[string match ladysmith_lockup_* [$inst getName]]
                && [regexp {^D[HL]Lx} [[$inst getMaster] getName]]}]
}

proc ladysmith::is_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name] || [string match "$pattern\[./\]*" $name]} {
      return 1
    }
  }
  return 0
}

proc ladysmith::liberty_kind {master_name} {
  variable liberty_kinds
  if {![info exists liberty_kinds($master_name)]} {
    set kind other
    set cell [sta::find_liberty_cell $master_name]
    if {$cell ne "NULL" && $cell ne ""} {
      if {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      }
    }
    set liberty_kinds($master_name) $kind
  }
  return $liberty_kinds($master_name)
}

proc ladysmith::signal_mterms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc ladysmith::is_constant_driver {inst} {
  return [expr {[llength [signal_mterms [$inst getMaster] INPUT]] == 0}]
}

proc ladysmith::pin_xy {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [list [microns $x] [microns $y]]
}

proc ladysmith::port_xy {bterm} {
  set box [$bterm getBBox]
  if {[$box xMax] <= [$box xMin] && [$box yMax] <= [$box yMin] && [llength [$bterm getBPins]] == 0} {
    fail "scan port has no pin position" [$bterm getName]
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
              [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc ladysmith::find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  return $inst
}

proc ladysmith::find_port {name direction} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    fail "scan port does not exist" $name
  }
  if {[$bterm getIoType] ne $direction} {
    fail "scan port is not an [string tolower $direction] port" $name
  }
  return $bterm
}

proc ladysmith::iterm {inst mterm_name} {
  set iterm [$inst findITerm $mterm_name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "pin not found on [[$inst getMaster] getName]" "[$inst getName]/$mterm_name"
  }
  return $iterm
}

proc ladysmith::net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# instance pin driving a net
proc ladysmith::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ladysmith::driven_by_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc ladysmith::net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# scannable and leftover sequential cells
proc ladysmith::gather_flops {exclude} {
  set scannable {}
  set excluded {}
  set lockups {}
  set liberty_checked [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    set name [$inst getName]
    set edge [scan_edge_of_master $master_name]
    if {[is_excluded $name $exclude]} {
      if {$edge ne "" || [$master isSequential]} {
        lappend excluded $name
      }
      continue
    }
    if {$edge ne ""} {
      check_name $name
      if {![dict exists $liberty_checked $master_name]} {
        set cell [sta::find_liberty_cell $master_name]
        if {$cell eq "NULL" || $cell eq ""} {
          fail "no Liberty cell for a scan flop in this session (read the Liberty files first)" $master_name
        }
        dict set liberty_checked $master_name 1
      }
      lappend scannable $name
    } elseif {[is_lockup $inst]} {
      lappend lockups $name
    } elseif {[$master isSequential] && ![regexp {^ICG} $master_name]} {
      fail "sequential cell is neither a scan flop, a clock gate nor excluded" "$name ($master_name)"
    }
  }
  return [dict create scannable [lsort $scannable] excluded $excluded lockups $lockups]
}

proc ladysmith::read_segments {path} {
  set segments {}
  set number 0
  foreach line [read_lines $path] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # Names are split on blanks, never parsed as a Tcl list, because escaped bus names hold backslashes.
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 2} {
      fail "segment line needs a reason and at least one member" "$path:$number"
    }
    set reason [lindex $words 0]
    check_name $reason
    lappend segments [dict create reason $reason members [lrange $words 1 end] line "$path:$number"]
  }
  return $segments
}

proc ladysmith::check_segments {segments scannable_set excluded} {
  set owner [dict create]
  foreach segment $segments {
    set label "[dict get $segment line] ([lindex [dict get $segment members] 0] ...)"
    foreach member [dict get $segment members] {
      check_name $member
      if {[find_inst $member] eq ""} {
        fail "segment member does not exist" "$member in segment $label"
      }
      if {[lsearch -exact $excluded $member] >= 0} {
        fail "segment member is excluded" "$member in segment $label"
      }
      if {![dict exists $scannable_set $member]} {
        fail "segment member is not scannable" "$member in segment $label"
      }
      if {[dict exists $owner $member]} {
        fail "segment member stands in two segments" "$member in segments [dict get $owner $member] and $label"
      }
      dict set owner $member $label
    }
  }
}

proc ladysmith::check_scan_enable {flops port_name} {
  set bterm [find_port $port_name INPUT]
  set enable_nets [dict create]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      dict set enable_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[liberty_kind [[$inst getMaster] getName]] eq "buffer"} {
          foreach output [signal_mterms [$inst getMaster] OUTPUT] {
            set next [net_of [iterm $inst $output]]
            if {$next ne "" && ![dict exists $enable_nets [$next getName]]} {
              lappend pending $next
            }
          }
        }
      }
    }
  }
  foreach name $flops {
    set net [net_of [iterm [find_inst $name] SE]]
    if {$net eq "" || ![dict exists $enable_nets [$net getName]]} {
      fail "scan enable pin is not driven from $port_name" "$name/SE"
    }
  }
}

# net a chain head attaches to
proc ladysmith::scan_in_net {port_name} {
  set bterm [find_port $port_name INPUT]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < $ladysmith::most_in_series} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[liberty_kind [[$inst getMaster] getName]] ne "buffer"} {
      break
    }
    set next [net_of [iterm $inst [lindex [signal_mterms [$inst getMaster] OUTPUT] 0]]]
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return $net
}

# Where a hop's last net must arrive. A free flop takes it on its own SI. The SI of a dont-touch flop and a
# scan_out port keep their nets, so the hop takes the input of the buffer that already feeds them (iterm), or
# else drives their net through a new buffer (net, or port for a port with no net yet).
proc ladysmith::hop_feed {receiver} {
  lassign $receiver kind name
  if {$kind eq "si"} {
    set inst [find_inst $name]
    set si [iterm $inst SI]
    if {![$inst isDoNotTouch]} {
      return [list iterm $si]
    }
    return [load_feed [net_of $si]]
  }
  set bterm [find_port $name OUTPUT]
  if {[$bterm getNet] eq "NULL"} {
    return [list port $bterm]
  }
  return [load_feed [$bterm getNet]]
}

# Through single-load buffers towards the driver, up to the delay cells of earlier rounds, so that cells added to a
# hop later follow them.
proc ladysmith::load_feed {net} {
  set feed [list net $net]
  for {set depth 0} {$depth < $ladysmith::most_in_series && $net ne ""} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[liberty_kind [[$inst getMaster] getName]] ne "buffer" || [net_load_count $net] != 1
        || [string match ladysmith_delay_* [$inst getName]]} {
      break
    }
    set input [iterm $inst [lindex [signal_mterms [$inst getMaster] INPUT] 0]]
    set feed [list iterm $input]
    set net [net_of $input]
  }
  return $feed
}

# net a feed takes its signal from now
proc ladysmith::feed_net {feed} {
  lassign $feed kind object
  if {$kind eq "iterm"} {
    return [net_of $object]
  }
  if {$kind eq "net"} {
    return $object
  }
  return ""
}

# next scan inputs, through buffers
proc ladysmith::scan_successors {net scannable_set {path {}} {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "SI" && [dict exists $scannable_set $name]} {
      lappend found [list si $name $path]
    } elseif {$mterm eq "D" && [is_lockup $inst]} {
      lappend found [list lockup $name $path]
    } elseif {$depth < $ladysmith::most_in_series && [liberty_kind [[$inst getMaster] getName]] in {buffer inverter}} {
      foreach output [signal_mterms [$inst getMaster] OUTPUT] {
        set next [net_of [iterm $inst $output]]
        if {$next ne ""} {
          lappend found {*}[scan_successors $next $scannable_set [concat $path [list $name]] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $path]
    }
  }
  return $found
}

# A scan net that also feeds output ports through functional buffers ends its chain only where no scan input
# follows, and then at a port of scan_out_ports when that list is given.
proc ladysmith::trace_chains {scannable_set {scan_out_ports {}}} {
  set chains {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set port [$bterm getName]
    set net [$bterm getNet]
    set next [scan_successors $net $scannable_set]
    set heads [lsearch -all -inline -regexp $next {^(si|lockup) }]
    if {[llength $heads] == 0} {
      continue
    }
    set chain [dict create scan_in $port scan_out "" items {} problem ""]
    set visited [dict create]
    while 1 {
      set scan_next [lsearch -all -inline -regexp $next {^(si|lockup) }]
      if {[llength $scan_next] == 0} {
        set scan_next [lsearch -all -inline -regexp $next {^port }]
        if {[llength $scan_next] > 1 && [llength $scan_out_ports] > 0} {
          set known {}
          foreach item $scan_next {
            if {[lsearch -exact $scan_out_ports [lindex $item 1]] >= 0} {
              lappend known $item
            }
          }
          set scan_next $known
        }
      }
      if {[llength $scan_next] == 0} {
        dict set chain problem "chain ends without a scan_out port"
        break
      }
      if {[llength $scan_next] > 1} {
        set names {}
        foreach item $scan_next {
          lappend names [lindex $item 1]
        }
        dict set chain problem "scan net feeds more than one scan input ([join $names { }])"
        break
      }
      lassign [lindex $scan_next 0] kind name passed
      if {$kind eq "port"} {
        dict set chain scan_out $name
        dict set chain tail_passed $passed
        break
      }
      if {[dict exists $visited $name]} {
        dict set chain problem "chain loops back to $name"
        break
      }
      dict set visited $name 1
      set role [expr {$kind eq "si" ? "flop" : "lockup"}]
      dict lappend chain items [list $name $role $passed]
      set inst [find_inst $name]
      set output [expr {$role eq "flop" ? "QN" : "Q"}]
      set net [net_of [iterm $inst $output]]
      if {$net eq ""} {
        dict set chain problem "scan output unconnected at $name/$output"
        break
      }
      set next [scan_successors $net $scannable_set]
    }
    lappend chains $chain
  }
  return $chains
}

# row occupancy
proc ladysmith::row_occupancy {} {
  set block [block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_lows {}
  foreach row $rows {
    lappend row_lows [lindex $row 0]
  }
  set intervals [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set index [expr {max(0, [lsearch -integer -sorted -bisect $row_lows [$box yMin]])}]
    for {} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] ylow yhigh
      if {$ylow >= [$box yMax]} {
        break
      }
      if {$yhigh > [$box yMin]} {
        dict lappend intervals $index [list [$box xMin] [$box xMax]]
      }
    }
  }
  set occupancy {}
  set index 0
  foreach row $rows {
    set starts {}
    set ends {}
    set covered {0}
    set total 0
    set reach 0
    if {[dict exists $intervals $index]} {
      foreach interval [lsort -integer -index 0 [dict get $intervals $index]] {
        lassign $interval start end
        set reach [expr {max($reach, $end)}]
        lappend starts $start
        lappend ends $reach
        incr total [expr {$end - $start}]
        lappend covered $total
      }
    }
    lappend occupancy [list {*}$row $starts $ends $covered]
    incr index
  }
  return [dict create rows $occupancy lows $row_lows]
}

# Placed instances do not overlap after legalization, so the width covered inside a window is the prefix sum
# between the first and the last instance that reach into it, trimmed at both ends.
proc ladysmith::free_sites {occupancy x y radius} {
  set dbu [dbu]
  set xlow [expr {round(($x - $radius) * $dbu)}]
  set xhigh [expr {round(($x + $radius) * $dbu)}]
  set ylow [expr {round(($y - $radius) * $dbu)}]
  set yhigh [expr {round(($y + $radius) * $dbu)}]
  set rows [dict get $occupancy rows]
  set free 0
  set index [expr {max(0, [lsearch -integer -sorted -bisect [dict get $occupancy lows] $ylow])}]
  for {} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_low row_high row_xmin row_xmax site_width starts ends covered
    if {$row_low >= $yhigh} {
      break
    }
    if {$row_low < $ylow || $row_high > $yhigh} {
      continue
    }
    set left [expr {max($xlow, $row_xmin)}]
    set right [expr {min($xhigh, $row_xmax)}]
    if {$right <= $left} {
      continue
    }
    set first [expr {[lsearch -integer -sorted -bisect $ends $left] + 1}]
    set last [lsearch -integer -sorted -bisect $starts [expr {$right - 1}]]
    set used 0
    if {$last >= $first} {
      set used [expr {[lindex $covered [expr {$last + 1}]] - [lindex $covered $first]}]
      set used [expr {$used - max(0, $left - [lindex $starts $first]) - max(0, [lindex $ends $last] - $right)}]
    }
    incr free [expr {($right - $left - max(0, $used)) / $site_width}]
  }
  return [expr {max(0, $free)}]
}

proc ladysmith::obstacles {} {
  set rows {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set left 0
    set bottom 0
    set right 0
    set top 0
    if {$halo ne "NULL" && $halo ne ""} {
      set left [$halo xMin]
      set bottom [$halo yMin]
      set right [$halo xMax]
      set top [$halo yMax]
    }
    check_name [$inst getName]
    lappend rows [list [$inst getName] \
                    [format_number [microns [expr {[$box xMin] - $left}]]] \
                    [format_number [microns [expr {[$box yMin] - $bottom}]]] \
                    [format_number [microns [expr {[$box xMax] + $right}]]] \
                    [format_number [microns [expr {[$box yMax] + $top}]]]]
  }
  return $rows
}

# Segments are kept on the block, so the refine pass in a later session knows them.
proc ladysmith::store_segments {segments} {
  set value {}
  foreach segment $segments {
    lappend value [list [dict get $segment reason] [dict get $segment members]]
  }
  set find "odb::dbStringProperty_find \$block ladysmith_segments"
  change "if {\[$find\] eq {NULL}} {odb::dbStringProperty_create \$block ladysmith_segments [list $value]} else {\[$find\] setValue [list $value]}"
}

proc ladysmith::store_exclude {patterns} {
  set find "odb::dbStringProperty_find \$block ladysmith_exclude"
  change "if {\[$find\] eq {NULL}} {odb::dbStringProperty_create \$block ladysmith_exclude [list $patterns]} else {\[$find\] setValue [list $patterns]}"
}

proc ladysmith::store_scan_ports {scan_in scan_out} {
  set value [list $scan_in $scan_out]
  set find "odb::dbStringProperty_find \$block ladysmith_scan_ports"
  change "if {\[$find\] eq {NULL}} {odb::dbStringProperty_create \$block ladysmith_scan_ports [list $value]} else {\[$find\] setValue [list $value]}"
}

proc ladysmith::stored_scan_out {} {
  set property [odb::dbStringProperty_find [block] ladysmith_scan_ports]
  if {$property eq "NULL" || $property eq ""} {
    return {}
  }
  return [lindex [$property getValue] 1]
}

proc ladysmith::stored_exclude {} {
  set property [odb::dbStringProperty_find [block] ladysmith_exclude]
  if {$property eq "NULL" || $property eq ""} {
    return {}
  }
  return [$property getValue]
}

proc ladysmith::stored_segments {} {
  set property [odb::dbStringProperty_find [block] ladysmith_segments]
  set segments {}
  if {$property eq "NULL" || $property eq ""} {
    return $segments
  }
  foreach item [$property getValue] {
    lassign $item reason members
    lappend segments [dict create reason $reason members $members line "stored segment"]
  }
  return $segments
}
