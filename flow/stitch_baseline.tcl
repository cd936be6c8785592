# Stock stitching after the full global placement: execute_dft_plan with clock domains and edges kept apart

# shift domains
# Before the tree the flow SDC has no mux clocks, so every flop shows clk_core to the DFT step and the core and bus
# domains would share chains. The shift SDC's mux clocks tell them apart while the chains are planned.
delete_clock [all_clocks]
read_sdc $::env(LADYSMITH_SHIFT_SDC)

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

# flow constraints
delete_clock [all_clocks]
unset_case_analysis [get_ports [list $::env(TEST_MODE_PORT) $::env(SCAN_ENABLE_PORT)]]
read_sdc $::env(LADYSMITH_FLOW_SDC)

source $::env(LADYSMITH_FLOW)/remove_dead_ties.tcl
