# Change list written by refine_scan_chains; replays on a fresh copy of its input database
set db [ord::get_db]
set block [ord::get_db_block]
odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] ladysmith_lockup_0
[$block findInst ladysmith_lockup_0] setLocation 9126 6750
[$block findInst ladysmith_lockup_0] setPlacementStatus PLACED
[[$block findInst ladysmith_lockup_0] findITerm CLK] connect [$block findNet clknet_3_5__leaf_core_clk]
odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] ladysmith_delay_0
[$block findInst ladysmith_delay_0] setLocation 8100 6210
[$block findInst ladysmith_delay_0] setPlacementStatus PLACED
odb::dbInst_create $block [$db findMaster HB2xp67_ASAP7_75t_R] ladysmith_delay_1
[$block findInst ladysmith_delay_1] setLocation 13554 10530
[$block findInst ladysmith_delay_1] setPlacementStatus PLACED
odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] ladysmith_delay_2
[$block findInst ladysmith_delay_2] setLocation 13554 10530
[$block findInst ladysmith_delay_2] setPlacementStatus PLACED
[[$block findInst ladysmith_delay_0] findITerm A] connect [$block findNet _0418_]
odb::dbNet_create $block ladysmith_scan_net_0
[[$block findInst ladysmith_delay_0] findITerm Y] connect [$block findNet ladysmith_scan_net_0]
[[$block findInst {u_core.pc\[3\]$_DFF_P_}] findITerm SI] disconnect
[[$block findInst {u_core.pc\[3\]$_DFF_P_}] findITerm SI] connect [$block findNet ladysmith_scan_net_0]
[[$block findInst ladysmith_lockup_0] findITerm D] connect [$block findNet _0419_]
odb::dbNet_create $block ladysmith_scan_net_1
[[$block findInst ladysmith_lockup_0] findITerm Q] connect [$block findNet ladysmith_scan_net_1]
[[$block findInst ladysmith_delay_1] findITerm A] connect [$block findNet ladysmith_scan_net_1]
odb::dbNet_create $block ladysmith_scan_net_2
[[$block findInst ladysmith_delay_1] findITerm Y] connect [$block findNet ladysmith_scan_net_2]
[[$block findInst ladysmith_delay_2] findITerm A] connect [$block findNet ladysmith_scan_net_2]
odb::dbNet_create $block ladysmith_scan_net_3
[[$block findInst ladysmith_delay_2] findITerm Y] connect [$block findNet ladysmith_scan_net_3]
[[$block findInst {u_bus.req_valid$_DFF_P_}] findITerm SI] disconnect
[[$block findInst {u_bus.req_valid$_DFF_P_}] findITerm SI] connect [$block findNet ladysmith_scan_net_3]
[$block findInst ladysmith_lockup_0] setOrient R0
[$block findInst ladysmith_lockup_0] setLocation 9180 6480
[$block findInst ladysmith_lockup_0] setPlacementStatus PLACED
[$block findInst ladysmith_delay_0] setOrient MX
[$block findInst ladysmith_delay_0] setLocation 8046 5940
[$block findInst ladysmith_delay_0] setPlacementStatus PLACED
[$block findInst ladysmith_delay_1] setOrient R0
[$block findInst ladysmith_delay_1] setLocation 13500 10260
[$block findInst ladysmith_delay_1] setPlacementStatus PLACED
[$block findInst ladysmith_delay_2] setOrient MX
[$block findInst ladysmith_delay_2] setLocation 13716 10530
[$block findInst ladysmith_delay_2] setPlacementStatus PLACED
odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] ladysmith_delay_1000000
[$block findInst ladysmith_delay_1000000] setLocation 3024 4590
[$block findInst ladysmith_delay_1000000] setPlacementStatus PLACED
odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] ladysmith_delay_1000001
[$block findInst ladysmith_delay_1000001] setLocation 8100 6210
[$block findInst ladysmith_delay_1000001] setPlacementStatus PLACED
odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] ladysmith_delay_1000002
[$block findInst ladysmith_delay_1000002] setLocation 9126 6750
[$block findInst ladysmith_delay_1000002] setPlacementStatus PLACED
[[$block findInst ladysmith_delay_1000000] findITerm A] connect [$block findNet {scan_in[0]}]
odb::dbNet_create $block ladysmith_scan_net_4
[[$block findInst ladysmith_delay_1000000] findITerm Y] connect [$block findNet ladysmith_scan_net_4]
[[$block findInst {u_core.fall_q\[3\]$_DFF_N_}] findITerm SI] disconnect
[[$block findInst {u_core.fall_q\[3\]$_DFF_N_}] findITerm SI] connect [$block findNet ladysmith_scan_net_4]
[[$block findInst ladysmith_delay_1000001] findITerm A] connect [$block findNet ladysmith_scan_net_0]
odb::dbNet_create $block ladysmith_scan_net_5
[[$block findInst ladysmith_delay_1000001] findITerm Y] connect [$block findNet ladysmith_scan_net_5]
[[$block findInst {u_core.pc\[3\]$_DFF_P_}] findITerm SI] disconnect
[[$block findInst {u_core.pc\[3\]$_DFF_P_}] findITerm SI] connect [$block findNet ladysmith_scan_net_5]
[[$block findInst ladysmith_delay_1000002] findITerm A] connect [$block findNet ladysmith_scan_net_3]
odb::dbNet_create $block ladysmith_scan_net_6
[[$block findInst ladysmith_delay_1000002] findITerm Y] connect [$block findNet ladysmith_scan_net_6]
[[$block findInst {u_bus.req_valid$_DFF_P_}] findITerm SI] disconnect
[[$block findInst {u_bus.req_valid$_DFF_P_}] findITerm SI] connect [$block findNet ladysmith_scan_net_6]
[$block findInst ladysmith_delay_1000000] setOrient MX
[$block findInst ladysmith_delay_1000000] setLocation 2970 4320
[$block findInst ladysmith_delay_1000000] setPlacementStatus PLACED
[$block findInst ladysmith_delay_1000001] setOrient R0
[$block findInst ladysmith_delay_1000001] setLocation 7830 6480
[$block findInst ladysmith_delay_1000001] setPlacementStatus PLACED
[$block findInst ladysmith_delay_1000002] setOrient MX
[$block findInst ladysmith_delay_1000002] setLocation 9396 6750
[$block findInst ladysmith_delay_1000002] setPlacementStatus PLACED
