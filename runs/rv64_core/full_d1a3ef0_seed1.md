# Full core at the freeze of d1a3ef0: seed 1 of both flows

The RTL mends of d9f7c50 and fc2d723 were frozen at d1a3ef0 with the same period (1700 ps), setup margin (50 ps),
settings and seeds (record "Refreeze of rv64_core after the RTL mends"). The build folder was empty at the start of
the session of 2026-12-25 (the machine had been replaced), so seed 1 of both flows ran from synthesis at 9e30de1,
whose stitcher, flow and frozen inputs are those of d1a3ef0 (`git diff d1a3ef0 9e30de1` touches README.md,
signoff/pending, tests/cases/rv64_core/README.md and runs/ only). Both ran to global routing side by side, the stitched
one with eight cores and the baseline with seven (a scratch makefile outside the repository that includes the
project's Makefile and calls its `flow_run` up to the stage `grt`), then were routed one at a time, the stitched one first with thirteen
threads (`make stitched-full SEED=1 FLOW_CORES=13`) and the baseline with twelve, and judged with `make
judge-rv64_core`, `make chains-rv64_core` (stitched) and `make logic-rv64_core`. A CI run of a clean checkout of
9e30de1 ran beside them at a lower priority from 00:19 to about 01:34 UTC. Seeds 2 to 5 of either flow were not run for lack of
time: one seed of each flow takes about five hours of this machine with the routers one at a time.

## Runs

| figure | stitched seed 1 | baseline seed 1 |
|---|---|---|
| synthesis | 52,675 cells, 10,099 flops | same netlist |
| chains | formed 16 chains of 10,098 flops in 39.1 s; refine: 3 rounds, 1 latch, 7,513 delay cells, worst timed hold 15.000 ps at FF and 31.728 ps at SS, in 295.3 s; no unfixed hop, chain end or latch stage | execute_dft_plan: 16 chains of 112, 133 and 65 flops and thirteen of 752 or 753 (flow/stitch_baseline.tcl) |
| tree stage | 34.2 min; setup repair ended at +50.48 ps (flow SDC); hold repair 359 buffers, ended at +15.00 ps | 92.0 min; setup repair ended at +55.81 ps; hold repair gave up after 8,000 iterations (RSZ-0064) at -9.74 ps on the predictor's SE pins, its area column at +6.7% |
| global routing | 36.2 min, overflow 0; setup repair ended at +50.33 ps; hold repair 617 buffers, ended at +15.00 ps | 35.5 min, overflow 0; setup repair ended at +51.10 ps; hold repair on 139 endpoints ended at +15.00 ps |
| detailed routing | 72.7 min alone with thirteen threads, 0 violations, peak 24.0 GB | 76.5 min alone with twelve threads, 0 violations, peak 23.1 GB |

## Judged figures

| figure | stitched seed 1 | baseline seed 1 |
|---|---|---|
| functional setup at SS (signoff) | +9.76 ps, u_core.mem_result[32] to u_core.wb_data[37]/D | +21.81 ps, u_core.mem_result[14] to u_core.wb_data[37]/D |
| functional hold at FF | +7.20 ps, u_core.refill_line[12] to u_core.refill_line[13]/SI | +6.38 ps, u_core.u_dtlb.g_entry[1].entry_ppn[3] to an SRAM's wd_in[4] (u_core.u_dcache.g_tag[0].g_macro28.u_tag) |
| functional setup at FF, hold at SS | +339.02 ps, +28.93 ps | +265.02 ps, +35.58 ps |
| shift hold at FF, scan paths (scan judge) | +7.2 ps, 0 failing of 10,115 scan endpoints (10,098 SI, 1 latch D, 16 ports) | +10.61 ps, 0 failing of 10,114 scan endpoints (10,098 SI, 16 ports) |
| shift setup at SS, scan paths (scan judge) | +249.87 ps, 0 failing | +104.9 ps, 0 failing |
| signoff's shift-mode hold at SS and FF | +28.93 ps, +7.20 ps | +14.01 ps (scan_in[1] to u_core.mcycle[25]/SI), +6.38 ps |
| signoff's shift-mode setup at SS and FF | +8.68 ps (bus_resp_valid to u_bus_bridge.response_data[5]/D), +56.47 ps | +13.93 ps (bus_resp_valid to u_bus_bridge.response_data[5]/D), +57.39 ps |
| signoff slack group | pass, 30 of 30 | pass, 30 of 30 |
| port skew (signoff clocks) | pass: at most 70.1 ps against 85 (shift, SS, u_core.u_bus_port.staged_data[15]) | pass: at most 68.5 ps against 85 (shift, SS, u_core.mcycle[63]) |
| clock slew at TT (signoff clocks) | fail: 5 of 10,100 register clock pins over 60 ps, worst u_clk_div.u_flop/CLK 79.65 ps | fail: 1 of 10,099 register clock pins over 60 ps, u_clk_div.u_flop/CLK 74.94 ps |
| slew (signoff electrical) | fail: 20 pins over at SS, worst 332.4 ps against 320 (place7734/A); 3 at TT, 14 at FF | fail: 30 pins over at SS, worst 354.5 ps against 320 (place7737/A); 24 at TT, 30 at FF |
| other timing and layout checks, decks | placement, grid, routing, parasitics, corners, power, ir, macros, exceptions, constrained, sdc, lvs, drc pass | the same checks pass |
| standard-cell area (signoff) | 8,744.2 um2 | 8,988.7 um2 |
| scan wirelength | 27,856.6 um, 6 macro crossings | 32,112.7 um, 6 macro crossings |
| chain check, flush | pass; 16 chains of 631 and 632 flops, 10,098 flops, 1 latch, 649 cycles | not run: the chain check and flush run on the stitched flow; the longest stock chain has 753 flops |
| signoff logic (structure, equiv, crossings, rtl) | pass | pass |

The clock pins over the slew limit at TT, read from signoff's own timing facts (the `register` rows of
timing/func/TT/sta.tsv in the judge's signoff folder; signoff's item names only the worst pin), are:

| pin | stitched seed 1 | baseline seed 1 |
|---|---|---|
| u_clk_div.u_flop/CLK | 79.65 ps | 74.94 ps |
| u_core.refill_line[26]$_DFFE_PP_/CLK | 71.79 ps | under 60 ps |
| u_core.refill_line[17]$_DFFE_PP_/CLK | 69.18 ps | under 60 ps |
| u_core.refill_line[24]$_DFFE_PP_/CLK | 63.18 ps | under 60 ps |
| u_core.u_icache.bank_q$_DFF_P_/CLK | 60.79 ps | under 60 ps |

The SRAM clock pins are left out of the item's count; two of them read more (u_core.u_dcache.g_way[0].g_bank[0].u_data/clk
98.2 ps and u_core.u_icache.g_way[1].g_bank[1].u_data/clk 96.0 ps on the stitched layout).

The slew misses of the electrical check on the stitched layout sit on one net: net7740, driven by place7743, a BUFx5
that placement's buffering put in, with 51 loads (place7734/A, place7737/A and the B or C pins of AND3x1 cells).

## Against the baseline

`tclsh tools/compare/compare.tcl -baseline build/judge/runs/rv64_core/baseline/seed1 -stitched
build/judge/runs/rv64_core/stitched/seed1`, with one seed of each flow and so no spread as noise:

    1   shift hold, fast (ps)                            10.61          0          7.2 (0 failing)      0 failing  met
    2   shift setup, slow (ps)                           104.9          0        249.9 (0 failing)      0 failing  met
    3   chain check and flush                                -          -        1 of 1 seeds pass     every seed  met
    3   equivalence, rtl, structure and crossings            -          -        1 of 1 seeds pass     every seed  met
    4   functional setup (ps)                           21.807          0                      9.8        >= 21.8  MISSED
    4   functional hold (ps)                             6.379          0                      7.2         >= 6.4  met
    4   router DRC violations                                0          0                        0           <= 0  met
    4   global-route overflow                                0          0                        0           <= 0  met
    4   cell area (um2)                                8988.67          0          8744.2 (-2.72%)      <= 9168.4  met
    4   scan wirelength (um)                           32112.7          0        27856.6 (-13.25%)     <= 33718.4  met
    note: the release comparison takes five seeds of each flow; with fewer the noise tolerance is understated
    COMPARE FAIL: 1 bars missed, 0 inputs missing or unread

The stitched layout misses the baseline's functional setup at SS by 12.05 ps on this pair. Both global-route repairs
ended 50 ps above zero in the flow SDC (+50.33 stitched, +51.10 baseline), and the worst setup slack then fell by
40.6 ps to signoff's figure on the extracted stitched layout and by 29.3 ps on the baseline's, both worst on the
wb_data[37] D pin from a mem_result flop. On the earlier RTL
the five baseline seeds' routed setup at SS spread over 32.88 ps (+0.04 to +32.92 ps, record "Full core at 1700 ps
with the setup margin: the baseline seeds"), more than this gap, but that spread is of another netlist, and one seed
of each flow cannot tell the gap from routing noise. So bar 4 stays open at this freeze until the five seeds of each
flow are compared.

The `slack` rows of signoff's timing facts at SS (timing/func/SS/sta.tsv, 21,142 setup endpoints) put the worst
paths of each layout in one launching flop's cone: the stitched layout's eight worst endpoints all start at
u_core.mem_result[32] and end on wb_data D pins, as the baseline's eight worst all start at u_core.mem_result[14], and
the stitched layout has more endpoints below 30 ps but fewer below 50 and 100 ps:

| setup endpoints at SS | stitched seed 1 | baseline seed 1 |
|---|---|---|
| below 20 ps | 2 | 0 |
| below 30 ps | 7 | 4 |
| below 50 ps | 23 | 67 |
| below 100 ps | 679 | 993 |

Why detailed routing took more from mem_result[32]'s cone on the stitched layout was not looked into.

Both layouts pass every slack item of signoff (30 of 30), so at this freeze neither flow shows the earlier RTL's
shift-mode setup misses on the bus inputs or hold misses on the staged_data crossing at seed 1; the bus inputs'
shift setup is the worst shift-mode setup in both (+8.68 and +13.93 ps at SS).

## Placement

![stitched seed 1, chains in colour](stitched_full_d1a3ef0_seed1_placement.png)

The stitched layout of seed 1 after routing, with each chain's flops in its own colour, drawn by tools/picture
(dump_placement.tcl on 6_final.odb, draw_placement.py with the SCANDEF of the tree stage).

## Not done

Seeds 2 to 5 of either flow were not run, so the release comparison of five seeds and the period rule of review row
R9 (the median of five baseline seeds) have no figures at this freeze. No repair of the clock pins over the slew limit
or of the slew misses was tried.
