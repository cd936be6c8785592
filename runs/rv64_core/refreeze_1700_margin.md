# Refreeze of rv64_core at 1700 ps with a setup margin in the repairs

The block was frozen at 1700 ps (record "Refreeze of rv64_core at 1700 ps", bbd0fe6) by the rule of review row R9:
the period moves up when the median of the five routed baseline seeds misses functional setup at the slow corner.
Four baseline seeds were routed and judged at 1700 ps in this session (record "Full core at 1700 ps: both flows on
the five frozen seeds"), and all four miss.

## What the routed baselines showed

Functional setup at SS from signoff's slack table, with the end of the flow's own global-route repair (its final WNS
row, on global-route parasitics) and the difference between the two:

| seed | 1650 ps, routed | 1700 ps, routed | 1700 ps, global-route repair end | lost in routing at 1700 ps |
|---|---|---|---|---|
| 1 | -57.95 ps | -13.18 ps (29 endpoints) | +0.31 ps | 13.5 ps |
| 2 | -20.36 ps | -31.29 ps (43 endpoints) | +0.02 ps | 31.3 ps |
| 3 | -33.94 ps | -44.75 ps (44 endpoints) | +2.67 ps | 47.4 ps |
| 4 | not routed | -11.71 ps (1 endpoint) | +1.38 ps | 13.1 ps |
| 5 | not routed | not routed | +0.76 ps | |

With four of five below zero, the median misses whatever seed 5 gives, so seed 5 was not routed at 1700 ps.

The step from 1650 to 1700 ps did not close the gap. Seed 1 gained 45 ps, but seeds 2 and 3 each lost 11 ps. On every
seed, at both periods, the global-route repair worked its way up from a negative WNS (-17 to -102 ps at 1700 ps on the
branch predictor's enables) and stopped within 3 ps of zero, because its target is zero (SETUP_SLACK_MARGIN = 0 from
the shared flow settings). Detailed routing then took 13 to 58 ps from the paths it had left at zero. The worst paths
after routing are long logic paths, from the execute stage into the return address stack on seeds 2 and 3 (such as
u_core.ex_rs1[4] to u_core.u_predictor.ras[7][18]/D, about 35 cells deep) and from u_core.mem_result into
u_core.wb_data on seeds 1 and 4. So the miss after routing is set by the repair's
target and the routing loss, not by the period. A further 50 ps step would have left the repair with less to do on the
same paths and the same loss after it, and would likely have missed again.

## The change

The repairs of the full configuration now aim 50 ps above zero: `export SETUP_SLACK_MARGIN = 50` in
tests/cases/rv64_core/flow/full.mk, which ORFS passes to repair_timing after the tree and after global routing. The
margin covers the routing loss of six of the seven baselines routed so far (13.1 to 47.4 ps) and falls 7 ps short of
the worst (56.9 ps, seed 1 at 1650 ps). The period stays at 1700 ps. Whether the repair can reach +50 ps, and how long it
takes, is not known yet: the global-route repair already took about 50 minutes on three cores at a target of zero.

The setting is a flow setting that both flows share. The stitched flow's refine also takes its shift-mode setup
margin from SETUP_SLACK_MARGIN (flow/refine_stitched.tcl), so refine's scan hops now keep 50 ps of setup where they
kept 0. At the tree stage the scan hops have about 1 ns of setup, so this is not expected to limit any delay cell.

The manifest was written again with tools/freeze/freeze.py over the same 39 files and seeds 1 to 5. Only full.mk's
hash changed. All ten full-size runs were started again from synthesis at 12:10 UTC on 2026-12-23, the stitched ones
with the stitcher of f95a4a0.

## First figures with the margin

Read from the flow logs at 13:16, about an hour after the start. Stitched seeds 1 to 3 have passed refine and seeds 1
and 2 are in global routing:

| stitched seed | refine | lockup latches | delay cells | rounds | worst timed hold, FF and SS |
|---|---|---|---|---|---|
| 1 | 257.5 s | 1 | 8,189 | 3 | 15.005 ps, 31.776 ps |
| 2 | 294.6 s | 1 | 7,593 | 3 | 15.000 ps, 28.823 ps |
| 3 | 222.8 s | 0 | 7,316 | 3 | 15.000 ps, 27.923 ps |

Seeds 1 and 2 had no latch at bbd0fe6. Refine places a latch only where the timed skew needs one, and the trees are
built on placements that differ from those of bbd0fe6, so this is not a change in the rule. Why those two trees
differ was not looked into.

The baselines' tree-stage setup repair was still running on all five seeds, 2,300 to 3,550 iterations in, with its
worst endpoint on the branch predictor's scan enable pins at -69 to -123 ps in the flow SDC and the area up 2.0 to
3.1%. Without the margin those pins ended this stage at -96.7 ps on seed 1 (known issues, "baseline scan
enable"), so the margin mostly adds iterations there. How long the stage now takes was not known at the time of
writing.

## Tree stage and global routing with the margin

Read from the stage logs (4_1_cts.log, 5_1_grt.log) of the runs started at 12:10 and resumed at 15:05 on 2026-12-23.
The setup columns are the final rows of the flow's repair_timing, on placement parasitics after the tree and on
global-route parasitics after global routing. The worst hold row is the hold repair's final WNS in the flow SDC.

| run | tree stage | setup after the tree | worst hold after the tree | global route | setup after global route | endpoints below +50 ps |
|---|---|---|---|---|---|---|
| baseline 1 | 2 h 05 min | +50.74 ps | -91.05 ps (predictor SE) | 1 h 10 min | +36.15 ps | 1 (muldiv ICG enable) |
| baseline 2 | 1 h 55 min | +50.49 ps | -97.64 ps (predictor SE) | 59 min | +51.32 ps | 0 |
| baseline 3 | 2 h 05 min | +51.06 ps | +11.13 ps | 1 h 14 min | +50.56 ps | 0 |
| baseline 4 | 2 h 07 min | +50.55 ps | -7.18 ps (predictor SE) | 49 min | +45.63 ps | 1 (decode ICG enable) |
| baseline 5 | 1 h 49 min | +51.24 ps | +15.00 ps | 53 min | +43.03 ps | 3 (wb_data) |
| stitched 1 | 34 min | +33.85 ps | +15.01 ps | running | | |
| stitched 2 | 24 min | +50.44 ps | +15.00 ps | 56 min | +50.36 ps | 0 |
| stitched 3 | 25 min | +51.81 ps | +15.00 ps | 1 h 10 min | +39.04 ps | 1 (muldiv ICG enable) |
| stitched 4 | 30 min | +51.95 ps | +15.00 ps | 50 min | +56.22 ps | 0 |
| stitched 5 | 36 min | +55.21 ps | +15.00 ps | 44 min | +50.63 ps | 0 |

With the margin the global-route repair ends 36 to 56 ps above zero, where it ended within 3 ps of zero without it.
The paths it leaves short are clock-gate enables, which the repair cannot speed up by sizing alone, and one group of
wb_data registers. The baseline's tree stage takes four times the stitched one, and nearly all of it is the hold
repair working on the branch predictor's scan enable pins (known issues, "baseline scan enable"). Its final row gives
an area change of +6.9 to +7.1% with 266 to 590 cells resized, against +0.3 to +0.4% in the stitched runs, whose hold
repair starts from the same -99 ps on those pins and ends at +15 ps. Why the two repairs part there was not looked
into.

## Attempts at the period rule

This is the second attempt at a frozen block that the baseline closes on the median seed. The first moved the period
from 1650 to 1700 ps (bbd0fe6). Should the margin not close it either, a third attempt with a different cause will be
needed before the miss is written down as a limit of the stock flow on this block.

## Unchecked

- Baseline seed 5 was not routed at 1700 ps without the margin.
- Baseline seed 4's logic group was not run: the restart emptied its work folder before the logic judge read the
  netlist. Its timing, layout and decks judge had finished.
- The work folders of baseline seeds 1 to 4 at 1700 ps were emptied by the restart rather than moved aside. Their
  judge folders and signoff results are kept under build/judge and build/signoff.
