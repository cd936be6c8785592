# ladysmith-dft

A placement-aware scan stitcher for ASAP7 blocks. It runs inside OpenROAD in two passes. After the full global placement
it forms balanced scan chains ordered by placement and kept clear of the macros. After clock tree synthesis it reorders
each chain against the real leaf clock arrivals, inserts lockup latches only where the skew demands them, and fixes the
remaining shift hold with delay cells, so that the routed block meets shift-mode hold and at-speed shift setup.

The core is C++ (`src/`), loaded into OpenROAD as a Tcl extension and also built as the standalone command `scan_plan`.
The Tcl layer (`tcl/`) reads the database and the timer, writes a scan problem, runs the core and applies the scan plan.
doc/specification.rst gives the commands, the file formats and the timing model, and doc/design_review.rst the review
findings with the tests that cover them.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It builds the core, runs the unit tests and the hand cases under CTest, the reduced rv64_core's RTL tests (the smoke
test in Verilator and in four-state Icarus, the directed programs, a random power-up and a reset while a read waits),
the self-tests of the flush, wirelength, timing and bar-table judges, the check of rv64_core's frozen inputs, the
planted faults, and, beside all of these, three flows. It takes the stitched minicore through ORFS to routing and checks
its chains, flushes them and times its scan paths. It takes the reduced rv64_core through the baseline flow (`make
baseline-reduced SEED=1`) to routing, checks the stock chains as routed against execute_dft_plan's report, the router's
violation count and the global-route overflow, flushes the chains and times its scan paths in shift mode. And it takes
the reduced rv64_core through the stitched flow (`make stitched-reduced SEED=1`) to routing, checks its chains against
the stitcher's SCANDEF with `check_scan_chains`, flushes them and times its scan paths in shift mode
(tests/ci/reduced_checks.sh). The two reduced flows set CI's time (known issues, "CI time").
It ends with a line `ci: N passed, M failed`. Every test runs with `TMPDIR` in the build folder (build/core/tmp
under CTest, build/ci/tmp for the rest of the test command), emptied at the start of each run, so the work folders
that failed commands keep stay there. It needs the tools of this machine: OpenROAD, Yosys, Verilator, Icarus, ORFS in `$FLOW_HOME` and its ASAP7
platform.

| target | what it does |
|---|---|
| `make core` | builds `scan_plan` and `libladysmith.so` into build/core |
| `make unit`, `make hand` | the unit tests or the hand cases alone |
| `make smoke-rtl`, `make smoke-rtl-reduced` | the rv64_core smoke test on RTL |
| `make baseline-full SEED=n`, `make stitched-full SEED=n` | a full-size rv64_core flow (outside CI) |
| `make baseline-reduced`, `make stitched-reduced` | the reduced rv64_core flow (CI runs both on seed 1) |
| `make judge-rv64_core FLOW=... SEED=...` | signoff, scan timing and wirelength of one full-size run |
| `make chains-rv64_core FLOW=stitched SEED=...` | chain check and flush of one routed stitched run |
| `make logic-rv64_core FLOW=... SEED=...` | signoff's equiv, rtl, structure and crossings of one routed run |
| `make compare-rv64_core` | the bar table over the seeds of both flows |
| `make -j 4 release` | both full-size flows on every frozen seed, each judged, the stitched chains checked and flushed, both flows' logic signed off, then the bar table; detailed routing runs one flow at a time |

## Using it in a flow

    source tcl/ladysmith.tcl
    form_scan_chains -chains 16 -scan_in $scan_in -scan_out $scan_out -scan_enable scan_en \
        -shift_sdc shift.sdc -segments segments.txt -exclude u_clk_div.u_flop \
        -change_list form.tcl -report form.rpt -scandef form.def
    ...
    refine_scan_chains -shift_sdc shift.sdc -func_sdc func.sdc -period 1650 -hold_margin 15 -setup_margin 0 \
        -change_list refine.tcl -report refine.rpt -scandef cts.def

flow/stitch_stitched.tcl and flow/refine_stitched.tcl show both passes in ORFS hooks. The corners come from `SLOW_LIB_FILES`
and `FAST_LIB_FILES`, which ORFS sets.

## Status

rv64_core is frozen at 1700 ps at full size with seeds 1 to 5, and its setup repairs aim 50 ps above zero
(`tests/cases/rv64_core/frozen.sha256`, checked in CI). The present freeze, 861b1e2, mends minstret writes and gives
the core release a full core period on every path, with the same period, margin, settings and seeds
(runs/rv64_core/refreeze_release_minstret.md). Its ten full-size runs were started from synthesis on 2026-12-25 at
9d358f6 (runs/rv64_core/full_861b1e2_first_runs.md). Only stitched seed 5 is routed and judged so far: bars 1 to 3
pass on it (shift hold at FF +5.59 ps with 0 failing scan endpoints, shift setup at SS +240.83 ps, chain check and
flush pass), signoff's slack group passes with functional setup at SS at +33.51 ps, and the release paths have
+439.5 ps or more at SS; it fails signoff's clocks check (two clock pins over the slew limit, port skew 86.8 ps
against 85) and its electrical check at FF. Stitched seed 1's router was killed for memory, the other eight runs
stopped at or before the end of global routing, and no comparison with the baseline exists at this freeze, so every
bar is open for it. The figures below are those of the previous freeze. That freeze, d1a3ef0, follows RTL mends (d9f7c50 and
fc2d723: the bus bridge's reset and the port gate, the instruction behind a MEM redirect, a stale ITLB fill, R and W checks, ebreak, mscratch, minstret,
misaligned jump targets, non-canonical addresses, and AO22x2 clock muxes) with the same period, margin, settings and
seeds (runs/rv64_core/refreeze_rtl_mends.md). At this freeze, seed 1 of both flows was run from synthesis, routed
and judged on 2026-12-25 at 9e30de1 (runs/rv64_core/full_d1a3ef0_seed1.md), seeds 2 and 3 of both flows the same
day at 0751931 (runs/rv64_core/full_d1a3ef0_seeds2_3.md), and seeds 4 and 5 of both flows from synthesis at c0290ea,
of which stitched seed 4 and baseline seeds 4 and 5 were routed and judged and stitched seed 5 stopped after global
routing (runs/rv64_core/full_d1a3ef0_seeds4_5.md); the stitcher, flow and frozen inputs of these commits are those of
d1a3ef0. Stitched seed 5 of d1a3ef0 was never routed: its router was killed for memory, and the new freeze's run then
emptied its folder (runs/rv64_core/refreeze_release_minstret.md), so that freeze ends at four stitched seeds. The first column of the table below is tools/compare on baseline seeds 1 to 5 against stitched seeds 1 to 4,
which is not the release comparison (five seeds of each flow), still open. Bars 1, 2 and 3 are met on every stitched
seed. Bar 4 is met on functional setup at SS (stitched median -3.02 ps against the baseline's +10.24 ps less its
spread of 36.01 ps), DRC, overflow, cell area (-2.66%) and scan wirelength (-13.26%), and missed on functional hold at
FF (stitched median +5.66 ps against +5.91 ps). The period rule of review row R9 holds: the five baseline seeds close
functional setup at SS with a median of +10.24 ps (+21.81, +10.24, +31.13, -3.49 and -4.88 ps), though two of them
miss by under 5 ps. Those two misses and stitched seed 2's lie on core-to-bus paths from the core release, which the
flow SDC's model of the divided clock times 56 to 94 ps better than signoff does; stitched seed 4 misses by 22.80 ps
after losing at least 68 ps inside the global-route stage after its setup repair (known issues). Every layout fails
signoff's clocks check (clock-pin slew at TT); every one but baseline seeds 1 to 3 and stitched seed 1 its slack group,
stitched seed 2 port skew, and all but stitched seed 2 and baseline seeds 2 and 3 its electrical check, as the known
issues say. The other
columns belong to the earlier RTL (freeze 55d2cea) and are kept as the record of what the stitcher gave on it. Earlier
still, the block was frozen at 1500 ps (03c7031), which could not close at the tree stage, then at 1650 ps (0f221df,
runs/rv64_core/refreeze_1650.md), then at 1700 ps with the repairs aiming at zero (bbd0fe6,
runs/rv64_core/refreeze_1700.md). At both of the last two, the routed baseline missed functional setup at SS on every
seed routed, because the global-route repair stops at zero and detailed routing takes 13 to 57 ps from the paths it
repaired. The reduced configuration runs at 1500 ps.

On the earlier RTL, all ten full-size runs were started again at 55d2cea on 2026-12-23. The five baseline seeds are routed, judged and
recorded (runs/rv64_core/full_1700_margin.md). All five close functional setup at SS (+0.04 to +32.92 ps, median
+21.05 ps), so the period rule of review row R9 is met at 1700 ps with the margin, at the second attempt, and all five
pass the scan judge with router DRC 0, overflow 0, the decks and the logic group passing.

Stitched seeds 1, 3 and 5 (stitcher of 0d01906) were routed and judged on 2026-12-24, the first stitched layouts of
the frozen block (runs/rv64_core/stitched_full_1700_margin.md); seeds 2 and 4 stopped after global routing, so the
release comparison of five seeds of each flow is not complete. The first
column below compares their medians with those of all five baseline seeds, from the figures recorded for each, since
the judge folders of baseline seeds 1, 2 and 4 went with a replaced machine (tools/compare, run on baseline seeds 3
and 5, agrees). Every bar is met, but stitched seed 1 fails signoff's shift-mode hold at SS on one scan path, the
scan_in[12] port hop, by 2.58 ps, which bar 1 (FF only) does not see and which baseline seeds 3 and 5 pass by 35 ps
or more (known issues, "falling chain heads"). They were judged with the judges of 2fe8239, which no later commit
changes.

The 1650 ps column comes from seed 1 of both flows, routed and judged on 2026-12-22 with the stitcher of be4868e
(runs/rv64_core/full_1650_routed_seed1.md), against baseline seeds 1 to 3, before the refreeze. The reduced figures
come from the stitcher of be4868e (runs/rv64_core/compare_reduced_1500_seed1.md, "With the later rounds"). The
column at 1700 ps without the margin (stitched seed 2 of bbd0fe6) is in runs/rv64_core/full_1700.md.

| bar | full core at d1a3ef0 (1700 ps with the margin), baseline seeds 1 to 5 against stitched seeds 1 to 4, medians (tools/compare) | earlier RTL (55d2cea): full core at 1700 ps with the margin, stitched seeds 1, 3 and 5 against baseline seeds 1 to 5 | earlier RTL: full core at 1650 ps, seed 1 | earlier RTL: reduced core at 1500 ps |
|---|---|---|---|---|
| 1. shift hold at the fast corner, scan paths | met: median +6.53 ps (+5.0 to +7.2), 0 failing scan endpoints on each stitched seed (10,114 or 10,115), baseline median +11.23 ps (+10.61 to +12.67) | met: median +7.62 ps (+4.73 to +8.37), 0 failing scan endpoints on each seed (9,941 or 9,942), baseline median +9.78 ps (+7.13 to +12.03) | met: +7.70 ps, 0 of 9,942 failing (1 latch D), baseline seeds 1 to 3 +10.98, +9.66 and +3.51 ps | met: +12.49 ps, 0 of 2,282 failing |
| 2. shift setup at the slow corner, functional period | met: median +249.28 ps (+247.31 to +256.61), 0 failing, baseline median +91.27 ps (+61.48 to +104.9) | met: median +237.05 ps (+220.67 to +243.96), 0 failing, baseline median +96.31 ps | met: +183.72 ps, baseline +81.26 ps | met: +256.35 ps |
| 3. every flop chained, balance, SCANDEF, flush, equivalence | met on all four stitched seeds: chain check and flush pass (16 chains of 631 and 632 flops, 10,098 flops, 649 flush cycles, 1 latch on seeds 1 and 3, none on seeds 2 and 4; the longest stock chain has 753 flops); signoff's equiv, rtl, structure and crossings pass on all nine layouts | met on all three: chain check and flush pass (16 chains of 620 and 621 flops, 638 cycles against the baseline's 740, 1 latch on seed 1, none on seeds 3 and 5); signoff's equiv, rtl, structure and crossings pass | met: 1 lockup latch, 638 cycles; equiv, rtl, structure (the latch listed) and crossings pass | all pass but structure, which failed because that seed has no latch for its allow entry to match; since 2010ab5 the entry is included only for a layout with a latch, and the reduced core has not been judged again |
| 4. functional timing, DRC, overflow, area 2%, scan wirelength 5% against the baseline | missed on functional hold at FF, +5.66 ps (+2.50 to +7.20) against +10.81 ps (spread 4.89 ps, so at least +5.91 ps); met on functional setup at SS, -3.02 ps (-22.80 to +9.76) against +10.24 ps (spread 36.01 ps, two baseline seeds at -3.49 and -4.88 ps), DRC 0 and overflow 0 on every seed, cell area -2.66% (8,749.4 against 8,988.7 um2) and scan wirelength -13.26% (27,783.9 against 32,031.7 um); stitched seed 5 not routed | met, medians against medians with the baseline's spread as the tolerance: DRC 0 and overflow 0 on every seed, functional setup at SS +32.88 ps (+6.90 to +36.23) against +21.05 ps (spread 32.88 ps), functional hold at FF +7.62 ps (+4.73 to +8.36) against +7.87 ps (spread 7.41 ps), cell area -2.64% (-2.62 to -2.79%), scan wirelength -13.03% (-12.69 to -13.93%) | met against baseline seeds 1 to 3 (medians, their spread as noise): functional hold +5.56 ps against +9.66 ps (spread 6.18 ps), functional setup -2.82 ps against -33.94 ps, cell area -2.82%, scan wirelength -12.88%; missed on functional hold against seeds 1 and 2 alone (+9.68, +9.66 ps), on the SI pin after the lockup latch, which lost 28.8 ps to routing | every figure met |

Signoff fails other figures that no bar covers, each in the known issues. On the earlier RTL at 1700 ps with the margin these
were, in both flows, shift-mode hold at FF on the functional D pins of the bus-to-core crossing (stitched seeds 1, 3 and 5 by
0.89 to 6.53 ps on 1 to 11 pins, baseline seeds 1 to 4 by 0.02 to 3.83 ps), shift-mode setup on the bus inputs, port
skew at SS (all three stitched seeds, baseline seeds 2 and 5) and the divider flop's clock slew. Slew over the Liberty
limit fails baseline seeds 2, 3 and 4 and stitched seed 5, and passes stitched seeds 1 and 3.

Detailed routing of the full core takes about 73 minutes with one router on the machine and the others held back
(runs/rv64_core/full_1700.md), and more than four times as long with two. `make baseline-full SEED=n` and `make
stitched-full SEED=n STITCHER_REV=commit` resume each run where it stopped. The machine that holds the stage databases
has been replaced five times, and each time every run started again from synthesis
(runs/rv64_core/full_1650_second_restart.md, runs/rv64_core/full_1700_margin.md, runs/rv64_core/full_d1a3ef0_seed1.md).

Since be4868e refine's later rounds time every hop's hold at both corners and pad to both, pad scan_in hops to a port
hold margin 30 ps above the hold margin, repeat up to round 4 on new timing, and time and pad the stage into a lockup
latch (review rows S7 to S10). On the full core, seed 1, the pass ran three rounds in 377 s, placed 7,892 delay
cells, left no hop to the stock repair, and lifted the latch's D pin from 14.6 to 26.7 ps of hold at FF with one cell.
After routing, the scan_in hops kept at least 31.28 ps at FF and the latch's D pin 25.97 ps.

## Known issues

| item | status and reason |
|---|---|
| period | frozen at 1700 ps with the setup repairs aiming 50 ps above zero (runs/rv64_core/refreeze_1700_margin.md). At 1650 ps the routed baseline missed functional setup at SS on seeds 1 to 3 by 57.95, 20.36 and 33.94 ps, and the period moved to 1700 ps, the median shortfall rounded up on the 50 ps grid (runs/rv64_core/refreeze_1700.md). At 1700 ps seeds 1 to 4 missed by 13.18, 31.29, 44.75 and 11.71 ps: seed 1 gained 45 ps and seeds 2 and 3 lost 11 ps each. The global-route repair ends within 3 ps of zero on every seed at either period, and detailed routing then takes 13 to 57 ps from the repaired paths, so a longer period alone does not close it. With the margin the repair ends 36 to 56 ps above zero and all five routed seeds close functional setup at SS, by +0.04 to +32.92 ps (median +21.05 ps, runs/rv64_core/full_1700_margin.md); routing took up to 50.8 ps (seed 5), so two seeds close by less than a picosecond. This was the second attempt at the period rule. At d1a3ef0 (RTL mends) baseline seeds 1 to 3 close functional setup at SS by +21.81, +10.24 and +31.13 ps (runs/rv64_core/full_d1a3ef0_seeds2_3.md); seeds 4 and 5 miss by 3.49 and 4.88 ps (runs/rv64_core/full_d1a3ef0_seeds4_5.md), so the five-seed median is +10.24 ps and the period stands by the rule; both misses are core-to-bus paths from the core release that the flow SDC times 56 to 61 ps better than signoff ("divided clock in the flow SDC") |
| full-size runs | a full-size run takes longer than a working session, and runs resume stage by stage from their kept databases. Detailed routing of the full core takes about 75 minutes and 13 CPU hours with one router on the machine, against 5.2 hours and 34 CPU hours with two routers at seven threads each, so the full-size targets take a lock (build/flow/detailed_route.lock) from detailed routing on, and one run routes at a time (runs/rv64_core/full_1650_routed_seed1.md). A router beside nine flows of about 3 GB each was killed for memory at its 23.5 GB peak, and the kernel's autogroup scheduling gives each session an equal share whatever the nice values, so runs started in sessions of their own must have their /proc/PID/autogroup nice set for the router to get the machine (runs/rv64_core/full_1700.md); `make -j 4 release` runs in one session. The machine that holds the stage databases has been replaced five times, and each time every run started again from synthesis. Rerun from synthesis with seven cores, baseline seeds 3 and 5 repeated their tree-stage figures to the last digit in 57 to 62 minutes (against 1 h 49 min to 2 h 05 min beside nine flows), and seed 3 its global-route figure; seed 5's global-route repair ended at +50.85 ps where the earlier run ended at +43.03 ps, which was not looked into. Two runs started together from separate make commands collided on the run-time Liberty copies until d1622bc. On 2026-12-25 two routers of the full core were killed for memory at 22.3 and 25.0 GB resident, each beside three or four flows in their tree and global-route stages and a judge or CI's two reduced routers (runs/rv64_core/refreeze_release_minstret.md, runs/rv64_core/full_861b1e2_first_runs.md); the router's peak reached 23.7 to 25.0 GB at 861b1e2, against 22.2 to 22.4 GB before, so a router needs the machine to itself beside at most a judge |
| functional hold on scan hops | signoff times an SI pin's hold in the functional mode too, where a hop from the bus domain into the core sees the divided clock up to 112 ps ahead of a gated core leaf. Since 05a9281 refine pads to the worse of the two modes (`-func_sdc`), and since d1de06d it pads the functional paths that change clock to `-cross_clock_hold_margin` (30 ps in every layout built so far, and 45 ps by default in the present stitcher). On the routed reduced core that hop went from +3.2 ps to +16.1 ps, having lost 15.6 ps to routing from the 31.7 ps it had after the tree stage, so 15 ps above the hold margin only just covers it. On the full core, seeds 1 to 3, the one such hop passes the lockup latch and ended round two at 23.7, 26.7 and 19.9 ps, short of 30 because of the stacked delay cells below, and was left to the stock repair. Since be4868e the later rounds take it to 34.4 ps at FF and 136.1 ps at SS on seed 1. On the routed full core, seed 1, that hop (the SI pin after the lockup latch, ladysmith_lockup_0/Q to u_core.u_regfile.g_reg[27].value[10]/SI) kept +5.56 ps of functional hold at FF, having lost 28.8 ps to routing, so the 30 ps margin derived from the reduced core's 15.6 ps loss was barely enough, and bar 4 counts it as a miss against the baseline's worst functional hold of +9.68 ps. Timing that hop at the tree stage and on the extracted layout showed both the placement and the global-route estimates putting the bus clock's path through the divider and the bus mux about 43 ps later than extraction, and the core leaf about 20 ps later (runs/rv64_core/full_1650_routed_seed1.md). The default cross-clock margin is therefore 30 ps above the hold margin, as the port margin is. With it (stitcher of 32fd571) refine took that hop to 49.3 ps at FF at the tree stage of the full core, seed 1, with one cell more than before; that run was in global routing at the stop and no layout with it is routed |
| scan_out hops in the functional mode | the functional SDC times every scan_out port against the core clock's mean arrival, so a chain that ends on a bus-domain flop has a cross-clock hop at its scan_out port. Refine left port paths out of its cross-clock holds until f95a4a0: on stitched seed 2 at 1700 ps (bbd0fe6) chain 12 ends on u_bus_bridge.bus_req_wstrb[5], refine timed that hop at 24.1 ps at FF, and signoff's functional output hold to scan_out[12] was +1.20 ps, which sets bar 4's functional hold figure against the baseline's +7.90 ps (runs/rv64_core/full_1700.md). Since f95a4a0 such a port hop is padded to the cross-clock margin (review row S13); no routed layout at that commit has been judged yet. Until 852aa2b a hop that could not reach its cross-clock target got no cells at all, even where cells would bring it to the hold margin (two_trees hand case: scan_in[1] stayed at its round-one -28.1 ps at FF). Since then such a hop, port hop or not, lowers its hold and cross-clock targets together toward the hold margin and gets the cells for the highest pair it can reach (review row S14); in the two_trees runs whose cross margin it cannot reach, scan_in[1] now ends at +31.7 ps at FF and +42.5 ps at SS (hand tests at b6d2414), still unfixed as timed_hold and left to the stock repair for the rest. No full-size layout has been built with it; on the full core, stitched seed 2 at 1c4c164, all four cross-clock hops (two of them port hops) ended above the margin at both corners |
| falling chain heads | the order rules put a chain's falling run at its head, and a falling head gets no half cycle of hold budget from its scan_in port. On the full core at 1700 ps, stitched seed 1, chain_12 begins with nine falling mcycle flops, all late on the tree, so refine found no head inside the port window and reported the chain end as unfixed (port_window), having padded the hop to 53.67 ps of hold at SS at the tree stage. Routed, the head's clock arrives 89.5 ps after the core clock's mean at SS, over signoff's port skew limit of 85 ps, and signoff's shift-mode hold at SS misses by 2.58 ps on scan_in[12] to u_core.mcycle[47]/SI; the hop lost 56 ps to routing, about twice what the port margin was derived from. Bar 1 and the scan judge time hold at FF, where the hop passes. Baseline seeds 3 and 5 pass shift hold at SS by 35.25 and 37.02 ps (not recorded for seeds 1, 2 and 4). Stitched seeds 3 and 5 have no unfixed chain end and pass shift hold at SS. A fix in the stitcher (a head from inside the window taken at formation, or padding by the distance outside it) was not built (runs/rv64_core/stitched_full_1700_margin.md). At d1a3ef0, stitched seed 1 has no unfixed chain end and passes shift hold at SS by +28.93 ps; stitched seed 2 has two (chain_11 and chain_13, port_window) and still passes shift hold at SS by +32.47 ps and the scan judge at FF, and seed 3 has none and passes by +23.75 ps (runs/rv64_core/full_d1a3ef0_seeds2_3.md); seeds 4 and 5 have not been run |
| bus-to-core crossing hold in shift mode | the stitched full core at 1650 ps, seed 1, fails signoff's shift-mode hold at FF by up to 5.84 ps on 7 functional D pins, u_core.u_bus_port.staged_data[n]/D from u_bus_bridge.response_data[n], a crossing of falling-edge flops that the shift mode times with both domains on scan_clk. No scan path is involved, but in test mode both trees run on scan_clk, so response_data_fall launches into staged_data on the same falling edge, and in every capture pulse (test_mode 1, scan_en 0) that D pin is what staged_data captures. Neither func.sdc (test_mode 0) nor shift.sdc (scan_en 1) times that capture cycle, and the shift-mode hold miss at FF is the same race, so a capture pattern that changes response_data_fall can capture the new word into staged_data at the fast corner. Those flops must be masked in patterns while the miss stands. Read over all nine 1650 ps tree-stage databases, the crossing stands near the 15 ps hold margin in both flows (worst pin at global routing +4.2 to +33.4 ps in the baseline, +12.3 to +14.4 ps in the stitched flow), and routed baseline seed 3 passed on it by only +0.918 ps. Stitched seed 1 is the one run whose bus tree leveling (the shared tree-stage hook) tapped the bus registers' shift-mode clock ahead of the divided clock, by 12.6 ps where the others are 8.6 to 12.3 ps behind it, so its launch comes about 22 ps earlier (runs/rv64_core/full_1650_routed_seed1.md, "The staged_data crossing on every seed"). The stock repairs time the flow SDC, where the crossing runs between the divided and the core clock, and not the shift mode, so neither flow pads it. The stitcher pads SI pins only; the leveling and the repair margin are flow settings frozen with the block, and the crossing can fail in either flow on a seed whose tap falls early. At d1a3ef0, seed 1, both flows pass signoff's shift-mode hold at FF (stitched +7.20 ps, baseline +6.38 ps, neither on the crossing); on stitched seed 3 the crossing is the worst shift-mode hold at FF and passes by +3.27 ps (response_data[34] to staged_data[34]/D), and stitched seed 2 and baseline seed 2 pass at FF by +6.33 and +11.23 ps on other paths (runs/rv64_core/full_d1a3ef0_seeds2_3.md); seeds 4 and 5 have not been run |
| slew after routing | signoff's electrical group fails both full-size layouts, seed 1, on slew over the Liberty limit of 320 ps: 188 pins in the baseline (worst 490 ps, on cloned drivers) and 41 in the stitched layout (worst 350 ps, net8556 with 95 sinks behind a BUFx8 from global placement's buffering). The flow's repairs run on estimated parasitics and do not run after detailed routing; the flow settings are frozen with the block. At d1a3ef0, seed 1, the baseline has 30 pins over at SS (worst 354.5 ps) and the stitched layout 20 (worst 332.4 ps), in both on net7740, which a BUFx5 from placement's buffering drives with 51 loads (runs/rv64_core/full_d1a3ef0_seed1.md). Stitched and baseline seed 2 pass the electrical check; stitched seed 3 fails it on 6 pins at SS (worst 321.4 ps), the SE pins of predictor clock gates on net9085, a BUFx8 from placement's buffering with 69 loads (runs/rv64_core/full_d1a3ef0_seeds2_3.md) |
| clock slew at the registers | signoff's clocks check limits clock-pin slew to 60 ps at TT, with one item for each mode (slew/func/TT) that names only the worst pin, so an open row cannot be narrowed to one pin. On the full core at 1700 ps on the earlier RTL, the divider flop's clock pin (u_clk_div.u_flop/CLK) read 72.1 to 100.0 ps on baseline seeds 1 to 5 and 92.7 to 94.7 ps on stitched seeds 1, 3 and 5, and ten clock pins were over the limit on baseline seeds 1 and 3 and seven on seed 2. Those other pins were not named in the records of that RTL. The check therefore fails on the full core, and signoff/pending holds it open on the reduced core only, where the divider flop read 60.8 ps (stitched) and 61.3 ps (baseline) at 1500 ps, seed 1. The root and bus clock muxes are AO22x2 since d9f7c50, a repair attempt that did not repair it: on the stitched reduced layout of d1a3ef0 from CI, seed 1, the divider flop reads 63.9 ps, the only one of 2,424 clock pins over the limit (signoff run --only clocks, runs/rv64_core/ci_reduced_both_flows.md). On the full core at d1a3ef0, seed 1 (runs/rv64_core/full_d1a3ef0_seed1.md, pins read from the `register` rows of signoff's timing facts at TT), the stitched layout has 5 of 10,100 register clock pins over: u_clk_div.u_flop/CLK 79.65 ps, u_core.refill_line[26] 71.79 ps, u_core.refill_line[17] 69.18 ps, u_core.refill_line[24] 63.18 ps and u_core.u_icache.bank_q 60.79 ps; the baseline only the divider flop, at 74.94 ps. The four core register pins of stitched seed 1 share one leaf (BUFx24, 22 loads) to which the tree builder also gave two SRAM clock pins, one of them about 29 um away; on the baseline the same flops sit on a leaf that reaches only one SRAM, beside it. On seeds 2 and 3 (runs/rv64_core/full_d1a3ef0_seeds2_3.md) the divider flop is the only pin over on stitched seed 2 (77.55 ps) and seed 3 (76.64 ps), and baseline seed 2 has it (79.24 ps) and u_core.u_dcache.lru_bits[50] (65.36 ps). On seeds 4 and 5 (runs/rv64_core/full_d1a3ef0_seeds4_5.md) stitched seed 4 has 13 pins over (the divider flop at 72.71 ps and twelve icache valid_bits and lru_bits flops, up to 92.12 ps, eleven on one leaf that also clocks two icache data SRAMs), baseline seed 4 only the divider flop (70.32 ps), and baseline seed 5 the divider flop (73.99 ps) and twelve refill_line and bank_q flops (up to 66.39 ps) on a leaf that also clocks an icache data and a tag SRAM: leaves shared between flops and SRAM clock pins, in both flows. At 861b1e2 stitched seed 5 has 2 of 10,102 pins over: u_core.u_dtlb.valid[1] at 68.62 ps, whose leaf was not looked at, and the divider flop at 65.53 ps (runs/rv64_core/full_861b1e2_first_runs.md). None of them was repaired |
| functional setup behind refine | on the reduced core, seed 1, the stitched layout missed functional setup by 14.8 ps before refine read the functional SDC; the layout with it passed at +12.8 ps, and the baseline of the same inputs missed by 0.5 ps (runs/rv64_core/compare_reduced_1500_seed1.md). One seed cannot tell noise from the cost of legalizing about 1,360 delay cells among the logic |
| functional setup and hold at d1a3ef0 | on seeds 1 to 3 at d1a3ef0 the stitched layouts close functional setup at SS by +9.76, -6.68 and +0.64 ps and the baselines by +21.81, +10.24 and +31.13 ps, so tools/compare counts bar 4's functional setup as missed on the three seeds (runs/rv64_core/full_d1a3ef0_seeds2_3.md). On seed 1 the worst paths of both layouts start at one mem_result flop (runs/rv64_core/full_d1a3ef0_seed1.md), and why routing took more from that cone on the stitched layout was not looked into; on seeds 2 and 3 they lie on the core release's fan-out (see "core release fan-out" and "divided clock in the flow SDC"). Functional hold at FF is missed by 0.006 ps on the same three seeds: +7.20, +6.33 and +5.00 ps against +6.38, +11.23 and +11.27 ps, each stitched worst on an SI pin that refine and the global-route hold repair had left at 15 ps or more. Seeds 4 and 5 (runs/rv64_core/full_d1a3ef0_seeds4_5.md): stitched seed 4 closes functional setup at SS by -22.80 ps (see "setup lost after the global-route repair") and functional hold at FF by +2.50 ps on an SRAM address pin; baseline seeds 4 and 5 by -3.49 and -4.88 ps and +10.74 and +10.81 ps. Against the five baseline seeds, tools/compare on stitched seeds 1 to 4 meets functional setup (median -3.02 against +10.24 ps less 36.01) and misses functional hold (+5.66 against +5.91 ps). Stitched seed 5 was not routed, so the release comparison of five seeds of each flow is open |
| divided clock in the flow SDC | after the tree the flow SDC stands a port clock on clk_core, through the level chain's tap and the bus mux's bypass input, for the divided bus clock, and the tree stage's leveling (flow/post_cts.tcl) matches that tap to the divider output on the rising edge at the slow corner with placement parasitics. Timed on the same routed, extracted layouts with the flow SDC and with signoff's func SDC (SS Liberty alone, signoff's final.odb and SS.spef), the falling-edge bus register u_bus_bridge.response_valid_fall/D reads 92.6, 93.5 and 91.9 ps better in the flow SDC (stitched seeds 2 and 3, baseline seed 2 at d1a3ef0) and the bus clock gate's enable 55.3 to 56.5 ps better: the stand-in reaches the falling-edge bus registers about 63 ps later than the divided clock does at SS, and its trunk shared with the core launch earns 47 ps of reconvergence credit against 9 ps. So neither flow's repairs see core-to-bus setup at SS as signoff does, and stitched seed 2 misses functional setup at SS on that register by 6.68 ps while the flow read it at +85.92 ps (runs/rv64_core/full_d1a3ef0_seeds2_3.md, "Where the functional setup misses come from"). On baseline seed 5 the same model error reads 61.0 ps on a rising-edge bus register (u_bus_bridge.bus_req_wstrb[3]/D, +56.15 ps in the flow SDC, -4.88 ps in signoff: capture 40.5 ps later, reconvergence credit 37.5 against 9.0 ps), and baseline seed 4 misses by 3.49 ps at the bus clock gate's enable (runs/rv64_core/full_d1a3ef0_seeds4_5.md). The flow SDC and the leveling are frozen with the block; matching the falling edge as well, or timing the bus registers through the divider in a session of one corner, would change both flows' repairs and needs a new freeze; the freeze of 861b1e2 was made for two RTL mends alone and keeps both |
| core release fan-out | at d1a3ef0 the core release left u_reset_seq.count[2], a falling-edge flop, and reached registers with a synchronous reset across the core and the bus bridge through a buffer tree from placement's repairs, with half a core period. On stitched seeds 2 and 3 at d1a3ef0 its paths were the worst functional setup at SS: -6.68 ps into u_bus_bridge.response_valid_fall/D on seed 2 (see "divided clock in the flow SDC") and +0.64 ps into u_core.u_predictor.bht[380][0]/D on seed 3, which failed signoff's shift-mode setup at SS on 6 such endpoints by 1.33 ps at worst; baseline seeds 4 and 5 missed functional setup at SS on it into the bus bridge (-3.49 and -4.88 ps). Since 861b1e2 a rising-edge copy resets every rising-edge register, and only the falling-edge mcycle and staged_toggle take the falling-edge release, so every release path has a full core period. On stitched seed 5 at 861b1e2 the release paths have +439.52 ps or more at SS (+878.40 ps into the core, +1,000.12 ps into the bridge, runs/rv64_core/full_861b1e2_first_runs.md); no baseline layout of that freeze is routed yet |
| setup lost after the global-route repair | the global-route stage repairs setup, then hold, then legalizes and reroutes the changed nets incrementally, and does not time setup again. On stitched seed 4 at d1a3ef0 the worst path (u_core.mem_rd[1] to u_core.u_predictor.ras[4][27]/D) reads -17.96 ps on that stage's own database with global-route parasitics, where its setup repair ended at +50.09 ps, and -22.80 ps routed in signoff: 172 ps of it is one stage on net6992 (a BUFx10 from placement's repairs with 74 loads), 61 ps with placement parasitics. On stitched seed 3 at least 21 ps went the same way. The stitched flow's global-route hold repair inserts 617 to 751 buffers on four of its five seeds against 133 to 168 in the baseline ("scan hops padded again at global routing"); that the incremental reroute after it lengthened net6992 is the likeliest cause and was not shown (runs/rv64_core/full_d1a3ef0_seeds4_5.md). Timing setup again after the hold repair changes the frozen flow; the freeze of 861b1e2 was made for two RTL mends alone and keeps the flow as it was, so it was not done |
| compare's seed note | tools/compare prints its note that the release comparison takes five seeds of each flow only when the baseline has fewer than five: run on baseline seeds 1 to 5 against stitched seeds 1 to 4 at d1a3ef0 it printed none (runs/rv64_core/full_d1a3ef0_seeds4_5.md). Found by reading its output and code; not mended |
| port skew at the bus port | signoff's clocks check fails stitched seed 2 at d1a3ef0 on port skew at SS: u_core.u_bus_port.staged_data[11], a falling-edge core register on a functional port path, arrives 90.0 ps (func) and 91.9 ps (shift) after its clock's mean against 85 ps. It is no chain end; on the earlier RTL stitched seeds 3 and 5 failed the same way on staged_data registers (86.3 and 85.7 ps). Stitched seeds 1 and 3 and baseline seeds 1 and 2 pass (runs/rv64_core/full_d1a3ef0_seeds2_3.md). At 861b1e2 stitched seed 5 fails the same way on u_core.u_bus_port.staged_data[17], 86.8 ps in shift mode at SS (runs/rv64_core/full_861b1e2_first_runs.md) |
| shift-mode setup on bus inputs | in both flows the shift SDC times bus_resp_valid and bus_resp_data at speed into the falling-edge response registers, which fail by 56 to 59 ps on the reduced core; they capture nothing while scan_en is high, and no scan path is involved. The constraints are frozen with the block. At d1a3ef0, seed 1, both flows pass them at SS (stitched +8.68 ps, baseline +13.93 ps on bus_resp_valid to u_bus_bridge.response_data[5]/D), and stitched seed 2 by +9.15 ps. Stitched seed 3 fails signoff's shift-mode setup at SS elsewhere, by 1.33 ps on the core release's fan-out (known issue "core release fan-out") |
| baseline scan enable | with the scan enable port behind its buffer (d0fe50b), the full baseline's tree-stage hold repair finished at +15.0 ps on seeds 1 and 2, and on seed 3 it gave up (RSZ-0064) with the predictor's SE pins at -86.6 ps, which neither judged mode times. It keeps a few SE pins of the predictor at their starting slack (-90.3 ps on seed 2) until the end, because it takes every endpoint below its margin first, so its progress lines look stalled for hours (runs/rv64_core/full_1650_tree_stage.md). At d1a3ef0, seed 1, it gave up (RSZ-0064) after 92 minutes at -9.74 ps on the predictor's SE pins, its area column at +6.7% (runs/rv64_core/full_d1a3ef0_seed1.md); on seeds 2 and 3 it finished at +15.00 ps (runs/rv64_core/full_d1a3ef0_seeds2_3.md) |
| scan enable in the flow SDC | scan_en is left free in the flow SDC and timed from the scan clock edge to about 10,000 SE pins, half a cycle for falling-edge flops. Before any repair the full baseline missed that setup by up to 150 ps (u_core.mcycle[30]/SE) and the hold on late predictor leaves by 46 ps, and fixing the one deepens the other. Neither judged mode times SE (case analysis), so the launch-on-shift transition of scan_en at speed is not checked anywhere |
| refine's delay cells | on the reduced core refine planned 1,330 delay cells for 2,278 flops at the default wirelength cap of 2%, and the stitched layout still came out 2.5% smaller than the baseline's, whose hold repair inserted 1,446 buffers; at full size refine planned 7,552 to 7,882 (531 to 543 um2, 7.2% of the placed standard-cell area), which still left the stitched layouts 3% smaller than the baseline's after the tree stage. Each percent of growth saves 26 to 31 cells up to 10% (runs/rv64_core/refine_budget_reduced.md). The default stays at 2% |
| port hop hold at the slow corner | refine's first round models hold at the fast corner only. A scan_in hop whose input delay comes from another tree's clock can be shorter at SS, where the capture tree's latency grows against a fixed budget: on the routed reduced core (d1de06d) the scan_in[1] hop had +23.65 ps at FF and -0.175 ps at SS, the one shift-mode hold miss of signoff's slack group, and routing took 26.3 ps at SS and 20.3 ps at FF from it (tools/runs/port_hops.tcl). Since be4868e the later rounds time every hop at both corners and pad scan_in hops to a port margin 30 ps above the hold margin. At the tree stage this left the reduced core's scan_in hops at 46.8 ps or more at SS and the full core's at 45.4 ps or more at both corners (seed 1). The reduced layout was routed with it: its worst scan_in hop at SS kept +16.18 ps, having lost 30.7 ps to routing, more than the 26.3 ps the margin was derived from, so the 15 ps hold margin below the port margin carried part of it. On the routed full core, seed 1, the scan_in hops kept at least 31.28 ps at FF (scan_in[13] lost 26.2 ps) and signoff's shift hold at SS passed. The scan judge and bar 1 look at FF only |
| scan hops padded again at global routing | refine's second round and the tree-stage repair leave many scan hops just above the 15 ps margin with placement parasitics, and global routing's repair pads those that the global-route parasitics pull below it (784 buffers, 715 of them on SI pins, on full stitched seed 2 at d59983e). On the reduced core (stitched, seed 1, d1de06d, tools/runs/si_hold_at_grt.tcl on 4_cts.odb) the global-route estimate moved the 2,278 SI holds by +0.53 ps on average, 5% of them by -2.4 ps or more and the worst by -9.0 ps, and 82 fell below the margin; 690 hops stood between 15 and 18 ps. A 3 ps target above the margin would pad those 690 hops to spare the repair about 82, so the round keeps aiming at the margin |
| delay-cell detour | the wirelength cap counts the hop model's lengths, and each delay cell adds about 0.78 um that it does not count |
| flop flipping | ORFS's tree-stage detailed placement undoes the placer's flop mirroring in both flows, which lengthened the reduced core's chains by about 9% before refine. Since 0f221df the tree-stage hook runs optimize_mirroring after it; the reduced runs at 1500 ps predate that |
| reduced rv64_core | 17,942 cells after synthesis at d1a3ef0 (16,848 before the RTL mends) against the plan's 8,000. A 64-bit datapath with M already exceeds it, and the block is not cut further to meet an estimate, so sign-off's size check fails on the reduced configuration. Since 9c71e1d CI takes it through the baseline flow to routing and checks its stock chains, routing figures, flush and shift-mode scan timing (runs/rv64_core/ci_reduced_baseline.md); it is not signed off in CI, and its functional timing is not checked there |
| yosys and ABC deadlock | yosys 0.69 keeps its ABC child alive between calls and sends it each command through readline. With TERM unset and a temp folder path that takes the command line past 80 columns, the two deadlock, each idle on the other's pipe, after ABC has written its result. It stopped CI's minicore synthesis when CI first gave every step a `TMPDIR` in the build folder (1315299 failed with it twice in a row). Run by hand in a bare environment, the synthesis hung with `TMPDIR` in the build folder and finished in 10 to 16 s without it, with TERM=xterm, or with a short `TMPDIR`. CI's minicore flow therefore runs with the system temp folder, under tests/ci/abc_watchdog.sh, which kills a yosys-abc that has been idle with its yosys for 300 s and runs the flow once more. A user who runs the flows from a batch job with a long `TMPDIR` meets the same hang |
| CI time | the landing check of a97a6ca ran `.ci/run` on a clean checkout with the full-size flows paused and passed in 1,165 s, within the aim of 20 minutes; the minicore flow (1,087 s) runs beside the other steps and sets the time. A clean checkout of be4868e passed `.ci/run` in 2,051 s beside ten full-size and reduced flows (load about 30 on 15 cores), the minicore flow taking 1,980 s of it, so that figure says nothing of an idle machine. A clean checkout of bd6910c, in a bare environment with nothing else running, passed in 659 s (minicore flow 614 s). With nine flows running beside it, the hand cases' 180 s time-outs were exceeded once. A clean checkout of c86d9b6 passed in 669 s in a bare environment beside a full-size detailed router at 13 threads, and one of 87477dc in 718 s beside a router and a full-size stitched flow. A clean checkout of 95f6c7e passed in 1,298 s beside ten full-size flows and a router, and one of 7b1ca86 in 580 s with the full-size flows held. A clean checkout of 4a2f882 failed: with the run's scheduling group at nice 5 beside a router at -10 and three flows, 20 hand cases ran past their time-outs (the other twelve steps passed). A clean checkout of 9b08a1e passed in 680 s with its scheduling group at nice -10 beside ten full-size flows at 5 A clean checkout of b6d2414 passed in 1,061 s at -10 beside a router and a signoff judge, and the hand cases run by hand at nice 10 beside them ran past their time-outs again, as at 4a2f882. A clean checkout of 5adeb4c passed in 762 s at -10 beside seven full-size flows. Since 9c71e1d CI also takes the reduced rv64_core through the baseline flow, which sets its time and misses the aim of 20 minutes: a clean checkout of 9c71e1d passed in 4,291 s at -10 beside a full-size router and a sign-off judge, the reduced flow taking 4,219 s of it (detailed routing 39.6 minutes). A clean checkout of 23faf63 passed in 2,320 s with nothing else running, the reduced flow taking 2,252 s (detailed routing 18.4 minutes). Since 4b7fcbb CI takes the reduced rv64_core through the stitched flow too, beside the baseline flow, six cores each: a clean checkout of d1a3ef0 passed (19 passed) in 8,169 s at -10 beside ten full-size flows, held for its last 46 minutes, with detailed routing taking 80 minutes in each reduced flow (runs/rv64_core/ci_reduced_both_flows.md). A clean checkout of 9e30de1 passed (19 passed) in 4,467 s at nice 10 beside two full-size flows at -10, the reduced flows taking 4,382 s (baseline) and 4,320 s (stitched). CI's time with both flows on an idle machine was not measured. The hard limit is three hours |
| hop model error | before routing, over the full core's 9,906 flop-to-flop hops on seeds 1 to 3, the worst error against the timed slack was 9.7 to 20.6 ps on hold and 19.2 to 35.3 ps on setup; port hops were off by up to 77.5 ps on hold and 199.6 ps on setup, always with large slack where optimistic. On the routed full core, seed 1, routed less predicted hold was -14.59 ps at worst and +2.97 ps on average over the flop-to-flop hops, and -48.17 ps at worst on the 32 port hops (tools/runs/hop_error.py) |
| stacked delay cells | cells stacked at one SI pin delay less than their listed sum (three cells of 64.5 ps listed gave about 50 ps on two_trees), and the core still plans with each cell's single-cell delay, so one round can leave a hop short. Since be4868e the later rounds repeat on the new timing up to round 4, and on the full core, seed 1, the third round cleared the latched hop that d1de06d left to the stock repair (its cross-clock hold went from 23.7 to 34.4 ps at FF). A hop still short after round 4 is unfixed as timed_hold |
| placement seed | global placement has no seed, so a seed scales its initial density penalty by 1 + (seed - 1) / 100; on minicore seed 2 moved 851 of 2,275 instances by over 1 um, and on the full rv64_core 48,412 of 52,841, 8.65 um on average (runs/rv64_core/frozen_full_start.md). Whether that spread stands for the rerun noise of a real seed is not known |
| stock chains | execute_dft_plan with clock domains kept apart gives very unbalanced chains (104, 69, 1,975 and 65 flops on the reduced core), and needed two mends to meet the block's rules (synchronizer order, port buffers), both in `flow/stitch_baseline.tcl` |
| latch D setup and hold | the first round's model takes the latch D pin's setup and hold as zero. Since be4868e the later rounds time the D pin at both corners and pad the stage into the latch from the launching flop's side: on the full core, seed 1, one HB1xp67 took the D pin from 14.6 to 26.7 ps at FF, where the stock repair had added an HB4 before. The room of that stage is counted at the launching element's entry pin, though its cells go at the exit pin, which differ for a segment |
| later rounds' limits | found by a review of the later rounds' code at be4868e, not by a failing run. Six faults it found were fixed at 14af675 (review rows S11 and S12, a stale unfixed cause in the report, cell_limit labels, the plan message's cell count, a negative setup margin). What stays: a stage beyond the 16-cell limit never gets cells in any round, since its timing does not change, so it goes whole to the stock repair; the tracers follow 72 cells in series, and four rounds can stack 64 at one SI pin before the stock repair adds its own; the cell search tries every multiset of up to 16 cells, which grows fast with the number of `-delay_cells` types; on a dont-touch head or a scan_out port, later-round cells are wired ahead of the entry or port buffers but placed beside the SI pin, and the detour is not modelled; the latch stage's setup check relies on the timer measuring a latch's D slack to its opening edge, as OpenSTA does; `[measured]` is the core's only record of the latches, so it rejects latch figures only on a hop that never takes a latch (between unlike edges or inside one domain) and takes them on any other inner hop as a latch; the Tcl layer writes them only for the latches it placed, so only a hand-written problem reaches that case; each round starts four full-design timer children at once, which counts against memory on the full core |
| entry buffers | not in the hop model; on the dont-touch case a hop timed 39.9 ps worse on setup than predicted |
| dont-touch flops and CTS | OpenROAD's tree builder cannot rewire a dont-touch flop's clock pin (ODB-0370), so a flow must lift the flag around CTS; the hand cases do |
| sign-off on rv64_core | the first run, on a reduced baseline before the freeze, found the items now mended in the flow (signoff/pending); on the routed reduced stitched layout judged at e0ee6af, power and ir passed, and drc and lvs were not run. The full-size judges ran signoff's timing, layout and logic groups at 1650 ps; the router reported 0 violations. Signoff's decks group (drc, lvs) was run once, on the routed stitched full core at 1650 ps, seed 1, and passed: its DRC ran the kit's deck on 40 of the die's 196 windows, drawn by signoff, and set aside 15,910 markers in 15 rules that stock blocks break too; its LVS traced the GDS's metal to the cells' pins, since the kit has no LVS deck; the SRAMs are black boxes in both (runs/rv64_core/full_1650_routed_seed1.md, "Decks"). The judge runs the decks group too from 4e6d7c1 on; no baseline layout has been through it. The divider flop's clock slew (clocks group, open) reads about 95 ps at TT on both full-size layouts, against 60.5 ps on the reduced core |
| netlist drop | second release, not built; its rules are in the specification |
| scan trace parity | the trace format has no row for an inverter on a scan path, so the chain check cannot see one; the flush does |
| obstacle distance | an approximation: blockers in one direction are passed on one common side |
