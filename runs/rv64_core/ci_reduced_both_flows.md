# CI with the reduced rv64_core through both flows

Since 4b7fcbb the test command takes the reduced rv64_core through the stitched flow as well as the baseline flow,
each on six cores beside minicore on three, and runs the reduced RTL tests. A clean checkout of d1a3ef0 (the refrozen
RTL) ran `.ci/run` in a bare environment from 20:25 UTC on 2026-12-24, at scheduling-group nice -10, beside ten
full-size flows of the new freeze in their synthesis, placement and tree stages. The full-size flows were held
(SIGSTOP) from 21:57 to 22:43 to let it finish. It passed: `ci: 19 passed, 0 failed` in 8,169 s.

| step | time | result |
|---|---|---|
| rtl_tests (smoke-icarus-reduced, directed-rtl-reduced, directed-bad-input, powerup-rtl-reduced, midreset-waiting-rtl-reduced) | 31 s | pass |
| minicore flow and checks | 1,743 s and 70 s | pass |
| baseline-reduced flow, detailed routing 4,844 s | 8,042 s | pass |
| baseline-reduced checks | 105 s | pass |
| stitched-reduced flow, detailed routing 4,794 s | 7,963 s | pass |
| stitched-reduced checks | 150 s | pass |

The two reduced layouts of the refrozen RTL, seed 1 at 1500 ps:

| figure | baseline | stitched |
|---|---|---|
| router violations | 0 | 0 |
| chains | stock, checked against execute_dft_plan's report (run check: pass, 9 checks) | 4 chains, `check_scan_chains` against the SCANDEF: pass |
| flush | pass, 2,423 flops, 2,202 cycles | pass, 2,423 flops, 623 cycles, no lockup latch |
| shift hold at FF, worst scan endpoint | +13.14 ps (staged_data[29]/SI) | +11.07 ps (u_regfile g_reg[2].value[14]/SI) |
| shift setup at SS, worst scan endpoint | +120.21 ps (scan_out[1]) | +270.32 ps |
| failing or untimed scan endpoints | 0 of 2,427 | 0 of 2,427 |
| scan wirelength | 6,116.7 um | not printed by the stitched checks |

Detailed routing took 80 minutes in each flow, against 18.4 minutes on fifteen idle cores for the baseline alone at
23faf63, because each router had six threads and the two ran together beside the full-size flows. CI's time on an idle
machine with both flows was not measured. Neither layout was signed off in full. Signoff's clocks check alone was run on the stitched layout afterwards
(`signoff run signoff/rv64_core_reduced.toml -D flow=stitched -D seed=1 -D period=1500 -D latches=none --only clocks`),
to see whether the AO22x2 clock muxes repaired the divider flop's clock slew:

    fail slew/func/TT: 63.9 ps (at most 60), u_clk_div.u_flop/CLK; 1 of 2424 pins over [open: ...]

The divider flop is still the one pin over the limit, at 63.9 ps where the AO22x1 layouts of the earlier RTL read
60.8 ps (stitched) and 61.3 ps (baseline), so the stronger mux did not repair it, and the pending row still matches
exactly that pin. The baseline layout's clocks and both layouts' logic groups were not run.
