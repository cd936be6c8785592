# Full core at the freeze of d1a3ef0: seeds 2 and 3 of both flows

Seeds 2 and 3 of both flows, at the same freeze, stitcher and flow as seed 1 (record "Full core at the freeze of
d1a3ef0: seed 1 of both flows"), on 2026-12-25. The stage databases of the previous session had survived: the stitched
runs resumed from their tree stage (4_cts, built at 9e30de1 in that session) and the baselines from placement. All
four ran to global routing side by side (the scratch makefile of seed 1, five or four cores each), then were routed
one at a time with thirteen threads, in the order stitched 2, baseline 2, stitched 3, baseline 3, and judged with
`make judge-rv64_core`, `make chains-rv64_core` (stitched) and `make logic-rv64_core`, each judge beside the next
route. The checkout was at 0751931, whose stitcher, flow and frozen inputs are those of d1a3ef0 (the commits after
9e30de1 change README.md, runs/, doc/design_review.rst and a reason text in signoff/pending). Seeds 4 and 5 were not
run.

## Runs

| figure | stitched seed 2 | stitched seed 3 | baseline seed 2 | baseline seed 3 |
|---|---|---|---|---|
| refine (tree stage) | 3 rounds, no latch, 7,603 delay cells, worst timed hold 15.000 ps at FF and 25.098 ps at SS; 2 chain ends unfixed (chain_11, chain_13: port_window) | 3 rounds, 1 latch, 7,332 delay cells, worst timed hold 15.002 ps at FF and 33.467 ps at SS; nothing unfixed | - | - |
| tree stage | 37.0 min; setup repair ended at +53.00 ps; hold repair 384 buffers, ended at +15.00 ps | 44.2 min; setup repair ended at +50.40 ps; hold repair 334 buffers, ended at +15.00 ps | 73.7 min; setup repair ended at +54.38 ps; hold repair ended at +15.00 ps with 29 buffers and 114 resizes (area column +6.9%) | 114.5 min beside three flows; setup repair ended at +60.33 ps; hold repair ended at +15.00 ps with 287 buffers and 303 resizes (+6.7%) |
| global routing | 27.8 min, overflow 0; setup repair ended at +50.26 ps; hold repair 689 buffers, ended at +15.00 ps | 71.1 min beside three flows, overflow 0; setup repair ended at +50.05 ps; hold repair 14 buffers | 20.4 min, overflow 0; setup repair ended at +24.16 ps with 41 endpoints still under the margin; hold repair 168 buffers | 70.2 min beside three flows, overflow 0; setup repair ended at +50.17 ps; hold repair 136 buffers |
| detailed routing | 68.0 min, 0 violations, peak 22.3 GB | 78.1 min, 0 violations, peak 23.1 GB | 64.5 min, 0 violations, peak 23.3 GB | 83.0 min, 0 violations, peak 23.7 GB |

The stage times are from each stage log's end line (tools/runs/stage_summary.py); the tree stage of the stitched
runs ran in the previous session beside the other flows.

## Judged figures

| figure | stitched seed 2 | stitched seed 3 | baseline seed 2 | baseline seed 3 |
|---|---|---|---|---|
| functional setup at SS (signoff) | -6.68 ps, u_reset_seq.count[2] to u_bus_bridge.response_valid_fall/D; 1 of 21,017 endpoints misses | +0.64 ps, u_reset_seq.count[2] to u_core.u_predictor.bht[380][0]/D | +10.24 ps, u_core.ex_rs1[1] to u_core.u_predictor.ras[3][33]/D | +31.13 ps, u_core.mem_result[38] to u_core.minstret[63]/D |
| functional hold at FF | +6.33 ps, a regfile SI pin (g_reg[16].value[18]) | +5.00 ps, u_core.u_predictor.g_btb[52].entry_tag[5]/SI | +11.23 ps, u_sync_irq.u_stage1/SI | +11.27 ps, u_core.u_predictor.g_btb[19].entry_tag[7]/SI |
| shift hold at FF, scan paths (scan judge) | +6.33 ps, 0 failing of 10,114 scan endpoints | +5.0 ps, 0 failing of 10,115 (1 latch D) | +11.23 ps, 0 failing of 10,114 | +11.27 ps, 0 failing of 10,114 |
| shift setup at SS, scan paths (scan judge) | +247.31 ps, 0 failing | +256.61 ps, 0 failing | +91.27 ps (scan_out[1]), 0 failing | +63.01 ps (scan_out[1]), 0 failing |
| signoff's shift-mode setup at SS | +9.15 ps (bus_resp_valid to response_data[63]/D) | fail: -1.33 ps, u_reset_seq.count[2] to u_core.u_predictor.bht[380][0]/D, 6 of 21,018 endpoints miss by 4.5 ps in all | +10.24 ps | +9.27 ps (bus_resp_valid to response_data[7]/D) |
| signoff's shift-mode hold at SS and FF | +32.47 ps, +6.33 ps | +23.75 ps, +3.27 ps (response_data[34] to u_core.u_bus_port.staged_data[34]/D) | +31.76 ps, +11.23 ps | +36.89 ps, +11.27 ps |
| signoff slack group | fail: setup/func/SS | fail: setup/shift/SS | pass | pass |
| port skew (signoff clocks) | fail at SS: u_core.u_bus_port.staged_data[11] 90.0 ps (func) and 91.9 ps (shift) against 85; 2 and 3 of 31 port registers over | pass: at most 73.5 ps (shift, SS, staged_data[28]) | pass: at most 84.8 ps (shift, SS, u_core.mcycle[23]) | pass: at most 69.4 ps (shift, SS, u_reset_seq.count[0]) |
| clock slew at TT (signoff clocks) | fail: only u_clk_div.u_flop/CLK, 77.55 ps | fail: only u_clk_div.u_flop/CLK, 76.64 ps | fail: u_clk_div.u_flop/CLK 79.24 ps and u_core.u_dcache.lru_bits[50]/CLK 65.36 ps | fail: u_clk_div.u_flop/CLK 76.02 ps, u_core.u_icache.valid_bits[29][1]/CLK 70.16 ps and valid_bits[27][1]/CLK 63.71 ps |
| slew (signoff electrical) | pass | fail: 6 pins over at SS, worst 321.4 ps against 320, the SE pins of predictor clock gates on net9085 (a BUFx8 from placement's buffering, 69 loads) | pass | pass |
| other timing and layout checks, decks | placement, grid, routing, parasitics, corners, power, ir, macros, exceptions, constrained, sdc, lvs, drc pass | the same | the same | the same |
| standard-cell area (signoff) | 8,760.6 um2 | 8,743.4 um2 | 8,999.0 um2 | 8,984.3 um2 |
| scan wirelength | 28,075.6 um, 5 macro crossings | 27,711.1 um, 7 macro crossings | 32,031.7 um, 4 macro crossings | 31,952.4 um, 4 macro crossings |
| chain check, flush | pass; 16 chains, 10,098 flops, no latch, 649 cycles | pass; 16 chains, 10,098 flops, 1 latch, 649 cycles | not run (stitched flow only) | not run |
| signoff logic (structure, equiv, crossings, rtl) | pass | pass | pass | pass |

The clock pins over the slew limit were read from the `register` rows of signoff's timing facts at TT, as for seed 1.

## Against the baseline

`tclsh tools/compare/compare.tcl` with `-baseline` and `-stitched` for seeds 1, 2 and 3 of each flow (seed 1 from
the record of seed 1, whose judge folders were kept), medians against medians with the baseline's spread as the
tolerance:

    Bars of the requirements: baseline 3 seeds, stitched 3 seeds, medians, the baseline's spread as noise
    bar figure                                        baseline     spread                 stitched          limit  verdict
    1   shift hold, fast (ps)                            11.23       0.66          6.3 (0 failing)      0 failing  met
    2   shift setup, slow (ps)                           91.27      41.89        249.9 (0 failing)      0 failing  met
    3   chain check and flush                                -          -        3 of 3 seeds pass     every seed  met
    3   equivalence, rtl, structure and crossings            -          -        3 of 3 seeds pass     every seed  met
    4   functional setup (ps)                           21.807     20.892                      0.6         >= 0.9  MISSED
    4   functional hold (ps)                            11.226      4.893                      6.3         >= 6.3  MISSED
    4   router DRC violations                                0          0                        0           <= 0  met
    4   global-route overflow                                0          0                        0           <= 0  met
    4   cell area (um2)                                8988.67    14.6966          8744.2 (-2.72%)      <= 9168.4  met
    4   scan wirelength (um)                           32031.7    160.283        27856.6 (-13.03%)     <= 33633.3  met
    baseline build/judge/runs/rv64_core/baseline/seed1: signoff FAIL
    baseline build/judge/runs/rv64_core/baseline/seed2: signoff FAIL
    baseline build/judge/runs/rv64_core/baseline/seed3: signoff FAIL
    stitched build/judge/runs/rv64_core/stitched/seed1: signoff FAIL; chains: pass; logic: pass
    stitched build/judge/runs/rv64_core/stitched/seed2: signoff FAIL; chains: pass; logic: pass
    stitched build/judge/runs/rv64_core/stitched/seed3: signoff FAIL; chains: pass; logic: pass
    note: the release comparison takes five seeds of each flow; with fewer the noise tolerance is understated
    COMPARE FAIL: 2 bars missed, 0 inputs missing or unread

Bars 1, 2 and 3 are met on all three seeds. Bar 4 is missed on functional setup at SS: the stitched median is +0.64 ps
(+9.76, -6.68, +0.64) against the baseline's +21.81 ps (+21.81, +10.24, +31.13) less its spread of 20.89 ps. It is
also missed on functional hold at FF, by 0.006 ps: the stitched median is +6.327 ps (+7.20, +6.33, +5.00) against the
baseline's +11.226 ps (+6.38, +11.23, +11.27) less its spread of 4.893 ps, that is +6.333 ps. On every stitched seed the
worst functional hold is on an SI pin (refill_line[13], a regfile register, a BTB tag); refine and the flow's
global-route hold repair left every hold endpoint at 15 ps or more in the flow's estimate, and the routed figures are
7.8 to 10.0 ps below that. Cell area (-2.72%), scan wirelength (-13.03%), DRC and overflow are
met. With three seeds of each flow the tolerance is not the one the release comparison uses.

## Where the functional setup misses come from

The worst setup paths of both stitched layouts start at u_reset_seq.count[2], a falling-edge flop of the reset
sequencer, and run through the core release's fan-out, a buffer tree from placement's repairs (on seed 2 a BUFx10,
two BUFx5 and a BUFx3 with 34 to 62 loads each and slews up to 133 ps at SS; on seed 3 five buffers in a row, three of
them about 100 ps each), to the D pins of registers with a synchronous reset. The path has half a core period, from
the falling edge.

On stitched seed 3 the path ends at a core register (u_core.u_predictor.bht[380][0]/D, +0.64 ps functional, -1.33 ps
in shift mode). Timed on the same routed, extracted layout (signoff's final.odb and SS.spef, SS Liberty alone) with
the flow's own SDC, it reads -6.65 ps, so the flow's constraints do not hide it: the global-route repair left every
path at +50.05 ps or more in the flow's estimate, and routing took 57 ps or more from this one.

On stitched seed 2 the path ends at a bus register, u_bus_bridge.response_valid_fall/D, captured on the falling edge
of the divided bus clock (-6.68 ps). Timed on the same routed, extracted layout with the flow's own SDC
(tests/cases/rv64_core/constraints/flow.sdc, which after the tree stands a port clock on clk_core through the bus
mux's bypass input for the divided clock), it reads +85.92 ps. The same check on the other layouts:

| layout | response_valid_fall/D, flow SDC | signoff (func SDC) | flow SDC less signoff | u_bus_bridge.u_gate_request.u_icg/ENA, flow SDC | signoff | less |
|---|---|---|---|---|---|---|
| stitched seed 2 | +85.92 ps | -6.68 ps | 92.6 ps | +85.98 ps | +29.76 ps | 56.2 ps |
| stitched seed 3 | +132.78 ps | +39.31 ps | 93.5 ps | +76.64 ps | +20.18 ps | 56.5 ps |
| baseline seed 2 | +112.28 ps | +20.37 ps | 91.9 ps | +89.75 ps | +34.43 ps | 55.3 ps |

Baseline seed 3 has the response_valid_fall path at +34.10 ps in signoff; it was not timed with the flow SDC.

In the path reports of stitched seed 2, the flow SDC puts the bus register's clock pin 633.7 ps after the capture edge
(through the level chain's tap and the bypass input) and credits 47.2 ps of reconvergence pessimism, since launch and
capture then share the core tree's trunk; signoff's divided clock reaches the pin at 571.0 ps through the divider
flop, sharing only the root mux, with 9.3 ps of credit. The tree stage's leveling (flow/post_cts.tcl) matches the
bypass tap to the divider output on the rising edge at the slow corner, with placement parasitics; the falling edge
of the divided clock, which the falling-edge bus registers capture on, is not matched, and the reconvergence credit
differs besides. So on this crossing the flow's repairs see core-to-bus setup about 92 ps better than signoff at SS on
falling-edge bus registers, and about 56 ps better at the bus clock gate's enable, in both flows; they repaired
nothing there. The flow SDC and the leveling are frozen with the block, so this was not changed at this freeze.

## The clock pins of stitched seed 1

The four core register clock pins over the slew limit on stitched seed 1 (u_core.refill_line[26], [17], [24] and
u_core.u_icache.bank_q) share one leaf net, clknet_leaf_151_clk_core_root_regs (BUFx24, 22 loads), which the tree
builder also gave two SRAM clock pins: the icache tag macro beside the leaf and the data bank
u_core.u_icache.g_way[0].g_bank[1].u_data about 29 um below it (read from 6_final.odb). On baseline seed 1 the same
flops sit on a leaf of 19 loads that reaches only the tag macro, and none of them is over. Seeds 2 and 3 of the
stitched flow have no core register over the limit.

## Not done

Seeds 4 and 5 of either flow were not run, so the release comparison of five seeds and the period rule of review row
R9 (the median of five baseline seeds) have no figures at this freeze. No repair of the misses above was tried, and
the flow SDC's model of the divided clock was not changed.
