# Full core at 1700 ps with the setup margin: the baseline seeds

The five baseline runs of the margin setting (record "Refreeze of rv64_core at 1700 ps with a setup margin in the
repairs", 55d2cea) were resumed at 15:05 UTC on 2026-12-23 from their tree-stage databases, took global routing with
three cores each, and seeds 4, 1 and 2 were routed one at a time with thirteen threads in the order in which they
reached the route lock. Seeds 3 and 5 were run again from synthesis on a replaced machine (below). Each was then judged by `make judge-rv64_core FLOW=baseline SEED=n` (timing, layout, decks and the scan judge)
and `make logic-rv64_core FLOW=baseline SEED=n`. This record decides review row R9: the functional period stands
where the median of the five baseline seeds closes functional setup at the slow corner.

## Routed baselines

| figure | seed 4 | seed 1 | seed 2 | seed 3 | seed 5 |
|---|---|---|---|---|---|
| global-route repair end (setup, flow SDC) | +45.63 ps | +36.15 ps | +51.32 ps | +50.56 ps | +50.85 ps |
| detailed route | 73.6 min, 0 violations, peak 23.3 GB | 83.8 min, 0 violations, peak 22.8 GB | 80.7 min, 0 violations, peak 23.2 GB | 75.9 min, 0 violations, peak 22.3 GB | 77.3 min, 0 violations, peak 22.2 GB |
| functional setup at SS (signoff) | +0.79 ps | +29.41 ps | +21.05 ps | +32.92 ps | +0.04 ps |
| functional hold at FF | +7.13 ps | +9.78 ps | +7.87 ps | +2.37 ps (u_core.mem_sfence to an SRAM pin, u_core.u_icache.g_way[1].g_bank[1].u_data/addr_in[1]) | +9.70 ps |
| shift hold at FF, scan paths (scan judge) | +7.13 ps, 0 of 9,941 failing | +9.78 ps, 0 of 9,941 failing | +12.03 ps, 0 of 9,941 failing | +11.66 ps, 0 of 9,941 failing | +9.70 ps, 0 of 9,941 failing |
| shift setup at SS, scan paths | +103.21 ps, 0 failing | +96.31 ps, 0 failing | +84.85 ps, 0 failing | +120.68 ps, 0 failing | +76.72 ps, 0 failing |
| signoff's shift-mode hold at FF | -2.15 ps on 5 endpoints (staged_data crossing) | -0.02 ps on 1 endpoint (staged_data crossing) | -2.76 ps on 3 endpoints (staged_data crossing) | -3.83 ps on 9 endpoints (staged_data crossing) | pass, +3.99 ps (staged_data crossing) |
| signoff's shift-mode setup at SS | -13.47 ps on 28 endpoints, bus_resp_valid to u_bus_bridge.response_data[55]/D (known issues, "shift-mode setup on bus inputs") | -5.26 ps on 23 endpoints, bus_resp_valid to u_bus_bridge.response_data[49]/D | -10.01 ps on 24 endpoints, bus_resp_valid to u_bus_bridge.response_data[60]/D | -27.20 ps on 65 endpoints, bus_resp_valid to u_bus_bridge.response_data[57]/D | -0.68 ps on 2 endpoints, bus_resp_valid to u_bus_bridge.response_data[57]/D |
| hold buffers (tree stage, global route) | 6, 86 | 30, 4 | 8, 2 | 4, 89 | 34, 207 |
| standard-cell area | 8,834.0 um2 | 8,829.5 um2 | 8,847.5 um2 | 8,865.2 um2 | 8,856.5 um2 |
| scan wirelength | 33,412.1 um, 3 macro crossings | 31,756.3 um, 4 macro crossings | 31,542.3 um, 3 macro crossings | 32,081.7 um, 3 macro crossings | 31,655.1 um, 3 macro crossings |
| DRC (router), overflow | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| signoff decks | drc and lvs pass (drc on 40 of 196 windows) | drc and lvs pass | drc and lvs pass | drc and lvs pass | drc and lvs pass |
| signoff electrical | fail, slew over the limit on 17 pins at FF in both modes (worst 326.1 ps against 320) | pass | fail, slew over the limit on 62 pins at SS, the predictor's SE pins at 611.5 ps against 320 | fail, slew over the limit on 20 pins at FF in both modes, regfile SE pins at 335.4 ps against 320 | pass |
| signoff clocks | open, divider flop clock slew 72.1 ps against 60 at TT | open, clock slew at TT on 10 pins, worst the divider flop at 97.0 ps against 60 | fail, port skew 86.2 ps against 85 at SS (u_core.u_bus_port.staged_data[22]) and clock slew at TT on 7 pins, worst the divider flop at 92.5 ps | open, clock slew at TT on 10 pins, worst the divider flop at 100.0 ps against 60 | fail, port skew at SS 92.3 ps against 85 (u_core.mcycle[61], func) and 94.1 ps (shift), and the divider flop's clock slew at TT, 94.6 ps against 60 |
| signoff logic (equiv, rtl, structure, crossings) | pass | pass | pass | pass | pass |
| functional setup at FF, hold at SS | not recorded | not recorded | not recorded | +292.85 ps, +35.25 ps | +252.15 ps, +37.02 ps |
| stock chains | not recorded | not recorded | not recorded | 65, 112, 133, 735 and twelve of 740 flops | the same |

Seed 4 closes functional setup at SS by 0.79 ps, having lost 44.8 ps between the global-route repair's end and
signoff, and seed 1 by 29.41 ps, having lost 6.7 ps. Without the margin these seeds missed by 11.71 and 13.18 ps.
Seed 2 closes by 21.05 ps, having lost 30.3 ps, where it missed by 31.29 ps without the margin. Seed 5 closes by
0.04 ps, having lost 50.8 ps, on u_core.mem_result[22] to u_core.wb_data[12], the wb_data group that its earlier run
had left 7 ps short of the margin at global routing. Seed 3 closes by 32.92 ps, having lost 17.6 ps.

For seeds 1, 2 and 4 the table holds what the earlier session recorded; their functional setup at FF, functional hold
at SS and stock chains were not written down, and their judge folders went with the machine (below).

## Seeds 3 and 5, run again from synthesis

The machine that held the stage databases was replaced before seeds 3 and 5 were routed, and the build folder came
back empty. Both were started again from synthesis at 21:28 UTC on 2026-12-23 with the frozen inputs of 55d2cea
(`make baseline-full SEED=3` and `SEED=5` from a checkout of 0d01906), seven cores each up to global
routing, then routed one at a time with thirteen threads, seed 5 first, since it reached the lock first. The five
stitched runs (stitcher of 0d01906) ran beside them at a low scheduling priority, three cores each, and stopped at
global routing.

Both tree stages repeated their earlier figures to the last digit: setup repair ending at +51.06 and +51.24 ps, hold
repair at +11.13 and +15.00 ps, in 62.0 and 57.0 minutes, where the same stage took 2 h 05 min and 1 h 49 min beside
nine other flows. Global routing on seed 3 ended its setup repair at +50.56 ps again. On seed 5 it ended at +50.85 ps,
with no endpoint below +50 ps, where the earlier run from the same tree-stage figures ended at +43.03 ps with three wb_data
endpoints below it. The global-route stage ran with seven threads here and three before; whether the thread count is
the cause was not looked into.

The first start of seed 5 stopped after 20 seconds: both runs built the run-time Liberty copies at once, and the
second rename of the shared temporary file failed. The copies are now written under a name of each process's own and
renamed into place (flow harness, d1622bc), which changes no frozen input.

| stage (minutes, seeds 3 and 5) | seed 3 | seed 5 |
|---|---|---|
| synthesis | 2.3 | 2.3 |
| floorplan | 1.3 | 1.2 |
| placement (global, resize, detailed) | 7.8 | 7.6 |
| tree stage | 62.0 | 57.0 |
| global route | 54.3 | 33.1 |
| detailed route | 75.9 | 77.3 |
| fill, merge, final report | 3.2 | 3.5 |
| total | 206.8 | 181.9 |

## Five seeds

| figure | worst | median | best | spread |
|---|---|---|---|---|
| functional setup at SS (signoff) | +0.04 ps (seed 5) | +21.05 ps (seed 2) | +32.92 ps (seed 3) | 32.88 ps |
| functional hold at FF (signoff) | +2.37 ps (seed 3) | +7.87 ps (seed 2) | +9.78 ps (seed 1) | 7.41 ps |
| shift hold at FF, scan paths | +7.13 ps (seed 4) | +9.78 ps (seed 1) | +12.03 ps (seed 2) | 4.90 ps |
| shift setup at SS, scan paths | +76.72 ps (seed 5) | +96.31 ps (seed 1) | +120.68 ps (seed 3) | 43.96 ps |
| failing scan endpoints | 0 | 0 | 0 | 0 |
| standard-cell area | 8,865.2 um2 (seed 3) | 8,847.5 um2 (seed 2) | 8,829.5 um2 (seed 1) | 35.7 um2 (0.40%) |
| scan wirelength | 33,412.1 um (seed 4) | 31,756.3 um (seed 1) | 31,542.3 um (seed 2) | 1,869.8 um (5.9%) |
| hold buffers, tree stage and global route | 241 (seed 5) | 92 (seed 4) | 10 (seed 2) | 231 |
| detailed route | 83.8 min (seed 1) | 77.3 min (seed 5) | 73.6 min (seed 4) | 10.2 min |
| router DRC, global-route overflow | 0, 0 | 0, 0 | 0, 0 | 0 |

Functional setup at SS closes on all five seeds, two of them by less than a picosecond (seeds 4 and 5), so the
baseline closes at 1700 ps with the margin with almost nothing to spare. The scan paths pass shift hold at FF and
shift setup at SS on every seed with no failing endpoint.

## Stock chains

execute_dft_plan with clock domains kept apart made the same 16 chains on seeds 3 and 5 (its report in
3_3_place_gp.log): 112 and 65 flops for the bus clock's rising and falling edges, 133 and 735 for the core clock's
falling edge and the rest of its rising-edge flops, and twelve chains of 740, 9,925 flops in all. The longest chain
sets the shift length: 740 cycles, against 621 for sixteen balanced chains.

The picture baseline_full_1700_seed3_placement.png shows seed 3 after detailed placement (3_place.odb), the chains in
colour, drawn by tools/picture (dump_placement.tcl, dft_plan_chains.py, draw_placement.py).

## Review row R9

All five seeds close functional setup at SS (+0.04, +0.79, +21.05, +29.41 and +32.92 ps), and the median is +21.05 ps (seed 2), so the period of 1700 ps
with the 50 ps margin stands. This was the second attempt at the period rule, after the move from 1650 to 1700 ps.

## Report excerpts

Seed 5, signoff (build/signoff/rv64_core-baseline-seed5/report.json, slack group):

    setup/func/SS  pass  3.6e-05 ns (at least 0), u_core.mem_result[22]$_DFF_P_/QN to u_core.wb_data[12]$_DFFE_PP_/D
    hold/func/FF   pass  0.009704 ns (at least 0), u_core.u_icache.lru_bits[33]$_SDFFE_PN0P_/QN to u_core.u_icache.lru_bits[45]$_SDFFE_PN0P_/SI
    hold/shift/FF  pass  0.003989 ns (at least 0), u_bus_bridge.response_data[63]$_DFFE_NP_/QN to u_core.u_bus_port.staged_data[63]$_DFF_N_/D
    setup/shift/SS fail  -0.000682 ns (at least 0), bus_resp_valid to u_bus_bridge.response_data[57]$_DFFE_NP_/D; 2 of 20671 endpoints miss

Seed 5, scan judge (tools/scan_timing):

    FF     hold  worst       9.7 ps  failing     0  waived   0  untimed     0  of   9941 endpoints (9925 SI, 0 latch D, 16 ports)
    SS     setup worst     76.72 ps  failing     0  waived   0  untimed     0  of   9941 endpoints (9925 SI, 0 latch D, 16 ports)

Seed 3, signoff (build/signoff/rv64_core-baseline-seed3/report.json, slack group):

    setup/func/SS  pass  0.032915 ns (at least 0), u_core.mem_result[34]$_DFF_P_/QN to u_core.u_predictor.ras[6][22]$_DFFE_PP_/D
    hold/func/FF   pass  0.002373 ns (at least 0), u_core.mem_sfence$_DFF_P_/QN to u_core.u_icache.g_way[1].g_bank[1].u_data/addr_in[1]
    hold/shift/FF  fail  -0.003833 ns (at least 0), u_bus_bridge.response_data[20]$_DFFE_NP_/QN to u_core.u_bus_port.staged_data[20]$_DFF_N_/D; 9 of 20669 endpoints miss
    setup/shift/SS fail  -0.027198 ns (at least 0), bus_resp_valid to u_bus_bridge.response_data[57]$_DFFE_NP_/D; 65 of 20671 endpoints miss

Seed 3, scan judge:

    FF     hold  worst     11.66 ps  failing     0  waived   0  untimed     0  of   9941 endpoints (9925 SI, 0 latch D, 16 ports)
    SS     setup worst    120.68 ps  failing     0  waived   0  untimed     0  of   9941 endpoints (9925 SI, 0 latch D, 16 ports)

## Stitched runs to global routing

The five stitched runs (`make stitched-full SEED=n STITCHER_REV=0d01906`, the stitcher with the cross-clock fallback of
review row S14) ran beside the baselines at a low priority, three cores each, and all finished global routing with
overflow 0; none was routed. Read from 4_1_cts.log and 5_1_grt.log:

| seed | refine | setup after the tree | setup after global route | hold buffers at global route |
|---|---|---|---|---|
| 1 | 1 latch, 8,189 delay cells, 3 rounds, 247.6 s | +33.85 ps | +50.21 ps | 706 |
| 2 | 1 latch, 7,593 delay cells, 3 rounds, 269.1 s | +50.44 ps | +50.36 ps | 778 |
| 3 | 0 latches, 7,316 delay cells, 3 rounds, 551.3 s | +51.81 ps | +39.04 ps | 781 |
| 4 | 0 latches, 7,434 delay cells, 3 rounds, 345.0 s | +51.95 ps | +56.22 ps | 536 |
| 5 | 0 latches, 7,602 delay cells, 3 rounds, 618.7 s | +55.21 ps | +50.63 ps | 452 |

Every setup figure that the earlier runs with the stitcher of f95a4a0 recorded (record "Refreeze of rv64_core at
1700 ps with a setup margin in the repairs") came out the same, so on these five seeds the fallback changed no
repair result that was compared; whether it changed any hop was not read. Seed 4's global routing was stopped once
for memory beside the router and started again.

## Unchecked

- Seeds 1, 2 and 4: functional setup at FF, functional hold at SS and the stock chains were not recorded, and their
  stage databases and judge folders were lost with the machine.
- Why seed 5's global-route stage ended 7.8 ps higher than the earlier run of the same tree-stage result was not
  looked into.
- The shift-mode setup misses on the bus inputs and the staged_data crossing's shift hold are the block's, in every
  seed, and are in the known issues; no bar covers them. Seed 5 passes the crossing's shift hold (+3.99 ps).
- Port skew at SS fails on seed 5 by 7.3 ps (u_core.mcycle[61], a falling-edge port register), and failed on seed 2 by
  1.2 ps; it is signoff's clocks group, which no bar covers.
- Seed 3's functional hold at FF, +2.37 ps, is the lowest of the five and lies on an SRAM address pin, not a scan path.
- Signoff's electrical group fails seed 3 on slew at FF (20 pins, regfile SE pins at 335.4 ps against 320); the
  flow's repairs do not run after detailed routing (known issues, "slew after routing").
- The stitched runs of this session (stitcher of 0d01906) finished global routing and were stopped there by the
  session's end; none is routed, so no bar has a figure at the frozen settings.
