# Full core at 1700 ps with the setup margin: the stitched seeds

These are the first stitched layouts of the frozen block (55d2cea inputs, 1700 ps, setup repairs aiming 50 ps above
zero) to be routed and judged. The five stitched runs with the stitcher of 0d01906 had stopped at global routing
(record "Full core at 1700 ps with the setup margin: the baseline seeds"). On 2026-12-24 seeds 1, 3 and 5 were routed
one at a time with thirteen threads (`make stitched-full SEED=n STITCHER_REV=0d01906 FLOW_CORES=13`), seed 3 and then seed 5
after seed 1 so that the baseline seeds whose judge folders survive have stitched twins, and each was judged by `make
judge-rv64_core`, `make chains-rv64_core` and `make logic-rv64_core` in the same way as the baselines. Seeds 2 and 4
were not routed for lack of time.

## Routed stitched seeds

| figure | seed 1 | seed 3 | seed 5 |
|---|---|---|---|
| refine | 1 latch, 8,189 delay cells | 0 latches, 7,316 delay cells | 0 latches, 7,602 delay cells |
| global-route repair end (setup, flow SDC) | +50.21 ps | +39.04 ps | +50.63 ps |
| detailed route | 65.4 min, 0 violations, peak 22.6 GB | 84.2 min (beside a CI run), 0 violations, peak 22.6 GB | 82.1 min, 0 violations, peak 22.4 GB |
| functional setup at SS (signoff) | +36.23 ps | +32.88 ps | +6.90 ps |
| functional hold at FF | +8.36 ps | +4.73 ps (u_core.u_dtlb.valid[0]/SI) | +7.62 ps |
| functional setup at FF, hold at SS | +269.32 ps, +27.23 ps | +281.83 ps, +28.45 ps | +273.19 ps, +32.18 ps |
| shift hold at FF, scan paths (scan judge) | +8.37 ps, 0 of 9,942 failing | +4.73 ps, 0 of 9,941 failing | +7.62 ps, 0 of 9,941 failing |
| shift setup at SS, scan paths | +220.67 ps, 0 failing | +243.96 ps, 0 failing | +237.05 ps, 0 failing |
| signoff's shift-mode hold at SS | -2.58 ps on 1 endpoint, scan_in[12] to u_core.mcycle[47]/SI | +4.19 ps | +3.77 ps |
| signoff's shift-mode hold at FF | -0.89 ps on 1 endpoint (staged_data crossing) | -6.53 ps on 11 endpoints (staged_data crossing) | -2.60 ps on 6 endpoints (staged_data crossing) |
| signoff's shift-mode setup at SS | -17.12 ps on 62 endpoints (bus inputs) | -2.79 ps on 5 endpoints (bus inputs) | -4.37 ps on 3 endpoints (bus inputs) |
| hold buffers (tree stage, global route) | 66, 706 | 375, 781 | 108, 452 |
| standard-cell area | 8,615.4 um2 | 8,600.3 um2 | 8,613.6 um2 |
| scan wirelength | 27,618.7 um, 7 macro crossings | 27,332.2 um, 6 macro crossings | 27,727.2 um, 6 macro crossings |
| DRC (router), overflow | 0, 0 | 0, 0 | 0, 0 |
| signoff clocks | fail: port skew at SS 89.5 ps (func) and 91.0 ps (shift) against 85 on u_core.mcycle[47], divider flop clock slew 92.7 ps at TT | fail: port skew at SS 86.3 ps (shift) on u_core.u_bus_port.staged_data[10], divider flop clock slew 93.7 ps at TT | fail: port skew at SS 85.7 ps (shift) on u_core.u_bus_port.staged_data[49], divider flop clock slew 94.7 ps at TT |
| signoff electrical, decks | pass, pass | pass, pass | fail (slew over the limit on 57 to 63 pins, worst 373.4 ps at FF against 320), pass |
| chain check, flush | pass; 16 chains, 9,925 flops, 1 latch, 638 cycles | pass; 16 chains, 9,925 flops, no latch, 638 cycles | pass; 16 chains, 9,925 flops, no latch, 638 cycles |
| signoff logic (equiv, rtl, structure, crossings) | pass | pass | pass |

## Against the baseline

The bar table of tools/compare takes judge folders, and only those of baseline seeds 3 and 5 survive. Against them
(`tclsh tools/compare/compare.tcl` with baseline seeds 3 and 5 and the three stitched seeds) every bar is met:

    1   shift hold, fast (ps)             10.68       1.96          7.6 (0 failing)      0 failing  met
    2   shift setup, slow (ps)             98.7      43.96        237.1 (0 failing)      0 failing  met
    4   functional setup (ps)           16.4755     32.879                     32.9       >= -16.4  met
    4   functional hold (ps)             6.0385      7.331                      7.6        >= -1.3  met
    4   cell area (um2)                 8860.86    8.64594          8613.6 (-2.79%)      <= 9038.1  met
    4   scan wirelength (um)            31868.4    426.627        27618.7 (-13.34%)     <= 33461.8  met
    COMPARE PASS: 0 bars missed, 0 inputs missing or unread

Against all five baseline seeds as recorded, with the same rules (the stitched medians; functional slack at least the
baseline median less its spread, area within 2% and scan wirelength within 5% of the baseline median), worked out by
hand:

| bar | baseline, five seeds (median, spread) | stitched | limit | verdict |
|---|---|---|---|---|
| 1. shift hold at FF, scan paths | +9.78 ps, 4.90 ps, 0 failing | median +7.62 ps (+4.73 to +8.37), 0 failing | 0 failing | met |
| 2. shift setup at SS, scan paths | +96.31 ps, 0 failing | median +237.05 ps (+220.67 to +243.96), 0 failing | 0 failing | met |
| 4. functional setup at SS | +21.05 ps, 32.88 ps | median +32.88 ps (+6.90 to +36.23) | at least -11.83 ps | met |
| 4. functional hold at FF | +7.87 ps, 7.41 ps | median +7.62 ps (+4.73 to +8.36) | at least +0.46 ps | met |
| 4. router DRC, overflow | 0, 0 | 0, 0 | 0 | met |
| 4. standard-cell area | 8,847.5 um2 | median 8,613.6 um2 (-2.64%; -2.62 to -2.79%) | at most 9,024.5 um2 | met |
| 4. scan wirelength | 31,756.3 um | median 27,618.7 um (-13.03%; -12.69 to -13.93%) | at most 33,344.1 um | met |

## The scan_in hop at SS on seed 1

Seed 1 is the one layout of either flow at these settings that fails a scan path in signoff. Its shift-mode hold at
SS misses by 2.58 ps from scan_in[12] to u_core.mcycle[47]/SI, the head of chain_12. The scan judge and bar 1 time
hold at FF only, where the same hop passes. Baseline seeds 3 and 5, the two whose signoff reports survive, pass shift hold at SS by 35.25 and 37.02 ps; the
figure was not recorded for seeds 1, 2 and 4.

Chain 12 starts with its nine falling-edge elements, all mcycle flops, since the order rules put a chain's falling run
ahead of its rising run in one clock. A falling head gets no half cycle of hold budget from its port (the
specification's port hop timing), and the mcycle flops sit late on the tree. Refine found none of the chain's
candidates for its head inside the port window and reported the chain end as unfixed (`port_window` in the report's
unfixed section, the only such case over the five seeds). It padded the hop to 53.67 ps of hold at SS and 62.40 ps at
FF at the tree stage. Routed, the head's clock arrives 89.5 ps after the core clock's mean arrival at SS (0.7947 ns
against 0.7052), over signoff's port skew limit of 85 ps, and the hop lost 56 ps at SS, about twice the 26 to 31 ps
that the port margin was derived from. The fix lies in the stitcher, which could give a chain with a falling run a head
from inside the window (moving elements between chains at formation), or pad a head outside the window by the amount
it lies outside. No layout with such a change was built.

## Unchecked

- Stitched seeds 2 and 4 finished global routing and were not routed.
- The baseline's judge folders for seeds 1, 2 and 4 were lost with the machine, so tools/compare ran on seeds 3 and 5
  only, and the five-seed table above was worked out by hand from the recorded figures.
- The staged_data crossing's shift hold at FF and the shift-mode setup on the bus inputs fail in both flows (known
  issues); no bar covers them.
- Stitched seed 5 fails signoff's electrical group on slew (57 to 63 pins over the 320 ps limit, worst 373.4 ps at FF
  on _79309_/B), as baseline seeds 2, 3 and 4 do; the flow's repairs do not run after detailed routing.
- Seed 3's detailed route ran beside a CI run with its own reduced-core router, which is why it took 84 minutes.
