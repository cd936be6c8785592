# After the tree: reattach the detached clock pins, level the bus tree, refine scan (stitched flow), repair

set block [ord::get_db_block]

# The leaf nearest a point: among the nets below a clock net, reached through buffers only, one that a buffer drives
# and that reaches register clock pins.
proc nearest_register_leaf {root x y} {
  set best NULL
  set best_distance {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^BUFx} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers && $driver ne "NULL" && [regexp {^BUFx} [[$driver getMaster] getName]]} {
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Late slow-corner arrival of a clock's rising edge at a pin, in ps. The fast corner is not used, because with both
# corners loaded a generated clock takes its source latency from the other corner there.
proc slow_arrival {pin clock} {
  sta::worst_slack_cmd max
  if {[string match "*_p_Pin" $pin] == 0} {
    set pin [sta::find_pin $pin]
  }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::edges $vertex rise max]
  set key [list $clock slow rise]
  return [expr {[dict exists $times $key] ? 1e12 * [dict get $times $key] : ""}]
}

proc mean_slow_arrival {pins clock} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [slow_arrival $pin $clock]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 917 "post_cts: no register of the group is reached by $clock"
  }
  return [expr {$total / $count}]
}

# The register clock pins (odb terms, as dictionary keys) below a clock net, through buffers, inverters and clock
# gates.
proc registers_below {root} {
  set pins {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        dict set pins $iterm 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# divider flops, bypass pins, SRAM clock pins and forwarded clocks
set root_sinks {}
foreach {kind iterm net} $::detached_clock_pins {
  if {$kind eq "leaf"} {
    set box [$iterm getBBox]
    set leaf [nearest_register_leaf $net [$box xCenter] [$box yCenter]]
    $iterm connect [expr {$leaf eq "NULL" ? $net : $leaf}]
  } else {
    $iterm connect $net
    lappend root_sinks [iterm_name $iterm]
  }
  if {$kind eq "bypass"} {
    set bypass $iterm
    set root $net
  }
  utl::info FLW 912 "post_cts: [iterm_name $iterm] on [[$iterm getNet] getName]"
}

# The tree stage's detailed placement sets every cell to its row's orientation, which undoes the placer's mirroring.
optimize_mirroring

# bus tree leveling
# The functional bus tree starts behind the divider, so the core tree is delayed by a chain of buffers at its root
# until the two are level. This runs on the pre-tree constraints with propagated clocks, where the bus registers see
# clk_core through the bypass input on the root and the divided clock through the divider. The divider's extra delay
# over the bypass input is added to the bus registers' bypass arrivals. At the end the bypass input is tapped from the
# chain where its arrival matches the divider output's, which levels the trees in shift mode as well and makes the
# flow SDC's timing of the bus registers through the bypass input match the divided clock.
if {[info exists ::env(CLOCK_LEVEL)] && $::env(CLOCK_LEVEL) ne ""} {
  lassign $::env(CLOCK_LEVEL) core_clock divided_clock divided_pin bus_root_pin
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set bus_root [[sta::sta_to_db_pin [sta::find_pin $bus_root_pin]] getNet]
  set below [registers_below $bus_root]
  set bus_registers {}
  set core_registers {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $below $iterm]} {
      lappend bus_registers $pin
    } elseif {[iterm_name $iterm] ni $root_sinks} {
      lappend core_registers $pin
    }
  }

  set target [slow_arrival $divided_pin $divided_clock]
  set offset [expr {$target - [slow_arrival [iterm_name $bypass] $core_clock]}]
  set bus_mean [expr {[mean_slow_arrival $bus_registers $core_clock] + $offset}]
  set core_mean [mean_slow_arrival $core_registers $core_clock]
  utl::info FLW 913 "post_cts: [llength $bus_registers] bus registers [format %.1f [expr {$bus_mean - $core_mean}]]\
    ps behind [llength $core_registers] core registers before leveling"

  # Every buffer delays all the core registers alike, so the core mean moves by the delay seen at one probe pin.
  set net $root
  set probe ""
  set taps [list [list $root [slow_arrival [iterm_name $bypass] $core_clock]]]
  set step 0
  for {set i 0} {$i < 40} {incr i} {
    set gap [expr {$bus_mean - $core_mean}]
    if {$gap < $step / 2} {
      break
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      } elseif {[$iterm isInputSignal] && [iterm_name $iterm] ni $root_sinks} {
        lappend loads [sta::find_pin [iterm_name $iterm]]
      }
    }
    if {$probe eq ""} {
      set probe [lindex $loads 0]
      set probe_arrival [slow_arrival $probe $core_clock]
    }
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_LEVEL_BUFFER) -net [$net getName] -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_level_$i -net_name clock_level_$i]
    set net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
    estimate_parasitics -placement
    set arrival [slow_arrival $probe $core_clock]
    set step [expr {$arrival - $probe_arrival}]
    set core_mean [expr {$core_mean + $step}]
    set probe_arrival $arrival
    lappend taps [list $net $arrival]
  }
  utl::info FLW 914 "post_cts: $i level buffers, bus registers [format %.1f $gap] ps behind core registers"

  set best {}
  foreach tap $taps {
    lassign $tap tap_net latency
    if {$best eq "" || abs($latency - $target) < abs([lindex $best 1] - $target)} {
      set best $tap
    }
  }
  $bypass connect [lindex $best 0]
  utl::info FLW 915 "post_cts: [iterm_name $bypass] on [[lindex $best 0] getName] at\
    [format %.1f [lindex $best 1]] ps, divided clock at [format %.1f $target] ps"
}

# constraints
# The port budgets move to the tree's registers and the divided clock gives way to the bypass input, so every
# clock is deleted (with the delays that refer to it) and the flow SDC is read again with the tree built.
set ::clock_tree_built 1
delete_clock [all_clocks]
read_sdc $::env(LADYSMITH_FLOW_SDC)
estimate_parasitics -placement

# scan refinement
if {$::env(STITCH) eq "stitched"} {
  source $::env(LADYSMITH_FLOW)/refine_stitched.tcl
}

# repair
# A period search stops after the setup repair, because the hold repair takes most of the stage and barely moves
# the closing point.
if {[info exists ::env(LADYSMITH_REPAIR)] && $::env(LADYSMITH_REPAIR) eq "setup"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
optimize_mirroring
check_placement -verbose
