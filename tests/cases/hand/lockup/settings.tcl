# lockup scan settings
set case_top lockup
set case_macros {}
set case_chains 1
set case_scan_in {scan_in[0]}
set case_scan_out {scan_out[0]}
set case_scan_enable scan_en
set case_exclude {}
set case_segments ""
set case_period 1000
set case_domains {a_* a b_* b}
# the smallest delay cell only, so the cross-domain shortfall is beyond one cell
set case_refine_options {-delay_cells HB1xp67_ASAP7_75t_R}
