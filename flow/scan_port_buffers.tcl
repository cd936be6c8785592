# Scan ports through buffers, in both flows after stitching and before the tree

# Stitching connects the scan ports straight to flops, which the block's port rules do not allow (every port passes
# a buffer). A buffer goes between each scan port and its loads or chain where there is none, at the port, and the next
# detailed placement legalizes it.
set block [ord::get_db_block]
set cell $::env(SCAN_PORT_BUFFER)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  utl::error FLW 930 "scan port buffers: no master $cell"
}
set core [$block getCoreArea]
set added 0
set index 0

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# The scan enable too: left on the port, its first loads could only be reached by the hold repair through the port.
set scan_ports [list $::env(SCAN_ENABLE_PORT)]
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  lappend scan_ports "scan_in\[$i\]" "scan_out\[$i\]"
}
foreach name $scan_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "scan port buffers: port $name does not exist"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }

  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set direct {}
  foreach iterm [$net getITerms] {
    if {($input && [$iterm isInputSignal] || !$input && [$iterm isOutputSignal]) && ![is_buffer [$iterm getInst]]} {
      lappend direct $iterm
    }
  }
  if {![llength $direct]} {
    continue
  }

  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$box xCenter], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yCenter], [$core yMax] - [$master getHeight]))}]
  while {[$block findInst "scan_port_buffer_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "scan_port_net_$index"]
  if {$input} {
    # the port keeps its net, the loads move behind the buffer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $new_net
      }
    }
  } else {
    # the chain keeps its net, the port moves behind the buffer
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  incr added
}
utl::info FLW 932 "scan port buffers: $added added"
