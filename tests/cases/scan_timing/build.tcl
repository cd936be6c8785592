# judge_chain through placement, routing and extraction; run as openroad -exit build.tcl
# with JUDGE_CASE_DIR (output folder) and JUDGE_CASE_VARIANT (good, no_lockup or cut_chain)

set case_dir [file dirname [file normalize [info script]]]
set out_dir $::env(JUDGE_CASE_DIR)
set variant $::env(JUDGE_CASE_VARIANT)
set platform [file join $::env(FLOW_HOME) platforms asap7]
file mkdir $out_dir

# views
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty [file join $platform lib NLDM asap7sc7p5t_$group]
}
read_verilog [file join $case_dir judge_chain.v]
link_design judge_chain

# bad variants
# no_lockup takes the latch out of the hop onto the late leaf, cut_chain ties g2's SI low.
set block [ord::get_db_block]
switch $variant {
  good {}
  no_lockup {
    set f3_si [[$block findInst f3] findITerm SI]
    $f3_si disconnect
    $f3_si connect [$block findNet f2_qn]
  }
  cut_chain {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_tie]
    set tie_net [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm L] connect $tie_net
    set g2_si [[$block findInst g2] findITerm SI]
    $g2_si disconnect
    $g2_si connect $tie_net
  }
  default { error "unknown variant $variant" }
}

# floorplan
initialize_floorplan -die_area {0 0 16.2 16.2} -core_area {1.08 1.08 15.12 15.12} -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]
place_pins -hor_layers M4 -ver_layers M5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# placement
global_placement -density 0.6 -skip_initial_place
detailed_placement
check_placement

# routing
set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 10 -verbose 0
write_db [file join $out_dir judge_chain.odb]

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
file mkdir [file join $out_dir parasitics]
foreach corner {FF SS} {
  write_spef [file join $out_dir parasitics $corner.spef]
}
