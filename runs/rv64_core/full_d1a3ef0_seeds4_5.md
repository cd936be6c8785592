# Full core at the freeze of d1a3ef0: seeds 4 and 5 of both flows

Seeds 4 and 5 of both flows, at the same freeze, stitcher and flow as seeds 1 to 3 (records "Full core at the freeze
of d1a3ef0: seed 1 of both flows" and "... seeds 2 and 3 of both flows"), on 2026-12-25. The checkout was at c0290ea,
whose stitcher, flow and frozen inputs are those of d1a3ef0 (the commits after 9e30de1 change README.md, runs/,
doc/design_review.rst and a reason text in signoff/pending). All four ran from synthesis to global routing side by
side (the scratch makefile of seed 1, four or three cores each), from 13:49 UTC; then they were routed one at a time
with thirteen threads, the next route being the first run ready of stitched 4, baseline 5, baseline 4 and stitched 5,
and judged with `make judge-rv64_core`, `make chains-rv64_core` (stitched) and `make logic-rv64_core`, each judge
beside the next route.

Stitched seed 4 and baseline seeds 4 and 5 were routed and judged. Stitched seed 5 ran to the end of global routing
and stopped there: the session's time did not allow a fourth route (about 70 minutes) and its judge before the work
had to land. Its stage databases are kept in the build folder, which a later session may or may not find.

## Runs

| figure | stitched seed 4 | stitched seed 5 | baseline seed 4 | baseline seed 5 |
|---|---|---|---|---|
| refine (tree stage) | 3 rounds, no latch, 7,493 delay cells, worst timed hold 15.001 ps at FF and 35.051 ps at SS, in 238.5 s; nothing unfixed | 3 rounds, 1 latch, 7,907 delay cells, worst timed hold 15.000 ps at FF and 29.400 ps at SS, in 239.4 s; nothing unfixed | - | - |
| tree stage | 41.5 min; setup repair ended at +50.26 ps; hold repair 153 buffers, ended at +15.00 ps | 33.0 min; setup repair ended at +58.07 ps; hold repair 430 buffers, ended at +15.00 ps | 132.2 min; setup repair ended at +50.51 ps; hold repair ended at +15.00 ps with 15 buffers and 76 resizes (area column +6.8%) | 81.6 min; setup repair ended at +50.20 ps; hold repair gave up (RSZ-0064) at +4.01 ps on a predictor SE pin, with 30 buffers and 241 resizes (+6.9%) |
| global routing | 52.2 min, overflow 0; setup repair ended at +50.09 ps; hold repair 678 buffers, ended at +15.00 ps | 58.8 min, overflow 0; setup repair ended at +49.03 ps with 1 endpoint under the margin; hold repair 751 buffers, ended at +15.00 ps | 52.8 min, overflow 0; setup repair ended at +50.28 ps; hold repair 133 buffers, ended at +15.00 ps | 55.6 min, overflow 0; setup repair ended at +50.42 ps; hold repair 137 buffers |
| detailed routing | 73.3 min, 0 violations, peak 22.4 GB | not run | 59.2 min, 0 violations, peak 22.4 GB | 65.1 min, 0 violations, peak 22.2 GB |

The stage times are from each stage log's end line (tools/runs/stage_summary.py); the tree and global-route stages
ran with the four flows side by side.

## Judged figures

| figure | stitched seed 4 | baseline seed 4 | baseline seed 5 |
|---|---|---|---|
| functional setup at SS (signoff) | fail: -22.80 ps, u_core.mem_rd[1] to u_core.u_predictor.ras[4][27]/D; 17 of 21,017 endpoints miss, by 244 ps in all | fail: -3.49 ps, u_reset_seq.count[1] to u_bus_bridge.u_gate_request.u_icg/ENA (the bus clock gate); 2 of 21,017 endpoints miss, by 6.9 ps in all | fail: -4.88 ps, u_reset_seq.count[2] to u_bus_bridge.bus_req_wstrb[3]/D; 5 of 21,017 endpoints miss, by 16.5 ps in all |
| functional hold at FF | +2.50 ps, u_core.refill_line[4] to an SRAM's addr_in[6] (u_core.u_icache.g_way[1].g_bank[1].u_data) | +10.74 ps, u_core.u_bus_port.rdata[59] to an SRAM's wd_in[59] (u_core.u_icache.g_way[1].g_bank[0].u_data) | +10.81 ps, u_core.u_bus_port.staged_data[12] to staged_data[14]/SI |
| functional setup at FF, hold at SS and TT | +294.64 ps, +31.66 ps, +15.74 ps | +266.83 ps, +27.17 ps, +20.99 ps | +255.09 ps, +37.39 ps, +22.91 ps |
| shift hold at FF, scan paths (scan judge) | +6.73 ps (u_core.u_icache.lru_bits[56]/SI), 0 failing of 10,114 scan endpoints | +12.67 ps (u_core.mcycle[47]/SI), 0 failing of 10,114 | +10.81 ps, 0 failing of 10,114 |
| shift setup at SS, scan paths (scan judge) | +248.68 ps, 0 failing | +61.48 ps (scan_out[1]), 0 failing | +101.24 ps (scan_out[1]), 0 failing |
| signoff's shift-mode setup at SS | fail: -22.80 ps, the functional path above | fail: -3.45 ps, u_core.ex_rs1[3] to u_core.u_predictor.ras[4][26]/D, 1 endpoint | +9.12 ps (bus_resp_valid to u_bus_bridge.response_data[3]/D) |
| signoff's shift-mode hold at SS and FF | +26.27 ps, +2.50 ps | +16.33 ps, +10.74 ps | +37.39 ps, +10.81 ps |
| signoff slack group | fail: setup/func/SS, setup/shift/SS | fail: setup/func/SS, setup/shift/SS | fail: setup/func/SS |
| port skew (signoff clocks) | pass: at most 67.3 ps against 85 | pass: at most 65.5 ps | pass: at most 78.9 ps |
| clock slew at TT (signoff clocks) | fail: 13 register clock pins over 60 ps, worst u_core.u_icache.valid_bits[56][0]/CLK 92.12 ps; the divider flop 72.71 ps | fail: only u_clk_div.u_flop/CLK, 70.32 ps | fail: 13 pins over, u_clk_div.u_flop/CLK 73.99 ps and twelve on one leaf (u_core.refill_line[26] 66.39 ps, [17], [6], [21], [13], [10], [25], [16], [24], [14], [20] and u_core.u_icache.bank_q, 60.45 to 66.38 ps) |
| slew (signoff electrical) | fail: 76 pins over at SS, worst 363.5 ps against 320 (_76355_/B), 64 at TT, 72 at FF | fail: 25 pins over at SS, worst 400.1 ps (_76303_/B), 19 at TT, 20 at FF | fail: 9 pins over at FF, worst 324.0 ps (predictor BTB SE pins); SS and TT pass |
| other timing and layout checks, decks | placement, grid, routing, parasitics, corners, power, ir, macros, exceptions, constrained, sdc, lvs, drc pass | the same | the same |
| standard-cell area (signoff) | 8,754.6 um2 | 8,984.8 um2 | 8,992.4 um2 |
| scan wirelength | 27,661.9 um, 6 macro crossings | 31,746.4 um, 3 macro crossings | 32,151.8 um, 3 macro crossings |
| chain check, flush | pass; 16 chains, 10,098 flops, no latch, 649 cycles | not run (stitched flow only) | not run |
| signoff logic (structure, equiv, crossings, rtl) | pass | pass | pass |

The clock pins over the slew limit were read from the `register` rows of signoff's timing facts at TT, as for seed 1.
Stitched seed 4's thirteen are the divider flop and twelve icache valid_bits and lru_bits flops (valid_bits[56][0],
[63][0], [57][0], [58][0], [16][0], [17][0], [22][0], lru_bits[61], [16], [22], [62], [58]), eleven of them on one
leaf, clknet_leaf_16_clk_core_root_regs (BUFx24, 24 loads), which the tree builder also gave the clock pins of two
icache data SRAMs (u_core.u_icache.g_way[1].g_bank[0].u_data and g_bank[1].u_data, 22 um to the left of the leaf
buffer). Baseline seed 5's twelve core pins sit on clknet_leaf_147_clk_core_root_regs (BUFx24, 22 loads), which also
drives an icache data SRAM and an icache tag SRAM. This is the pattern of stitched seed 1 (record of seed 1): leaves
that the tree builder shares between flops and SRAM clock pins, in both flows.

The electrical misses of stitched seed 4 sit on two nets from placement's repairs: net7195 (place7198, a BUFx8 with 107
loads, behind a BUFx5 with 45, from a NAND2x2 of the core's logic) and net6992 (place6995, a BUFx10 with 74 loads).
The second is on the worst setup path below.

## Against the baseline

`tclsh tools/compare/compare.tcl` with `-baseline` for seeds 1 to 5 and `-stitched` for seeds 1 to 4 (seeds 1 to 3 from
their records, whose judge folders were kept):

    Bars of the requirements: baseline 5 seeds, stitched 4 seeds, medians, the baseline's spread as noise
    bar figure                                        baseline     spread                 stitched          limit  verdict
    1   shift hold, fast (ps)                            11.23       2.06          6.5 (0 failing)      0 failing  met
    2   shift setup, slow (ps)                           91.27      43.42        249.3 (0 failing)      0 failing  met
    3   chain check and flush                                -          -        4 of 4 seeds pass     every seed  met
    3   equivalence, rtl, structure and crossings            -          -        4 of 4 seeds pass     every seed  met
    4   functional setup (ps)                           10.238     36.008                     -3.0       >= -25.8  met
    4   functional hold (ps)                            10.806      4.893                      5.7         >= 5.9  MISSED
    4   router DRC violations                                0          0                        0           <= 0  met
    4   global-route overflow                                0          0                        0           <= 0  met
    4   cell area (um2)                                8988.67    14.6966          8749.4 (-2.66%)      <= 9168.4  met
    4   scan wirelength (um)                           32031.7     405.33        27783.9 (-13.26%)     <= 33633.3  met
    baseline build/judge/runs/rv64_core/baseline/seed1: signoff FAIL
    baseline build/judge/runs/rv64_core/baseline/seed2: signoff FAIL
    baseline build/judge/runs/rv64_core/baseline/seed3: signoff FAIL
    baseline build/judge/runs/rv64_core/baseline/seed4: signoff FAIL
    baseline build/judge/runs/rv64_core/baseline/seed5: signoff FAIL
    stitched build/judge/runs/rv64_core/stitched/seed1: signoff FAIL; chains: pass; logic: pass
    stitched build/judge/runs/rv64_core/stitched/seed2: signoff FAIL; chains: pass; logic: pass
    stitched build/judge/runs/rv64_core/stitched/seed3: signoff FAIL; chains: pass; logic: pass
    stitched build/judge/runs/rv64_core/stitched/seed4: signoff FAIL; chains: pass; logic: pass
    COMPARE FAIL: 1 bars missed, 0 inputs missing or unread

This is not the release comparison: the stitched flow has four seeds, and the tool printed no warning for that (its
note on fewer than five seeds looks at the baseline only). Bars 1, 2 and 3 are met on all four stitched seeds. Bar 4
is met on functional setup at SS, on DRC, overflow, cell area (-2.66%) and scan wirelength (-13.26%): with baseline
seeds 4 and 5 at -3.49 and -4.88 ps the baseline's median is +10.24 ps and its spread 36.01 ps, and the stitched
median is -3.02 ps (+9.76, -6.68, +0.64, -22.80). It is missed on functional hold at FF: the stitched median is
+5.66 ps (+7.20, +6.33, +5.00, +2.50) against the baseline's +10.81 ps less 4.89 ps, that is +5.91 ps. Stitched seed
4's worst hold is on an SRAM address pin (refill_line[4] to addr_in[6]), not on a scan path.

Period rule of review row R9 (the median of five baseline seeds): baseline seeds 1 to 5 close functional setup at SS
by +21.81, +10.24, +31.13, -3.49 and -4.88 ps, median +10.24 ps, so the median seed closes at 1700 ps with the
margin, while two of the five seeds miss by less than 5 ps. Both misses are core-to-bus paths from the reset
sequencer's falling-edge count flops, which the flow SDC times about 56 to 61 ps better than signoff (below).

## Baseline seed 5's miss and the divided clock

Baseline seed 5 misses functional setup at SS by 4.88 ps on 5 endpoints, all from u_reset_seq.count[2] (the core
release, a falling-edge flop, half a core period) to bus_req_wstrb flops of the bus bridge, rising-edge registers of
the divided bus clock. Timed on the routed, extracted layout with the flow's own SDC the path reads +56.15 ps, with
signoff's func SDC -4.88 ps: the flow SDC's stand-in for the divided clock puts the capture pin 40.5 ps later (3,948.0
against 3,907.5 ps), credits 37.5 ps of reconvergence pessimism against 9.0, and launches 8.0 ps later, 61.0 ps in
all. The record of seeds 2 and 3 measured 92 to 94 ps on the falling-edge register u_bus_bridge.response_valid_fall;
this is the same model error (known issue "divided clock in the flow SDC") on a rising-edge bus register, and here in
the baseline flow.

## Where stitched seed 4 loses functional setup

Stitched seed 4 misses functional setup at SS by 22.80 ps on 17 endpoints, all from u_core.mem_rd[1] into the return
address stack (u_core.u_predictor.ras[4][*]/D). Timed on the routed, extracted layout (signoff's final.odb and SS.spef,
SS Liberty alone) the path reads -22.80 ps with signoff's func SDC and with the flow's own SDC alike, so the flow's
constraints do not hide it. Timed on the global-route stage's own database (5_1_grt.odb with its SDC, the slow corner
alone, global-route parasitics, flow/set_rc.tcl), it already reads -17.96 ps, where that stage's setup repair had
ended at +50.09 ps: about 68 ps went after the repair and inside the stage, and 4.8 ps in detailed routing and
extraction.

Of the path's 2,324 ps, 172 ps is the stage from place6995 (a BUFx10 from placement's repairs, driving net6992 of 74
loads over 30 by 16 um) to _85189_/Y, a NAND2x1 with 0.7 fF of load: nearly all of it the wire of net6992, whose slew
at that load is 71 ps. With placement (Steiner) parasitics on the same database, that stage takes 61 ps and the path
has +126 ps. After its setup repair, the global-route stage runs its hold repair (678 buffers on this seed; the known issue "scan hops padded again at global routing" says why
the stitched flow gets more there than the baseline), legalizes
(974 um of displacement, at most 4.9 um), and reroutes the changed nets incrementally; setup is not timed again. The
likeliest cause is that the incremental reroute gave net6992 a longer route than the one the repair timed; this was
not shown, since no database between the repair and the reroute is kept.

The same reading on the worst functional endpoint of the earlier layouts (stage database with global-route
parasitics, against the stage's last setup-repair row and signoff):

| layout | worst functional endpoint at SS (signoff) | stage's last setup-repair row (all endpoints) | stage database, global-route parasitics, flow SDC | routed, flow SDC | routed, signoff |
|---|---|---|---|---|---|
| stitched seed 1 | u_core.wb_data[37]/D | +50.33 ps | +55.83 ps | not timed | +9.76 ps |
| stitched seed 2 | u_bus_bridge.response_valid_fall/D | +50.26 ps | +89.77 ps | +85.92 ps | -6.68 ps |
| stitched seed 3 | u_core.u_predictor.bht[380][0]/D | +50.05 ps | +28.93 ps | -6.65 ps | +0.64 ps |
| stitched seed 4 | u_core.u_predictor.ras[4][27]/D | +50.09 ps | -17.96 ps | -22.80 ps | -22.80 ps |
| baseline seed 1 | u_core.wb_data[37]/D | +51.10 ps | +65.31 ps | not timed | +21.81 ps |
| baseline seed 2 | u_core.u_predictor.ras[3][33]/D | +24.16 ps, 41 endpoints left under the margin | +34.90 ps | not timed | +10.24 ps |
| baseline seed 3 | u_core.minstret[63]/D | +50.17 ps | +47.76 ps | not timed | +31.13 ps |
| baseline seed 5 | u_bus_bridge.bus_req_wstrb[3]/D | +50.42 ps | +91.50 ps | +56.15 ps | -4.88 ps |

The repair's row is the worst over all endpoints, so an endpoint may read above it on the stage's database; one
that reads below it lost at least the difference after the repair. Baseline seed 4 was not timed this way.

Between the stage's database and the routed layout these endpoints lost 4 to 46 ps (the flow SDC where it was timed,
signoff elsewhere), and on stitched seeds 3 and 4 the stage itself lost at least 21 and 68 ps after its repair (baseline
seed 3 at least 2.4 ps). The record of seeds 2 and 3 put all of stitched seed 3's loss on detailed routing, reading the
repair's row as the stage's result; timed on the stage's database, 21 ps of it came before routing. The flow is frozen with the block; timing setup again after
the global-route hold repair, or repairing hold before setup there, needs a new freeze and was not done.

## Not done

Stitched seed 5 was not routed, so the release comparison of five seeds of each flow has not been run at this freeze.
No repair of the misses above was tried; the flow SDC's model of the divided clock and the global-route stage's order
of repairs were not changed, since both are frozen with the block. Baseline seed 4's worst path was not timed on its
global-route database.
