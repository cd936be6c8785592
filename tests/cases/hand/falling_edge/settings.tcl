# falling_edge scan settings
set case_top falling_edge
set case_macros {}
set case_chains 2
set case_scan_in {scan_in[0] scan_in[1]}
set case_scan_out {scan_out[0] scan_out[1]}
set case_scan_enable scan_en
set case_exclude {}
set case_segments ""
set case_period 400
set case_domains {* clk}
