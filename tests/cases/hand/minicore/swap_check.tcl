# Scan swap on the minicore floorplan: it must refuse a flop without a scan twin and a latch, and leave the design
# as it was; on the clean design it must swap every flop but the divider.
# Environment: MINICORE_RESULTS (the ORFS results folder of a minicore run), LIBS, LADYSMITH_ROOT

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(MINICORE_RESULTS)/1_synth.odb
set ::env(SCAN_EXCLUDE) u_clk_div
set ::env(TIELO_CELL_AND_PORT) {TIELOx1_ASAP7_75t_L L}
set block [ord::get_db_block]
set swap $::env(LADYSMITH_ROOT)/flow/scan_swap.tcl

proc masters {} {
  set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr count [[$inst getMaster] getName]
  }
  return $count
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "swap_check: FAIL: $message"
    exit 1
  }
  puts "swap_check: ok: $message"
}

# bad input
set db [ord::get_db]
set flop [odb::dbInst_create $block [$db findMaster DFFHQx4_ASAP7_75t_L] planted_flop]
set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] planted_latch]
set before [masters]
utl::teeStringBegin
set failed [catch {source $swap}]
set message [utl::teeStringEnd]
expect {$failed && [string match "*planted_flop (DFFHQx4_ASAP7_75t_L)*" $message]} "DFFHQx4 refused"
expect {[string match "*planted_latch (DLLx1_ASAP7_75t_L)*" $message]} "latch refused"
expect {[masters] eq $before} "design untouched after the refusal"

# clean input
odb::dbInst_destroy $flop
odb::dbInst_destroy $latch
expect {![catch {source $swap}]} "clean design swapped"
set after [masters]
expect {![dict exists $after DFFHQNx1_ASAP7_75t_L] && ![dict exists $after DFFLQNx1_ASAP7_75t_L]} "no plain flop left"
expect {[dict get $after DFFHQNx1_ASAP7_75t_R] == 1} "divider kept"
expect {[[[[$block findInst u_irq_sync1] findITerm SE] getNet] getName] eq "scan_en"} "SE on scan_en"
expect {[[[[$block findInst u_irq_sync1] findITerm SI] getNet] getName] eq "scan_swap_tie"} "SI tied"
puts "swap_check: PASS"
