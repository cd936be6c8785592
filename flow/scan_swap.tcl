# Scan swap after the floorplan: DFFHQN and DFFLQN become SDFH and SDFL, SI tied low, SE on the scan enable port

set block [ord::get_db_block]
set db [ord::get_db]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]

# classify
set swaps {}
set keep {}
set refused {}
foreach cell [concat [all_registers -cells -edge_triggered] [all_registers -cells -level_sensitive]] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend keep [$inst getName]
  } elseif {[regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> edge drive flavor]} {
    set scan_master [$db findMaster "SDF${edge}x${drive}${flavor}"]
    if {$scan_master eq "NULL"} {
      lappend refused "[$inst getName] ($master, no SDF${edge}x${drive}${flavor})"
    } else {
      lappend swaps $inst $scan_master
    }
  } elseif {![regexp {^SDF[HL]x[0-9]+_} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}

if {[llength $refused]} {
  utl::error FLW 901 "scan swap: [llength $refused] sequential cells have no scan twin and are not excluded\
    by SCAN_EXCLUDE: [join [lrange $refused 0 19] {, }][expr {[llength $refused] > 20 ? ", ..." : ""}]"
}

set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL"} {
  utl::error FLW 902 "scan swap: scan enable port $enable_port does not exist"
}
foreach pattern $excluded {
  if {![llength [lsearch -all -glob $keep $pattern]]} {
    utl::error FLW 903 "scan swap: SCAN_EXCLUDE pattern $pattern matches no sequential cell"
  }
}

# scan enable and tie
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_term connect $enable_net
}

lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_swap_tie]
set tie_net [odb::dbNet_create $block scan_swap_tie]
[$tie findITerm $tie_pin] connect $tie_net

# swap
foreach {inst scan_master} $swaps {
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $tie_net
}

utl::info FLW 904 "scan swap: [expr {[llength $swaps] / 2}] flops swapped, [llength $keep] excluded ([join $keep { }])"
