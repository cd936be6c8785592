# Full core at 1650 ps, started again after a second machine change

The machine that held the full-size stage databases was replaced again before this session. The routed baseline seed 1
(6_final.odb, SPEF and GDS), every global-route database and the tree-stage runs of the branch that held the S7 and S8
fixes were lost with it, and so was that branch, which had not landed. Every run started again from synthesis at
14:45 UTC on the frozen inputs: baseline seeds 1 to 5 and stitched seed 1.

## What changed in the harness first

Nothing was running, so the flow harness changed before the runs started (a0020d6):

- `STITCHER_REV=commit` builds that commit's stitcher and flow scripts under build/stitcher and runs the stitched flow
  with them. Stitched seed 1 runs with `STITCHER_REV=d1de06d`, the stitcher that every earlier full-size stitched run
  used, so the working tree can take the later-round fixes without emptying it.
- A block's flow/route.mk, where it has one, is stamped apart from the other inputs. When only it changes, the stages
  from global routing on are dropped and every earlier stage is kept. rv64_core has no route.mk yet; its common.mk
  includes one where it exists, so the manifest was written again with no setting changed.
- flow.mk and run_stamp.py are no longer run inputs, since they are the harness. The settings they pass stay stamped.

## Stitched seed 1 (stitcher of d1de06d)

The same inputs gave the same figures as the two earlier starts. Form built 16 chains of 620 and 621 flops over 9,925
flops, refine placed one DLLx1 (scan_clk_bus to scan_clk_core, -59.351 ps predicted without it) and 7,882 delay cells,
and left the same hop unfixed (chain_11 position 176, timed_hold, 14.593 ps). With six flows beside it rather than
nine, the passes took 31 s and 229 s (re-timing 170 s), well within the aim of ten minutes, where the earlier start
took 100 s and 800 s.

| figure | this start | earlier start |
|---|---|---|
| tree stage (min) | 29.4 | 120.7 |
| setup endpoints at the start, repair end | 270, +0.833 ps | 270, +0.833 ps |
| hold endpoints at the start, buffers, repair end | 531, 43, +15.000 ps | 531, 43, +15.000 ps |
| synthesis to the end of placement (min) | 9.0 | |

## Why detailed routing takes so long

The first full route (baseline seed 1, the last session) took 34.0 CPU hours at 7 threads for about 62,000 instances
and 342 mm of wire. For scale, the flow's own asap7 ibex reference (22,229 instances at 26% utilization, its metadata of
2022) routed in 4,743 CPU seconds for 122 mm of wire. rv64_core costs about nine times as much per millimetre of wire.
It is placed at a density of 0.70 against ibex's 0.26 utilization, and its early iterations spend most of their time on
M2 end-of-line keep-outs and M3 spacing, which is where a dense placement meets ASAP7's pin access. The minicore (2,655
instances, density 0.55) routed in 666 CPU seconds here, 0.25 CPU seconds an instance against about 2 on rv64_core.
Nothing here shows a setting that would make it cheaper without changing the frozen floorplan, so a full route stays at
about 34 CPU hours, which at 14 threads is a session's afternoon and at seven threads most of a session.

## Refine's later rounds on the tree-stage databases

The later rounds (be4868e, review rows S7 to S10) were built and tested this session, and three runs took them to the
tree stage: the reduced core at 1500 ps and the full core at 1650 ps, both seed 1, and the full core with d1de06d's
stitcher above for comparison. The full core with be4868e runs in a build folder of its own
(`FLOW_BUILD=/var/cache/ladysmith/flow-be4868e`), because the d1de06d run holds the usual one.

| figure, seed 1 | full, d1de06d | full, be4868e | reduced, be4868e |
|---|---|---|---|
| rounds | 2 | 3 | 2 |
| delay cells | 7,882 | 7,892 | 1,365 |
| latch stage cells | none | 1 HB1xp67 | no latch |
| latch D hold at FF, timed | 14.593 ps | 26.665 ps | |
| cross-clock hold of the latched hop at FF | 23.736 ps | 34.398 ps | |
| worst timed hold at FF, at SS | 14.593 ps, not timed | 15.000 ps, 32.664 ps | 15.013 ps, 25.439 ps |
| scan_in hops, least hold at FF, at SS | 26.001 ps, not timed | 54.130 ps, 45.374 ps | 46.844 ps at SS |
| hops left to the stock repair | 1 (timed_hold) | none | none |
| refine pass | 229 s | 377 s | 87 s |

The extra round and the slow-corner timers cost 148 s on the full core, which leaves the pass at 6.3 minutes under a
load of about 28 on 15 cores. Ten more cells cleared the one hop that d1de06d left to the stock repair. The latch
stage took its cell, which lifted the latch's D pin from 14.6 to 26.7 ps, where the stock repair had put an HB4 in the
earlier run. Every scan_in hop now has at least 45.4 ps at both corners, against a port margin of 45 ps.

## The review fixes change no full-core plan

A reading of the later rounds' code found six faults, fixed at 14af675 (review rows S11 and S12). Stitched seed 1 was
started again with that stitcher in a folder of its own to see whether the fixes move the full core's plan. Its refine
pass (379.8 s) wrote a change list and a SCANDEF identical byte for byte to be4868e's, and its report differs only by
the new, empty port hops section. The be4868e runs therefore stand for the present stitcher, and the 14af675 run was
stopped after its refine.

## Global routing

tools/runs/grt_figures.py read the finished global routes. Every figure repeats the earlier starts, and the stages ran
in about half their earlier time:

| figure | baseline 1 | baseline 2 | baseline 3 | stitched 1, d1de06d | stitched 1, be4868e |
|---|---|---|---|---|---|
| total overflow | 0 | 0 | 0 | 0 | 0 |
| setup endpoints and WNS at the start | 3245, -362.821 ps | 3105, -474.559 ps | 3143, -465.440 ps | 1074, -91.666 ps | 1061, -90.757 ps |
| setup WNS at the end | -1.009 ps | +0.316 ps | +0.390 ps | +0.069 ps | +0.574 ps |
| hold endpoints below the margin, buffers | 264, 1 | 193, 86 | 213, 2 | 781, 760 | 784, 770 |
| hold WNS at the end | 13.992 ps | 15.004 ps | 15.011 ps | 15.002 ps | 15.002 ps |
| stage (min) | 94.5 | 112.3 | 106.9 | 84.1 | 88.7 |

Baseline seeds 4 and 5 repeated their figures too (69.3 and 69.6 minutes). tools/runs/cell_area.tcl put the standard-cell
area of the global-route databases at 8,827.2 um2 for baseline seed 1, 8,612.1 um2 for stitched seed 1 with d1de06d and
8,612.6 um2 with be4868e, 2.43% below the baseline. The later rounds' ten extra cells took 0.5 um2, and global routing's
hold repair still padded 770 SI pins of the be4868e layout.

Every detailed router of the full core was held stopped as it started (tools/runs/drt_gate.sh while the reduced core
routed, then a loop that stopped full-size routers only, after the gate had also stopped CI's minicore router once),
since none could finish before the stop.

## Where the runs stood at the stop

Global routing was finished and kept on baseline seeds 1 to 5 and on stitched seeds 1 to 3 with be4868e (seeds 2 and 3
finished at 19:18 and 19:33), and on stitched seed 1 with d1de06d. Every router was stopped. The be4868e runs were
moved into the usual build folder and the d1de06d run out of it, to /var/cache/ladysmith/flow-d1de06d. `make
stitched-full SEED=3 STITCHER_REV=be4868e` then kept the moved run (its stamp matched) and started detailed routing at
once, and was stopped. Stitched seeds 4 and 5 were not started. The next step is the detailed route of seed 1 in both
flows, seven threads each, then their judges.
