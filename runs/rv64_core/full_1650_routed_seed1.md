# Full core at 1650 ps, seed 1, routed and judged in both flows

The stage databases of the last session survived, so seed 1 of both flows went on from global routing on 2026-12-22:
the stitched flow with the stitcher of be4868e (`make stitched-full SEED=1 STITCHER_REV=be4868e`), whose refine plan
on this seed is identical byte for byte to that of the present stitcher, and the baseline on the frozen inputs. Both
layouts were then judged at main's judges (f7066b1 and later): `make judge-rv64_core`, `make chains-rv64_core` on
the stitched layout, `make logic-rv64_core` on both, `make compare-rv64_core SEEDS=1` and tools/runs/hop_error.py.

## The stitcher's passes on this run

The passes ran at the tree stage of this run in the last session (runs/rv64_core/full_1650_second_restart.md) and
are repeated here from their reports, since the layout judged below is theirs.

| figure | form | refine |
|---|---|---|
| time | 28.9 s (timer reads 24.2 s) | 374.6 s (timer reads 54.0 s, re-timing 290.3 s), 3 rounds |
| chains | 16 chains of 620 and 621 flops, 9,925 flops | the same 16 chains, reordered: 4,267 of the 9,896 neighbour pairs in form's SCANDEF are not neighbours in refine's |
| lockup latches | | 1 DLLx1 on chain_11 at position 176, scan_clk_bus to scan_clk_core, -59.351 ps of hold without it |
| delay cells | | 7,892, 1 of them on the latch stage |
| unfixed hops | | none |

## Detailed routing is cheaper one router at a time

The two routers first started together at eight and seven threads. We stopped them after pin access and ran them one
after the other with the whole machine instead. Alone at 15 threads the stitched router finished in 72.4 minutes and
13.1 CPU hours, against 5 hours 10 minutes and 34.0 CPU hours for baseline seed 1 two sessions ago beside a second
router at seven threads. The baseline router then took 74.5 minutes at 13 threads, beside the stitched layout's
judges. Iteration 0 alone went from 58.5 to 12.3 minutes (2.6 CPU hours), so two routers on this machine slow each
other far more than their thread counts explain, most likely through the memory system. A full-size run now routes
in about 75 minutes, and the runs are queued one router at a time.

| iteration | stitched violations | stitched min | baseline violations | baseline min |
|---|---|---|---|---|
| 0 | 23,250 | 12.3 | 23,899 | 16.0 |
| 1 | 3,332 | 16.9 | 3,456 | 19.4 |
| 2 | 2,735 | 13.9 | 2,923 | 16.8 |
| 3 | 85 | 9.5 | 108 | 12.0 |
| 4 to end | 10, 7, 7, 0 | 13.1 | 9, 2, 1, 1, 0 | 7.5 |

Both routed with 0 violations, and the final stage (fill, extraction, report, GDS) took 3 minutes.

## Sign-off and the bars

`make compare-rv64_core SEEDS=1` set the two layouts side by side. With one seed there is no spread, so the noise
tolerance is zero and a figure worse than the baseline's by any amount counts as a miss.

| bar | figure | baseline | stitched | verdict |
|---|---|---|---|---|
| 1 | shift hold at FF, scan paths | +10.98 ps, 0 failing | +7.70 ps, 0 of 9,942 failing | met |
| 2 | shift setup at SS, scan paths | +81.26 ps, 0 failing | +183.72 ps, 0 failing | met |
| 3 | chain check, flush | stock chains of 9,925 flops | pass, 16 chains of 620 and 621, 1 lockup latch, 638 cycles | met |
| 3 | equiv, rtl, structure, crossings | pass | pass (structure lists the 1 latch) | met |
| 4 | functional setup at SS | -57.95 ps, 515 failing | -2.82 ps, 14 failing | met |
| 4 | functional hold, worst of FF, TT, SS | +9.68 ps | +5.56 ps | missed |
| 4 | routing DRC, overflow | 0, 0 | 0, 0 | met |
| 4 | standard-cell area | 8,827.2 um2 | 8,612.6 um2 (-2.43%) | met |
| 4 | scan wirelength | 32,136.8 um | 27,996.1 um (-12.88%) | met |

The functional hold miss is on a scan hop, not on functional logic. Signoff times hold on SI pins in the functional
mode as well, and the stitched layout's worst is the hop out of the lockup latch (ladysmith_lockup_0/Q to
u_core.u_regfile.g_reg[27].value[10]/SI) at +5.56 ps. Refine had timed that hop's functional hold at +34.40 ps at the
tree stage, against its cross-clock margin of 30 ps, and routing took 28.8 ps of it. On the reduced core the same kind
of hop lost 15.6 ps, from which the margin was set. On functional D pins alone the stitched layout's worst hold at FF
is +8.24 ps (u_core.ex_pc[31]/D) and the baseline's +9.68 ps, both left by the stock repair.

To see where the 28.8 ps went, the hop was timed in the functional mode at FF with the block's SDC (5% derates) on the
tree-stage database with the placement estimate, on the tree-stage and global-route databases with a fresh global
route and its estimate, and on the extracted layout through signoff's own timing script with one report added:

| database, parasitics | latch clock pin | bus mux delay | flop clock pin | hold |
|---|---|---|---|---|
| 4_cts, placement estimate | 333.1 ps | 60.6 ps | 440.6 ps | +28.93 ps |
| 4_cts, global-route estimate | 337.1 ps | 62.1 ps | 449.7 ps | +28.39 ps |
| 5_1_grt, global-route estimate | 340.2 ps | 63.5 ps | 447.2 ps | +35.35 ps |
| 6_final, extracted (signoff) | 290.3 ps | 47.1 ps | 421.0 ps | +5.56 ps |

Clock arrivals are given from the clock edge. Both estimates put the launch through the divider flop, the bus mux and
the bus tree about 43 ps later than extraction, and the capturing core leaf about 20 ps later, so the launch moves ahead
of the capture by about 23 ps and the hold falls with it. The error lies in the clock nets' estimated parasitics, so a
later global-route estimate would not have helped. The stitcher's default cross-clock margin is now 30 ps above the
hold margin, as the port margin is, which covers the 28.8 ps seen here. Stitched seed 1 was started again from
synthesis with that stitcher (32fd571, in a build folder of its own): refine ran three rounds in 225.7 s, placed
7,893 delay cells, one more than before, and left the latched hop's cross-clock hold at 49.3 ps at FF and 165.0 ps
at SS, where be4868e had left 34.4 and 136.1 ps. That run was in global routing at the stop.

| signoff group | baseline | stitched |
|---|---|---|
| slack | setup func SS -57.95 ps (515), setup shift SS -57.95 ps (579) | setup func SS -2.82 ps (14), setup shift SS -25.34 ps (83, the bus_resp inputs), hold shift FF -5.84 ps (7) |
| electrical | slew over 320 ps on 188 pins at SS, worst 490 ps | slew over 320 ps on 41 pins at SS, worst 350 ps |
| clocks | divider flop's clock slew 94.6 ps at TT (limit 60) | 95.8 ps at TT |
| placement, grid, macros, parasitics, corners, routing, power, ir, constrained, exceptions, sdc | pass | pass |

Three of these need a word. The stitched layout fails shift-mode hold at FF by up to 5.84 ps on 7 functional D pins,
u_core.u_bus_port.staged_data[n]/D from u_bus_bridge.response_data[n], a bus-to-core crossing of falling-edge flops
that signoff times in shift mode with both domains on scan_clk. No scan path is among them. Over all 64 of these D pins
the stitched layout's routed slack has a median of 11.1 ps and the baseline's 29.9 ps. tools/runs/si_hold_at_grt.tcl
timed the same pins on the global-route databases (`STAGE=5_1_grt`, global-route estimate, no derate): stitched
+16.3 ps worst and +22.8 ps median, baseline +29.1 and +39.7 ps. On the tree-stage databases with the placement
estimate they stood at +18.3 and +25.1 ps against +36.5 and +45.6 ps. The difference is therefore already in the
clock trees as built, where the stitched layout's hold on these pins sat just above the stock repair's 15 ps margin,
so the repair left them alone, and routing took 11 to 22 ps from each. The slew misses are on nets that global placement's buffering
left with large fanout (net8556, 95 sinks behind a BUFx8 in the stitched layout) and on cloned drivers in the
baseline, which detailed routing pushed past the Liberty limit. The divider clock's slew is the open item of the clocks
group in both flows, larger at full size than on the reduced core (60.5 ps).

## Baseline seed 2

Baseline seed 2 routed next, in 91.5 minutes beside the judges, a full-size stitched flow and CI, with 0 violations
after eight iterations, and was judged the same way. With two baseline seeds the bar table has a first spread
(`tools/compare/compare.tcl` with both baseline folders and the stitched seed 1):

| figure | baseline 1 | baseline 2 | baseline median, spread | stitched 1 | verdict |
|---|---|---|---|---|---|
| shift hold at FF, scan paths | +10.98 ps | +9.66 ps | +10.32, 1.32 ps | +7.70 ps, 0 failing | met |
| shift setup at SS, scan paths | +81.26 ps | +109.63 ps | +95.45, 28.37 ps | +183.72 ps | met |
| functional setup at SS | -57.95 ps (515) | -20.36 ps (147) | -39.15, 37.60 ps | -2.82 ps (14) | met |
| functional hold | +9.68 ps | +9.66 ps | +9.67, 0.03 ps | +5.56 ps | missed |
| standard-cell area | 8,827.2 um2 | 8,868.1 um2 | 8,847.6 um2 | 8,612.6 um2 (-2.66%) | met |
| scan wirelength | 32,136.8 um | 31,171.9 um | 31,654.3 um | 27,996.1 um (-11.56%) | met |

Both baseline seeds miss functional setup at SS, and both fail slew (506 pins over 320 ps on seed 2) and the divider
clock's slew (97.0 ps). The staged_data D pins of the bus-to-core crossing kept +10.5 ps of shift-mode hold on seed
2, against +15.7 ps on seed 1 and -5.84 ps in the stitched layout.

## Baseline seed 3

Baseline seed 3 routed last (detailed routing and the final stage from 00:24 to 01:43 UTC) and was judged at the stop. Against the three baseline seeds
(tools/compare/compare.tcl, medians, the baseline's spread as noise) every figure of the bar table is met by the
stitched seed 1: shift hold at FF +7.70 ps against a median of +9.66 ps (seed 3: +3.51 ps), shift setup +183.72 ps
against +81.26 ps, functional setup -2.82 ps against -33.94 ps (seed 3: -33.94 ps on 71 endpoints), functional hold
+5.56 ps against +9.66 ps with a spread of 6.18 ps (seed 3's worst is +3.48 ps), cell area -2.82% and scan wirelength
-12.88% against the medians. The functional hold that missed against one and two seeds is thus inside the baseline's
own spread once a third seed is routed. It is still one stitched seed against three baseline seeds.

## Refine's figures against the routed layout

tools/runs/hop_error.py over 9,938 hops (9,906 flop to flop, 32 port, 1 through the latch):

| group | routed less timed hold: worst, mean | routed less predicted hold: worst, mean |
|---|---|---|
| flop to flop | -15.73, +3.13 ps | -14.59, +2.97 ps |
| flop to flop, model only | -15.73, +3.34 ps | -12.56, +3.40 ps |
| port | -39.91, -10.45 ps | -48.17, -5.14 ps |
| latch stage | -0.70 ps | |

Setup lost at most 161.9 ps from refine's timing to the routed layout, on hops with over 1 ns of slack. The worst SI
hold, +7.70 ps at u_core.u_regfile.g_reg[29].value[10]/SI, was timed at +15.44 ps after refine, so routing took 7.7 ps
from a hop that refine and the stock repair had left just above the 15 ps margin. The scan_in hops kept at least
31.28 ps at FF (scan_in[13], which lost 26.2 ps), and signoff's hold group passed at SS. Chains stayed local: 7 macro
crossings in all, a mean chain box of 1,474 um2 against the baseline's 4,295 um2, and box overlap 0.53 against 2.60.

## What was not run or is open

- Only seed 1 of the stitched flow and seeds 1 and 2 of the baseline are routed, so the spread that bar 4 allows is
  that of two seeds; the release comparison takes five of each.
- Signoff's drc and lvs groups were not run (the judge runs timing and layout only); the router reported 0 violations.
- The baseline's chain check and flush were not run: the judges check the stitcher's chains, and the baseline's stock
  chains are timed by the scan judge only.
- Why the stitched flow's clock trees left the staged_data crossing about 18 ps closer to a hold miss than the
  baseline's at the tree stage on seed 1 is answered below ("The staged_data crossing on every seed").

## The staged_data crossing on every seed

Read on 2026-12-23 from the tree-stage databases of all nine 1650 ps runs that have one (baseline seeds 1 to 5,
stitched seeds 1 to 3 with the stitcher of be4868e, and stitched seed 1 with that of 32fd571), with
tools/runs/si_hold_at_grt.tcl (PINS='u_core.u_bus_port.staged_data*/D', STAGE=4_cts): shift-mode hold at FF of the 64
staged_data D pins, placement estimate and global-route estimate, and the bus tree leveling of the shared tree-stage
hook (flow/post_cts.tcl, messages FLW-0913 to FLW-0915), which taps the bus registers' shift-mode clock (the bypass
input of the bus clock mux) off a chain of buffers at the core tree's root, at the tap nearest the divided clock's
arrival.

| run | worst, placement | median, placement | worst, global route | bypass tap less divided clock |
|---|---|---|---|---|
| baseline 1 | +36.5 ps | +45.6 ps | +33.4 ps | +12.3 ps |
| baseline 2 | +14.6 ps | +40.4 ps | +4.2 ps | +10.7 ps |
| baseline 3 | +14.8 ps | +48.6 ps | +12.8 ps | +10.4 ps |
| baseline 4 | +20.9 ps | +30.6 ps | +16.8 ps | +9.0 ps |
| baseline 5 | +20.6 ps | +32.1 ps | +16.0 ps | +8.6 ps |
| stitched 1 | +18.3 ps | +25.1 ps | +14.1 ps | -12.6 ps |
| stitched 2 | +24.4 ps | +35.9 ps | +14.4 ps | +10.9 ps |
| stitched 3 | +13.9 ps | +44.3 ps | +12.3 ps | +10.6 ps |
| stitched 1 (32fd571) | +18.3 ps | +25.1 ps | +14.1 ps | -12.6 ps |

The crossing stands near the 15 ps hold margin in both flows: the worst pin is below it at global routing on three
baseline seeds and on all stitched seeds, and routed baseline seed 3 passed signoff's shift-mode hold at FF by only
+0.918 ps, on u_bus_bridge.response_data[55] to u_core.u_bus_port.staged_data[55]/D, the same crossing. Stitched seed 1
is the one run whose leveling tapped the bypass input ahead of the divided clock (its next tap, being farther from the target, lay at
least 25.2 ps above the one taken), which clocks the launching bus registers about 22 ps earlier in shift mode than on the other runs, and
it has the lowest median. The difference on seed 1 is therefore the shared hook's tap on that seed, not the stitcher:
the stitched flow does not leave these leaves closer to a miss than the baseline over the seeds read. The stock
repairs time the flow SDC, where this crossing runs between the divided clock and the core clock, and not the shift
mode's single scan clock, so neither flow pads it against shift-mode hold.

## Decks

On 2026-12-23 signoff's decks group ran on the routed stitched layout, seed 1 (`signoff run signoff/rv64_core.toml -D
flow=stitched -D seed=1 -D period=1650 -j 2 --only drc,lvs`, from the sources of 4787a82, beside the other runs). Both
passed: lvs in 62 s (asap7 has no LVS deck, so signoff traced the GDS's metal and vias to the cells' pins and extracted
no device), drc in 725 s (the kit's deck on 40 of the die's 196 windows, drawn by signoff; 15,910 markers in 15 rules
that stock blocks break too were set aside and not judged). The three fakeram7 types have no layout and were taken as
their LEF pins in both. No baseline layout was put through the decks.

