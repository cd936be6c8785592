# Project stitching after the tree: the refine pass of the scan stitcher, sourced by post_cts.tcl

source $::env(LADYSMITH_ROOT)/tcl/ladysmith.tcl

set scan_dir $::env(RESULTS_DIR)/scan
file mkdir $scan_dir

# Refine works to the stock repair's own margins, so that the repair finds nothing left on the scan hops. The
# block's functional SDC beside its shift SDC adds the functional-mode hold of the hops, which sign-off also times.
set func_sdc [file join [file dirname $::env(LADYSMITH_SHIFT_SDC)] func.sdc]
if {![file exists $func_sdc]} {
  utl::error FLW 940 "refine: no functional SDC $func_sdc beside the shift SDC"
}
refine_scan_chains -shift_sdc $::env(LADYSMITH_SHIFT_SDC) -func_sdc $func_sdc -period $::env(PERIOD) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -change_list $scan_dir/refine_changes.tcl -report $scan_dir/refine_report.txt -scandef $scan_dir/4_cts.scandef
estimate_parasitics -placement
