# Stock stitching after the full global placement: execute_dft_plan with clock domains and edges kept apart

# shift domains
# Before the tree the flow SDC has no mux clocks, so every flop shows clk_core to the DFT step and the core and bus
# domains would share chains. The shift SDC's mux clocks tell them apart while the chains are planned. It is read
# with ideal clocks, because propagated ones would give its port delays reference pins, which the flow SDC read
# after it cannot replace.
delete_clock [all_clocks]
rename set_propagated_clock ladysmith_set_propagated_clock
proc set_propagated_clock {args} {}
read_sdc $::env(LADYSMITH_SHIFT_SDC)
rename set_propagated_clock {}
rename ladysmith_set_propagated_clock set_propagated_clock

# plan and stitch
# With no_mix the step takes one chain length from the largest clock and edge group and its chain limit, and each
# smaller group fits one chain, so DFT_MAX_CHAINS is the block's chain count less the three small groups.
set_dft_config -max_chains $::env(DFT_MAX_CHAINS) -clock_mixing no_mix \
  -scan_enable_name_pattern $::env(SCAN_ENABLE_PORT) -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
report_dft_plan -verbose
execute_dft_plan

# chain count
set block [ord::get_db_block]
set stitched 0
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  set port [$block findBTerm "scan_out\[$i\]"]
  if {$port eq "NULL"} {
    utl::error FLW 922 "stock stitching: scan_out\[$i\] does not exist"
  }
  set net [$port getNet]
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[$iterm isOutputSignal] && [regexp {^SDF[HL]x} [[[$iterm getInst] getMaster] getName]]} {
      incr stitched
    }
  }
}
if {$stitched != $::env(SCAN_CHAINS)} {
  utl::error FLW 921 "stock stitching: $stitched of $::env(SCAN_CHAINS) scan_out ports end a chain"
}

# synchronizer order
# The stock step orders by placement and can put a synchronizer's second stage ahead of its first, which ends a
# chain on a first stage or gives that stage a load outside the pair. The first stage of each pair in SCAN_SEGMENTS is
# taken out of its place and put back just ahead of the second.
proc scan_successors {inst} {
  set net [[$inst findITerm QN] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set moved 0
set segments [open $::env(SCAN_SEGMENTS)]
foreach line [split [read $segments] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line kind first second
  set first [$block findInst $first]
  set second [$block findInst $second]
  if {$first eq "NULL" || $second eq "NULL"} {
    utl::error FLW 923 "stock stitching: segment member of '$line' does not exist"
  }
  set first_net [[$first findITerm QN] getNet]
  if {[[$second findITerm SI] getNet] eq $first_net} {
    continue
  }

  # out of its place
  set before [[$first findITerm SI] getNet]
  foreach successor [scan_successors $first] {
    if {[$before getBTerms] ne "" && [string match "*dbBTerm*" $successor]} {
      utl::error FLW 924 "stock stitching: a chain of $line runs from port to port"
    }
    $successor disconnect
    $successor connect $before
  }

  # ahead of the second stage
  set second_si [$second findITerm SI]
  set before [$second_si getNet]
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $before
  $second_si disconnect
  $second_si connect $first_net
  incr moved
}
close $segments
utl::info FLW 925 "stock stitching: $moved synchronizer first stages moved ahead of their second stages"

source $::env(LADYSMITH_FLOW)/scan_port_buffers.tcl

# flow constraints
delete_clock [all_clocks]
unset_case_analysis [get_ports [list $::env(TEST_MODE_PORT) $::env(SCAN_ENABLE_PORT)]]
read_sdc $::env(LADYSMITH_FLOW_SDC)

source $::env(LADYSMITH_FLOW)/remove_dead_ties.tcl
