# Full core at 1650 ps, started again: the cross-clock margin on seeds 1 to 3

The machine that held every full-size stage database was replaced (runs/rv64_core/full_1650_global_route.md), so all
runs started again from synthesis. Baseline seeds 1 to 5 ran on the frozen inputs, unchanged since d59983e. Stitched
seeds 1 to 3 ran with the stitcher of d1de06d, whose second round pads functional paths that change clock to
`-cross_clock_hold_margin`, 30 ps here (15 ps above the hold margin). Eight full-size flows, the reduced stitched flow
and for a while a CI check shared 15 cores, with a load of 24 to 32.

## Form and refine

| seed | form | refine | of it, re-timing | latches | delay cells | worst timed hold | cross-clock hops | unfixed |
|---|---|---|---|---|---|---|---|---|
| 1 | 100.0 s | 800.0 s | 571.6 s | 1 | 7,882 | 14.593 ps | chain_11 176 at 23.736 ps | 1, timed_hold |
| 2 | 77.4 s | 709.8 s | 513.7 s | 1 | 7,552 | 14.908 ps | chain_10 176 at 26.691 ps | 1, timed_hold |
| 3 | 79.9 s | 770.3 s | 537.1 s | 1 | 7,744 | 14.594 ps | chain_11 176 at 19.931 ps | 1, timed_hold |

Every seed again got 16 chains of 620 and 621 flops and one DLLx1 on the hop from the bus domain into the core
(scan_clk_bus to scan_clk_core, planned for a hold of -59.4, -56.0 and -58.5 ps without it on seeds 1 to 3). The report's new
cross-clock section lists exactly that hop on each seed, and no other of the 9,938 hops changes clock in the functional
mode. Round two padded it, but stacked delay cells delay less than their listed sum, so it was timed short of 30 ps and
reported unfixed as timed_hold, which leaves it to the stock repair. Before this margin was built, the same hop was
timed at 8.6 to 12.2 ps after round two (runs/rv64_core/full_1650_tree_stage.md). The delay-cell counts match those of
the earlier runs on seeds 1 and 2 exactly and differ by one on seed 3.

Refine took 12 to 13 minutes a pass, over the aim of ten, because the timer re-reads after each round ran beside
nine other flows (280 to 438 s of re-timing earlier with fewer flows running).

## The tree stage

The stitched tree stage repeated the earlier runs figure for figure (tools/runs/stage_summary.py):

| | stitched 1 | stitched 2 |
|---|---|---|
| setup endpoints failing at the start, repair end | 270, +0.833 ps | 416, +0.955 ps |
| hold endpoints failing at the start, buffers, repair end | 531, 43, +15.000 ps | 519, 391, +15.002 ps |
| stage time | 120.7 min | 103.3 min |

The same inputs and seeds give the same layouts here, and with the delay-cell counts above that means the cross-clock
margin changed at most one cell per seed.

The baseline's tree stage also repeated its earlier figures on seeds 1 to 3, and took 4.6 to 4.9 hours beside the
other flows:

| | baseline 1 | baseline 2 | baseline 3 | baseline 4 | baseline 5 |
|---|---|---|---|---|---|
| setup endpoints failing at the start, repair end | 1,296, +0.288 ps | 587, +0.284 ps | 1,813, +0.571 ps | 958, +0.881 ps | 433, +0.239 ps |
| hold endpoints failing at the start, repair end | 7,788, +15.005 ps | 8,030, +15.003 ps | 7,939, -86.564 ps (RSZ-0064) | 7,867, +12.684 ps (RSZ-0064) | 8,050, +15.001 ps |
| area added by the hold repair | +6.8% | +6.9% | +6.9% | +6.8% | +7.0% |
| stage time | 277.0 min | 284.1 min | 295.2 min | 274.2 min | 291.0 min |

On seeds 3 and 4 the hold repair gave up (RSZ-0064) on the predictor's SE pins (bht[87][0]/SE at -86.6 ps and
bht[268][1]/SE at +12.7 ps). Neither judged mode times SE pins, since both hold scan_en by case analysis.

## The reduced core with the margin

The reduced stitched flow (1500 ps, seed 1) ran beside them at d1de06d's stitcher with one difference: the cross-clock
paths were read only where their slack lay below the margin, and its report had no cross-clock section. Both were
changed before d1de06d was committed and before the full-size runs started.
Refine placed 1,363 delay cells and no latch in 195.9 s, and ended at 15.013 ps. On its 4_cts.odb, timed at FF with the
functional SDC and placement parasitics, the one cross-clock hop
(u_bus_bridge.command_seen to u_core.ex_pc[19]/SI, clk_bus to clk_core_root) stood at 31.67 ps, where the earlier
run had it at 21.66 ps after refine. The tree-stage repair then inserted 211 hold buffers and global routing's repair
155, the same counts as the earlier run.

tools/runs/si_hold_at_grt.tcl timed all 2,278 SI pins of that database at FF in shift mode with the placement estimate
and again after global routing. The global-route estimate moved them by +0.53 ps on average, with 5% at -2.4 ps or
worse and the worst at -9.0 ps. 82 hops fell from 15 ps or more to below it, and 690 stood between 15 and 18 ps.

The layout was then routed and judged, and runs/rv64_core/compare_reduced_1500_seed1.md sets it beside the baseline.

## Global routing

The next session ran `make baseline-full` and `make stitched-full` again on every seed. Each resumed after its last
finished stage, which for seeds 1 to 3 of both flows meant global routing from the start, beside seven other flows.
tools/runs/grt_figures.py read the six logs:

| figure | baseline 1 | baseline 2 | baseline 3 | stitched 1 | stitched 2 | stitched 3 |
|---|---|---|---|---|---|---|
| pin access (min) | 32.7 | 31.4 | 31.2 | 31.9 | 30.8 | 29.9 |
| total overflow | 0 | 0 | 0 | 0 | 0 | 0 |
| setup endpoints at the start | 3245 | 3105 | 3143 | 1074 | 1718 | 1214 |
| setup WNS at the start (ps) | -362.821 | -474.559 | -465.440 | -91.666 | -133.290 | -74.398 |
| setup WNS at the end (ps) | -1.009 | 0.316 | 0.390 | 0.069 | 0.069 | 0.251 |
| setup endpoints failing at the end | 1 | 0 | 0 | 0 | 0 | 0 |
| hold endpoints below the margin | 264 | 193 | 213 | 781 | 780 | 791 |
| hold buffers inserted | 1 | 86 | 2 | 760 | 778 | 790 |
| hold WNS at the end (ps) | 13.992 | 15.004 | 15.011 | 15.002 | 15.002 | 15.003 |
| repair_timing (min) | 127.7 | 153.1 | 152.8 | 152.2 | 137.7 | 166.1 |
| stage (min) | 187.6 | 209.4 | 209.3 | 209.6 | 192.5 | 222.8 |
| peak memory (GB) | 3.6 | 3.4 | 3.6 | 4.3 | 3.5 | 3.6 |

The stitched figures repeat those of the lost runs (runs/rv64_core/full_1650_global_route.md) for seeds 1 and 2.
The baseline's worst setup paths at the start end on SE pins (u_core.u_icache.lru_bits[36]/SE on seed 1), since the
flow SDC leaves scan_en free and times it at speed. On baseline seed 1 the setup repair stopped 1.009 ps short on
u_core.u_predictor.ras[7][25]/D (RSZ-0062), and the hold repair gave up at 13.992 ps on u_core.mtvec[24]/SI
(RSZ-0064), which leaves that SI pin 1 ps under the stock margin but above zero. The stitched flow's hold repair
padded 760 to 790 endpoints, nearly all of them SI pins that the tree stage had left just above the margin, as in the
lost runs.

tools/runs/cell_area.tcl measured the standard-cell area of each database:

| | baseline 1 | baseline 2 | baseline 3 | stitched 1 | stitched 2 | stitched 3 |
|---|---|---|---|---|---|---|
| after the tree stage (um2) | 8,795.4 | 8,843.0 | 8,833.2 | 8,529.3 | 8,557.3 | 8,563.9 |
| after global routing (um2) | 8,827.2 | 8,868.1 | 8,862.4 | 8,612.1 | 8,640.5 | 8,652.4 |
| stitched against the same seed's baseline | | | | -2.44% | -2.56% | -2.37% |

Baseline seeds 4 and 5, started at a lower priority and raised to the others' once seeds 1 to 3 were through, also
finished global routing (pin access 115 minutes at the lower priority, stage 259 minutes each), with overflow 0:

| figure | baseline 4 | baseline 5 |
|---|---|---|
| setup endpoints and WNS at the start | 2324, -318.776 ps | 1863, -209.188 ps |
| setup WNS at the end | +0.145 ps | +0.471 ps |
| hold endpoints below the margin, buffers | 267, 1 | 306, 6 |
| hold WNS at the end | +8.681 ps | +12.631 ps |
| standard-cell area after the tree stage, after global routing | 8,796.5, 8,830.6 um2 | 8,814.8, 8,842.1 um2 |

On both the hold repair gave up (RSZ-0064) on an address pin of an instruction-cache data macro
(u_core.u_icache.g_way[1].g_bank[1].u_data/addr_in[0] and addr_in[5]), above zero but under the 15 ps margin.

Global routing's hold buffers took about half a point of the stitched flow's lead, which stood at 3.0 to 3.2% after
the tree stage. Detailed routing, which decides the area bar, has not run.

signoff's early run (`signoff run signoff/rv64_core.toml --early 5_1_grt.odb`, the flow, seed and period given by -D
as the judge gives them) then read the full-size constraints on the global-route databases of baseline seed 1 and
stitched seed 1. Its sdc, constrained and exceptions groups and the tap rule passed on both (21, 19 and 3 items, 41,586
and 41,588 timed endpoints, 3.5 and 3.1 minutes), so the full-size sign-off configuration reads the layouts. Nothing
there judges slack, which needs the routed layouts.

Detailed routing of the full core needs more hours than were left in the session (a reduced run took 2.7 hours at
three threads, and the full core has three and a half times its cells), so each flow was ended as its router started, with its
global-route database kept. The routers start the next session with the machine to themselves.

## Where the runs stood at the stops

At the first stop (01:25 UTC on the first day), all five baseline seeds and stitched seeds 1 to 3 were in global
routing with their repairs. The stitched setup repairs had worked from -63.5 to -28.1 ps (seed 1), -60.7 to -31.5 ps
(seed 2) and -43.9 to -30.5 ps (seed 3) in 70 to 160 passes. Stitched seeds 4 and 5, started later at a lower
priority, were in placement.

Stitched seed 4 finished global routing as well, in 100.9 minutes with overflow 0: its setup repair went from 767
endpoints at -75.659 ps to +2.908 ps, and its hold repair padded 643 endpoints with 649 buffers to +15.001 ps. Its
standard-cell area went from 8,521.4 to 8,590.7 um2, 2.8% below baseline seed 4's 8,830.6 um2 at the same stage.

At the second stop, global routing was finished and kept on all five baseline seeds and on stitched seeds 1 to 4.
Stitched seed 5 was in global routing's setup repair, which starts again from its kept tree-stage database. Every stage that finished is kept, and a rerun of the same make target resumes
after it while the inputs are unchanged. Nothing at full size is routed or judged.

## Detailed routing of seed 1

In the third session the detailed routers of baseline seed 1 and stitched seed 1 started from their kept global-route
databases, seven threads each, with nothing else running. Baseline seed 1 routed with 0 violations in 5 hours 10
minutes (34.0 CPU hours, peak 20.0 GB) and went on through fill, the final report and the GDS, so its 6_final.odb,
SPEF and GDS are kept. The stitched router was in its 7th iteration with 8 violations at the stop.

| iteration | baseline violations | baseline elapsed | stitched violations | stitched elapsed |
|---|---|---|---|---|
| 0 | 23,899 | 58.5 min | 22,609 | 55.6 min |
| 1 | 3,456 | 84.7 min | 3,247 | 79.6 min |
| 2 | 2,923 | 82.6 min | 2,544 | 77.2 min |
| 3 | 108 | 55.6 min | 76 | 48.6 min |
| 4 | 9 | 13.4 min | 11 | 26.7 min |
| 5 to 8 | 2, 1, 1, 0 | 15.3 min | 8, 8, running | |

Wire length after routing was 342,313 um on the baseline and 328,618 um on the stitched layout (iteration 6), 4.0%
less. Most of the early violations were M2 end-of-line keep-outs and M3 spacing, and the first three iterations spent
about 25 CPU hours, far more than the kit's notes give for a flat block of this size. Why is open: the routing layer
adjustments are the stock ones, and changing them would mean freezing the baseline again.

A session therefore holds one detailed route of the full core per flow at seven threads, and a stitched run stopped
in its router starts the router again. Nothing was judged this session. Next: `make stitched-full SEED=1` with the
machine to itself, then `make judge-rv64_core` for both flows of seed 1, and the other seeds one pair a session.

The latch hop of stitched seed 1 was timed pin by pin on the branch run's tree-stage database (refine with both
corners, then the stock repair), fast corner, placement estimate. The stock repair had put one HB4 (hold9824) between
the bus flop's QN and the lockup latch's D, and the D pin's hold stood at 58.622 ps with it. The 14.593 ps that refine
timed on this hop was therefore the latch's D pin, as the branch record supposed, and the stock repair mends it with
one cell.
