# Before the tree: divider, bypass, SRAM and forwarded clock pins leave the tree builder's view until post_cts.tcl

# scan ports
# The placement stage's repairs can hang scan enable loads on the port net again, where the hold repair cannot
# buffer them (a stuck -68 ps SE hold miss on the full core), so every scan port is checked once more here.
source $::env(LADYSMITH_FLOW)/scan_port_buffers.tcl

set block [ord::get_db_block]
set ::detached_clock_pins {}

# divider flops
# A divider flop clocked from a leaf puts the whole bus tree a core tree's insertion delay behind the core registers.
# It is clocked from the tree's root instead, once the tree exists.
foreach name [expr {[info exists ::env(CLOCK_ROOT_SINKS)] ? $::env(CLOCK_ROOT_SINKS) : {}}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 910 "pre_cts: clock root sink $name does not exist"
  }
  set iterm [$inst findITerm CLK]

  # Global placement leaves the divider wherever its data pulled it, up to tens of microns from the root driver
  # that will clock it, and that wire alone broke the clock slew limit. The flop and the cells on its D and QN nets
  # move beside the driver, and the placement after the tree legalizes them.
  set root_driver NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set root_driver [$other getInst]
    }
  }
  if {$root_driver ne "NULL"} {
    set cluster [list $inst]
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND CLOCK} || $other eq $iterm} {
        continue
      }
      foreach neighbour [[$other getNet] getITerms] {
        set cell [$neighbour getInst]
        if {$cell ni $cluster && ![[$cell getMaster] isBlock] && [llength [$cell getITerms]] <= 6} {
          lappend cluster $cell
        }
      }
    }
    lassign [$root_driver getLocation] x y
    foreach cell $cluster {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    utl::info FLW 918 "pre_cts: [llength $cluster] cells of $name moved beside [$root_driver getName]"
  }

  lappend ::detached_clock_pins root $iterm [$iterm getNet]
  $iterm disconnect
}

# bypass pins
# The bypass input of the bus mux would make the bus tree a branch of the core tree in the tree builder's eyes.
# It is detached, so that the bus tree is built below the divider, and post_cts.tcl taps it from the leveled root.
foreach name [expr {[info exists ::env(CLOCK_BYPASS_PINS)] ? $::env(CLOCK_BYPASS_PINS) : {}}] {
  lassign [split $name /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
    utl::error FLW 916 "pre_cts: clock bypass pin $name does not exist"
  }
  set iterm [$inst findITerm $term_name]
  lappend ::detached_clock_pins bypass $iterm [$iterm getNet]
  $iterm disconnect
}

# SRAM clock pins
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of the registers, which costs
# hold buffers on every SRAM input. Their clock pins go onto the nearest register leaf instead.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![get_property $pin is_clock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::detached_clock_pins leaf $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# forwarded clocks
# A port buffer on a clock net (a forwarded clock such as clk_bus_out) makes the tree builder skip that net as if
# it were already buffered, so the bus tree was never built. The buffer is detached and goes onto the nearest
# register leaf afterwards.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set pin [sta::find_pin "[$inst getName]/A"]
    if {[$input getNet] ne "NULL" && [sta::is_clock $pin]} {
      lappend ::detached_clock_pins leaf $input [$input getNet]
      $input disconnect
    }
  }
}

utl::info FLW 911 "pre_cts: [expr {[llength $::detached_clock_pins] / 3}] clock pins detached for the tree builder"
