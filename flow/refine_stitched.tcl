# Project stitching after the tree: the refine pass of the scan stitcher, sourced by post_cts.tcl

source $::env(LADYSMITH_ROOT)/tcl/ladysmith.tcl

set scan_dir $::env(RESULTS_DIR)/scan
file mkdir $scan_dir

# Refine works to the stock repair's own margins, so that the repair finds nothing left on the scan hops.
refine_scan_chains -shift_sdc $::env(LADYSMITH_SHIFT_SDC) -period $::env(PERIOD) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -change_list $scan_dir/refine_changes.tcl -report $scan_dir/refine_report.txt -scandef $scan_dir/4_cts.scandef
estimate_parasitics -placement
