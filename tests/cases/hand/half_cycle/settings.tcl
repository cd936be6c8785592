# half_cycle scan settings
set case_top half_cycle
set case_macros {}
set case_chains 1
set case_scan_in {scan_in[0]}
set case_scan_out {scan_out[0]}
set case_scan_enable scan_en
set case_exclude {u_clk_div}
set case_segments ""
set case_period 400
set case_domains {core_* core bus_* bus}
