# Run records

Each record says what was run, from which commit, what it showed and what followed.

| record | block | what it decided |
|---|---|---|
| rv64_core/explore_full_900.md | rv64_core full | the period lies well above 900 ps; generated clocks name their master |
| minicore/stitched_seed1.md | minicore | the stitched flow routes and passes the chain check, flush and shift timing; the run CI repeats |
| faults/first_run.md | | F001 was missed, and a report test now catches it |
| rv64_core/baseline_period.md | rv64_core | 800 to 1450 ps all start the repair far short; a half-cycle path from a falling flop into a clock-gate enable set the period; after the RTL fix, the search that froze 1500 ps |
| rv64_core/stitched_full_seed1.md | rv64_core full | both passes run in 78 s and 394 s at full size; refine costs 22.6% of chain length, the largest risk to the wirelength bar |
| minicore/refine_margins.md | minicore | refine at the repair's margins leaves the stock repair 3 buffers on SI pins instead of 84; chains 9% shorter |
| rv64_core/signoff_trial_reduced_2000.md | rv64_core reduced | the first sign-off of rv64_core; what it failed is now mended in the flow or listed |
| rv64_core/refine_budget_reduced.md | rv64_core reduced | each percent of chain length saves 26 to 31 delay cells up to 10%; the default cap is left at 0.02 until both flows are routed |
| rv64_core/frozen_full_start.md | rv64_core full | the five frozen baseline seeds place apart (8.65 um mean) and start the tree-stage repair 180 to 540 ps short; stopped before hold repair |
| rv64_core/stitched_full_freeze_seed1.md | rv64_core full | on the frozen block refine runs in 5.8 minutes with 1 latch and 7,946 delay cells at the 15 ps margin and 2% cap |
| rv64_core/refreeze_1650.md | rv64_core full | 1500 ps cannot close at the tree stage; the full core is frozen again at 1650 ps, with mirroring restored after the tree |
| rv64_core/scan_enable_port_full.md | rv64_core full | 1650 ps closes setup at the tree stage on seed 1 in both flows; the baseline's hold repair stalled on SE pins left on the scan enable port, now buffered before the tree; frozen again |
| rv64_core/compare_reduced_1500_seed1.md | rv64_core reduced | first routed comparison: shift hold and setup, DRC, overflow, area (-2.5%) and scan wirelength (-5.9%) met; functional setup and hold missed, the hold on a bus-to-core scan hop that refine timed in shift mode only; with the cross-clock margin (d1de06d) every figure of the table is ahead of the baseline of the same inputs, and signoff finds a 0.175 ps shift-mode hold miss at SS on a port hop that refine does not time at that corner |
| rv64_core/stitched_full_1650_seed1.md | rv64_core full | the stitched flow at 1650 ps reaches detailed routing on seed 1; global routing's repairs take three hours and pad 777 scan hops again |
| rv64_core/full_1650_tree_stage.md | rv64_core full | through the tree stage on seeds 1 to 3, the stitched layouts are 3.0 to 3.2% smaller than the baseline's and take 1.1 to 1.8 hours against 3.8 to 4.3; the baseline's hold repair takes the scan enable pins last, and on seed 3 leaves them failing in the flow SDC |
| rv64_core/full_1650_global_route.md | rv64_core full | global routing's repairs on seeds 1 to 3: the stitched flow's hold repair pads several hundred scan hops again (715 SI pins of 784 buffers on seed 2), the baseline's a few; every stage database then lost with the machine |
| rv64_core/full_1650_restart.md | rv64_core full | all runs started again; with the cross-clock margin refine finds exactly one cross-clock hop per seed, through the lockup latch, and leaves it at 19.9 to 26.7 ps against 30; refine took 12 to 13 minutes a pass beside nine flows; global routing on seeds 1 to 3 leaves the stitched layouts 2.4 to 2.6% smaller than the baseline's after its hold repair padded 760 to 790 SI pins |
| rv64_core/full_1650_second_restart.md | rv64_core full and reduced | every run started again after a second machine change, with the same figures; a full route costs about 34 CPU hours, nine times the flow's asap7 reference per millimetre of wire; refine's later rounds leave no hop to the stock repair on the full core and every scan_in hop at 45.4 ps or more at both corners |
| rv64_core/full_1650_routed_seed1.md | rv64_core full | the first routed and judged full-size pair: bars 1 to 3 met on seed 1, bar 4 missed by functional hold on the SI pin after the lockup latch (+5.56 ps against the baseline's +9.68 ps); the stitched layout also fails shift-mode hold on 7 functional D pins of the bus-to-core crossing; one router at a time routes the full core in about 75 minutes instead of 5 hours |
| rv64_core/refreeze_1700.md | rv64_core full | the routed baseline misses functional setup at SS at 1650 ps on seeds 1 to 3, so the five-seed median misses; the block is frozen again at 1700 ps and every full-size run starts again |
| rv64_core/full_1700.md | rv64_core full | both flows on the five frozen seeds at 1700 ps: the tree stage in 26 to 40 minutes stitched against 89 to 105 baseline; three cores reached the router, autogroup scheduling starved it, and the out-of-memory killer stopped one route; baseline seeds 1 to 4 routed and all miss functional setup at SS (-11.71 to -44.75 ps); refine's port hops that change clock are padded to the cross-clock margin since f95a4a0 |
| rv64_core/refreeze_1700_margin.md | rv64_core full | the routed baseline's miss does not follow the period, since the global-route repair stops at zero and routing takes 13 to 57 ps; the repairs aim 50 ps above zero, the period stays at 1700 ps, and every full-size run starts again |
| rv64_core/full_1700_margin.md | rv64_core full | the five baseline seeds routed with the setup margin, one at a time, seeds 3 and 5 again from synthesis on a replaced machine: all close functional setup at SS (+0.04 to +32.92 ps, median +21.05 ps) and pass the scan judge, so the period of 1700 ps stands (review row R9); the rerun repeated the tree stage to the last digit; the stock chains run 65 to 740 flops; the stitched runs of 0d01906 reach global routing with the same setup figures as f95a4a0 |
| rv64_core/two_corner_sessions.md | rv64_core full | the stock repairs load both corners, which the sign-off notes say gives a divided clock the slow latency at FF; on one database of each flow the second corner changed no latency and no hold endpoint below the margin, since the flow SDC has no generated clock after the tree |
| rv64_core/ci_reduced_baseline.md | rv64_core reduced | CI takes the reduced core through the baseline flow and checks its stock chains, routing, flush and scan timing; a clean checkout passed in 72 minutes beside a full-size router, so CI misses its 20-minute aim |
| rv64_core/stitched_full_1700_margin.md | rv64_core full | the first stitched layouts of the frozen block, seeds 1, 3 and 5, meet every bar against the five baseline seeds (medians: area -2.64%, scan wirelength -13.03%, 638 shift cycles against 740); stitched seed 1 fails signoff's shift hold at SS by 2.58 ps on a falling chain head outside the port window |
| rv64_core/refreeze_rtl_mends.md | rv64_core full | the RTL mends change five frozen sources, so the block is frozen again with the same period, margin, settings and seeds; the first refreeze was stopped at the tree stage by the port gate's half-cycle path, mended with a rising-edge copy of the release (d1a3ef0) |
| rv64_core/ci_reduced_both_flows.md | rv64_core reduced | CI takes the reduced core through both flows; both pass their checks at d1a3ef0, and the AO22x2 clock muxes leave the divider flop at 63.9 ps, the only clock pin over the limit |
| rv64_core/full_d1a3ef0_seed1.md | rv64_core full | seed 1 of both flows at the freeze of d1a3ef0: bars 1 to 3 met, bar 4 met on hold, DRC, overflow, area (-2.72%) and scan wirelength (-13.25%) and missed on functional setup at SS (+9.76 against +21.81 ps, one seed); the five clock pins over the slew limit named; seeds 2 to 5 not run |
| rv64_core/full_d1a3ef0_seeds2_3.md | rv64_core full | seeds 2 and 3 of both flows at d1a3ef0: bars 1 to 3 met on every seed; on three seeds of each flow bar 4 misses functional setup at SS (median +0.64 against +21.81 ps, spread 20.89) and functional hold by 0.006 ps; the flow SDC's stand-in for the divided clock times core-to-bus setup about 92 ps better than signoff in both flows; seeds 4 and 5 not run |
| rv64_core/full_d1a3ef0_seeds4_5.md | rv64_core full | seeds 4 and 5 at d1a3ef0: stitched seed 4 and baseline seeds 4 and 5 routed and judged, stitched seed 5 stopped after global routing; on baseline seeds 1 to 5 against stitched seeds 1 to 4 bars 1 to 3 and bar 4's setup, DRC, overflow, area (-2.66%) and wirelength (-13.26%) are met and functional hold is missed (+5.66 against +5.91 ps); the baseline median closes setup (+10.24 ps) with two seeds missing by under 5 ps on core-to-bus paths; stitched seed 4 lost at least 68 ps of setup inside the global-route stage after its repair |
| rv64_core/refreeze_release_minstret.md | rv64_core full | minstret writes and a full core period on the core release change three frozen sources, so the block is frozen again (861b1e2) with the same period, margin, settings and seeds; the directed program for minstret writes fails before the mend; stitched seed 5 of d1a3ef0 was lost to a router killed for memory, so that freeze ends at four stitched seeds |
| rv64_core/full_861b1e2_first_runs.md | rv64_core full | first runs of the freeze of 861b1e2: stitched seed 5 routed and judged (bars 1 to 3 pass, functional setup at SS +33.51 ps, release paths +439.5 ps or more); stitched seed 1's router killed for memory at 25.0 GB; the other eight runs kept at or before global routing; a router needs the machine beside at most a judge |
