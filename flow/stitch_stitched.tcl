# Project stitching after the full global placement: the form pass of the scan stitcher

source $::env(LADYSMITH_ROOT)/tcl/ladysmith.tcl

set scan_dir $::env(RESULTS_DIR)/scan
file mkdir $scan_dir
set scan_in {}
set scan_out {}
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  lappend scan_in "scan_in\[$i\]"
  lappend scan_out "scan_out\[$i\]"
}

form_scan_chains -chains $::env(SCAN_CHAINS) -scan_in $scan_in -scan_out $scan_out \
  -scan_enable $::env(SCAN_ENABLE_PORT) -shift_sdc $::env(LADYSMITH_SHIFT_SDC) -segments $::env(SCAN_SEGMENTS) \
  -exclude $::env(SCAN_EXCLUDE) -change_list $scan_dir/form_changes.tcl -report $scan_dir/form_report.txt \
  -scandef $scan_dir/3_3_place_gp.scandef

source $::env(LADYSMITH_FLOW)/scan_port_buffers.tcl
source $::env(LADYSMITH_FLOW)/remove_dead_ties.tcl
