# Full core at the freeze of 861b1e2: first runs

All ten full-size runs of the freeze of 861b1e2 (record "Refreeze of rv64_core for the core release and minstret
writes") were started from synthesis on 2026-12-25 from 20:21 UTC, at 9d358f6, whose stitcher, flow and frozen inputs
are those of 861b1e2. A scheduler ran up to five flows to the end of global routing (three cores each), routed one
run at a time with thirteen threads, and judged each route with `make judge-rv64_core`, `make chains-rv64_core`
(stitched) and `make logic-rv64_core`. Stitched seed 5 ran whole under `make stitched-full SEED=5` (see the refreeze
record for why).

Stitched seed 5 was routed and judged. Stitched seed 1's detailed routing was killed by the kernel for memory at 37
minutes (25.0 GB resident, beside four flows in their tree and global-route stages and a judge). Baseline seed 1's
routing, started by hand once the machine had room, and the stages still running were stopped at 01:45 UTC, since none
of them could finish before the work had to land. Every run keeps its databases up to its last finished stage in the
build folder.

## Runs

| run | tree stage (refine for stitched) | global routing | state at the stop |
|---|---|---|---|
| stitched seed 1 | 36.0 min; refine 3 rounds, 1 latch, 7,239 delay cells, worst timed hold 15.000 ps at FF and 26.954 ps at SS; setup repair ended at +50.70 ps; hold repair 416 buffers | 71.7 min, overflow 0; setup repair ended at +50.56 ps; hold repair 785 buffers, ended at +15.00 ps | routing killed for memory, to be routed again |
| stitched seed 2 | 42.1 min; refine 3 rounds, no latch, 7,291 delay cells, 15.000 and 29.803 ps; setup +50.29 ps; hold 433 buffers | 56.6 min, overflow 0; setup +50.56 ps; hold 480 buffers | global routing done |
| stitched seed 3 | 39.2 min; refine 3 rounds, 1 latch, 7,566 delay cells, 15.000 and 29.727 ps; setup +50.23 ps; hold 439 buffers | 48.2 min, overflow 0; setup +51.40 ps; hold 668 buffers | global routing done |
| stitched seed 4 | 31.5 min; refine 3 rounds, 1 latch, 8,023 delay cells, 15.000 and 31.999 ps; setup +50.19 ps; hold 336 buffers | 94.4 min, overflow 0; setup +50.58 ps; hold 793 buffers | global routing done |
| stitched seed 5 | 26.0 min; refine 3 rounds, 1 latch, 7,514 delay cells, 15.000 and 27.785 ps; setup +56.80 ps; hold 398 buffers | 27.0 min, overflow 0; setup +51.77 ps; hold 502 buffers | routed (96.9 min, 0 violations, peak 23.7 GB) and judged |
| baseline seed 1 | 76.6 min; setup +51.69 ps; hold repair gave up at -93.48 ps on predictor SE pins (area column +6.7%) | 45.2 min, overflow 0; setup +55.08 ps; hold repair ended at -104.47 ps on predictor SE pins | global routing done; detailed routing started at 00:54 UTC with fourteen threads and stopped at 01:45 in its third iteration, so that the work could land |
| baseline seed 2 | 75.0 min; setup +50.56 ps; hold repair ended at +14.17 ps (18 buffers, +6.7%) | 26.7 min, overflow 0; setup repair ended at +27.89 ps with 1 endpoint under the margin (the decode clock gate's enable); hold 73 buffers | global routing done |
| baseline seed 3 | 70.8 min; setup +51.27 ps; hold repair ended at -88.19 ps on predictor SE pins (+6.8%) | 56.7 min, overflow 0; setup +52.15 ps; hold repair ended at -78.33 ps on predictor SE pins | global routing done |
| baseline seed 4 | 105.5 min; setup +50.52 ps; hold repair ended at +15.00 ps (35 buffers, +6.7%) | stopped in its setup repair (overflow 0) | tree stage done |
| baseline seed 5 | stopped in its hold repair (at -8.72 ps on predictor SE pins, +3.0%) | | placement done |

The stage times are from each stage log's end line (tools/runs/stage_summary.py), with the flows side by side; stitched
seed 5 ran at thirteen threads throughout. The baseline's hold repair stopping on the predictor's SE pins, which neither
judged mode times, is the known issue "baseline scan enable".

## Stitched seed 5

| figure | stitched seed 5 |
|---|---|
| functional setup at SS (signoff) | +33.51 ps, u_core.mem_result[29] to u_core.wb_data[27]/D; 0 of 21,023 endpoints under 30 ps |
| functional hold at FF | +5.59 ps, u_core.u_predictor.bht[110][1] to u_core.u_predictor.g_btb[16].entry_tag[0]/SI (a scan hop) |
| functional setup at FF and TT, hold at SS and TT | +293.23, +237.88, +31.62 and +16.95 ps |
| shift hold at FF, scan paths (scan judge) | +5.59 ps, the hop above, 0 failing of 10,117 scan endpoints |
| shift setup at SS, scan paths (scan judge) | +240.83 ps (u_core.u_regfile.g_reg[26].value[62]/SI), 0 failing |
| signoff's shift-mode setup at SS, hold at SS and FF | +13.00 ps (bus_resp_valid to u_bus_bridge.response_data[5]/D), +31.62 ps, +5.59 ps |
| signoff slack group | pass, 30 of 30 |
| port skew (signoff clocks) | fail in shift mode at SS: 86.8 ps against 85, u_core.u_bus_port.staged_data[17], a functional port register (mean 638.5 ps, the register 725.3 ps) |
| clock slew at TT (signoff clocks) | fail: 2 register clock pins over 60 ps, u_core.u_dtlb.valid[1] 68.62 ps and the divider flop 65.53 ps |
| slew (signoff electrical) | fail at FF: 15 pins over 320 ps, worst 324.3 ps (_51783_/A); SS and TT pass |
| other checks, decks | placement, grid, routing, parasitics, corners, power, ir, macros, exceptions, constrained, sdc, lvs, drc pass |
| standard-cell area (signoff) | 8,759.8 um2 |
| scan wirelength | 27,889.8 um, 6 macro crossings |
| chain check, flush | pass; 16 chains, 10,100 flops, 1 latch, 649 cycles |
| signoff logic (structure, equiv, crossings, rtl) | pass (the latch listed) |

## The release paths

The core release's paths were timed on the routed, extracted layout of stitched seed 5 (signoff's final.odb and
SS.spef, SS Liberty, signoff's func SDC, `report_checks -from` the release registers):

| from | to | worst setup at SS |
|---|---|---|
| core_release_rise (rising edge) | core registers with a synchronous reset | +878.40 ps (u_core.u_predictor.bht[215][1]/D) |
| core_release_rise | bus bridge | +1,000.12 ps (u_bus_bridge.u_gate_request.u_icg/ENA, the bus clock gate) |
| core_release_rise | bus_req_valid port (40% output budget) | +538.73 ps |
| u_reset_seq.count (falling edge) | core_release_rise/D | +457.30 ps |
| u_reset_seq.count | bus reset synchronizer (u_sync_rst_bus.u_stage1/D) | +439.52 ps |
| u_reset_seq.count | mcycle (falling edge) | +1,224.68 ps |

At d1a3ef0 the same release was the only failing endpoint of stitched seed 2 (-6.68 ps into
u_bus_bridge.response_valid_fall/D) and the worst of stitched seed 3 (+0.64 ps into a BHT flop), and baseline seeds 4
and 5 missed functional setup on it (-3.49 and -4.88 ps). With a full core period it is no longer near the worst path.
No baseline layout of this freeze is routed yet, so the figure for the baseline flow is still to come.

## Not done

Nine of the ten runs are not routed, so no comparison with the baseline has been made at this freeze. Stitched
seed 1 must be routed again. Memory, not time, stopped it: the scheduler held new flows only by count while a router
ran, and a judge and four flows in their tree and global-route stages left the router short at its peak. A router
needs the machine to itself beside at most a judge.
