# Refine's wirelength cap against delay cells, reduced rv64_core

The refine pass may lengthen each chain by at most `max_wirelength_growth` of its length at the start of the pass, and
every delay cell it plans counts against the area bar. On the reduced rv64_core at the frozen 1500 ps, seed 1, the
default cap of 0.02 held all four chains, and the pass planned 1,259 delay cells in its first round and 71 in its
second. We solved the first round again on the pass's own problem at several caps to see how many cells each percent
of chain length buys.

## How it was run

We copied the stitched run started at commit 03c7031 after placement (`make stitched-reduced SEED=1`, the frozen flow
inputs and the stitcher of commit dcdcd11), and reran its tree stage with ORFS on 3 cores with `LADYSMITH_WORK` set, so that the
pass kept its problem and plans. The rerun gave the flow's own result, the same SCANDEF and a report that differs only
in its step times:

    ladysmith: refined 4 chains: 0 latches, 1330 delay cells, worst timed hold 15.002 ps, in 128.3 s

`scan_plan plan` then solved copies of that problem that differ only in `max_wirelength_growth`. At 0.02 its plan is
the same file as the pass's own first-round plan. Cell areas are the LVT Liberty's (HB1xp67 to HB4xp67 0.0583, 0.0729,
0.0875 and 0.1021 um2, DLLx1 0.2187 um2). The time is the wall time of `scan_plan`, the median of three runs on a
machine shared with other flows. A cap of 1000 stands for no cap, and a cap of 0 was added as a reference.

## Results

The chains' present length is 4,004.7 um (hop model, ports included).

| cap | chain length (um) | over present | delay cells | HB1 / HB2 / HB3 / HB4 | latches | added area (um2) | time (s) |
|---|---|---|---|---|---|---|---|
| 0 | 4,003.4 | -0.0% | 1,311 | 872 / 265 / 97 / 77 | 0 | 86.5 | 0.73 |
| 0.02 | 4,083.9 | +2.0% | 1,259 | 834 / 252 / 102 / 71 | 0 | 83.2 | 0.77 |
| 0.05 | 4,203.0 | +5.0% | 1,167 | 782 / 228 / 96 / 61 | 0 | 76.9 | 0.74 |
| 0.10 | 4,402.0 | +9.9% | 1,036 | 680 / 221 / 84 / 51 | 1 DLLx1 | 68.5 | 0.78 |
| 0.20 | 4,713.8 | +17.7% | 914 | 580 / 201 / 80 / 53 | 1 DLLx1 | 61.1 | 0.88 |
| none | 5,068.0 | +26.6% | 756 | 482 / 158 / 70 / 46 | 1 DLLx1 | 50.7 | 1.62 |

No plan has an unfixed hop or a negative predicted hold, and the worst predicted setup stays between 248 and 262 ps (a
port hop). Every chain is held by its cap up to 0.10. At 0.20 chain_1 stops at +12.0% with no step refused, and
without a cap chain_0 grows by 46.6%. From 0.10 on, the reorder ends chain_2's bus run on a flop whose hop into the
core run is 50.7 ps short of hold, more than one HB4xp67 covers, so that hop gets a DLLx1. At 0.02 and 0.05 the same
boundary takes one HB4xp67.

| step of the cap | cells saved | cells per point of length | area per point (um2) | chain length per cell saved (um) |
|---|---|---|---|---|
| 0 to 0.02 | 52 | 26 | 1.66 | 1.5 |
| 0.02 to 0.05 | 92 | 31 | 2.13 | 1.3 |
| 0.05 to 0.10 | 131 | 26 | 1.67 | 1.5 |
| 0.10 to 0.20 | 122 | 16 | 0.96 | 2.6 |
| 0.20 to none | 158 | 18 | 1.18 | 2.2 |

A point of length is 40 um of chain on this block. Up to 10% each point saves about 28 cells (1.8 um2), and beyond
that about 17. The core's own time grows from 0.77 s to 1.62 s without a cap, which is small against the pass's 128 s,
most of it timer reads (42 s) and the timing after the edits (75 s).

## Measured scan wirelength

The hop model gives a delay cell no length, but the scan wirelength script (tools/wirelength) follows the path through
it. On the pass's own database after both rounds, the script measures 5,122.0 um where the straight pin-to-pin sum
along the same chains is 4,086.5 um, so each of the 1,330 cells adds 0.78 um on average. After the stock repair (35
more buffers on scan paths) and the last detailed placement, the tree stage's output measures 5,382.4 um. A saved cell
therefore takes back 0.78 um, a third to a half of the chain length it cost, and the table above overstates the length
that a larger cap adds.

| cap | estimated length on the refine database (planned length + 0.78 um per cell, first round) | change from 0.02 |
|---|---|---|
| 0.02 | 5,064 um | |
| 0.05 | 5,112 um | +47 um (+0.9%) |
| 0.10 | 5,209 um | +145 um (+2.9%) |
| 0.20 | 5,425 um | +361 um (+7.1%) |
| none | 5,657 um | +593 um (+11.7%) |

Note also that the tree stage itself lengthens the chains before refine sees them. The placement's 3_place database
measures 3,673.0 um pin to pin for the same order that the pass finds at 4,004.7 um. Only 136 flops moved (0.3 um
median, 43 um in all), which accounts for at most 86 um. The rest is orientation. The placement's `optimize_mirroring`
left 314 flops MY or R180, and in the tree database every flop is R0 or MX (cells of all kinds in MY or R180 fall from
5,296 to 252). SI and QN of an SDFHx1 are 0.8 um apart, so each unflipped flop costs up to 1.6 um of chain. The tree
stage runs `detailed_placement` without `optimize_mirroring`, which is the likely cause. The baseline shares that
stage, and we did not isolate the step.

## What it suggests

For the default, the cells bought per point stay near 28 up to 10% and fall to about 17 above it. Raising the cap from
0.02 to 0.10 saves 223 cells and 14.6 um2 (0.6% of the baseline's 2,534 um2 of cell area at 2000 ps) for an estimated
145 um (+2.9%) of measured scan wirelength, and brings the first lockup latch into the reduced block's CI. 0.10 is
therefore the candidate, but the choice waits on the frozen baseline's figures and on the full core.

For bar 4, the cap bounds the hop-model length, while the bar measures the path through the cells too. Here the cells'
detour is about 1,000 um, thirteen times the 80 um that the 2% cap allows. A budget on planned length plus a fixed
detour per cell (0.8 um on this block) would bound what the bar measures. The only baseline figure, 5,669.7 um
(routed, 2000 ps, RTL before the freeze), lies 5.3% above the stitched tree stage's 5,382.4 um. On that figure the
estimates leave the bar met up to 0.20 (about +1.3%) and broken without a cap (about +5.4%). The area bar does not
hang on the cap. Refine's own cells at 0.02 come to 87.3 um2 with both rounds, 3.4% of the baseline's area, and even
without a cap the first round's cells come to 2.0%, so the bar is decided by how many of the baseline's own hold
buffers (1,521 HB cells at 2000 ps) sit on scan paths.

## Not run

The second round was solved only at 0.02, and only that plan was applied, legalized, repaired and measured. Nothing
was routed or judged by sign-off, the wirelength estimates for the other caps rest on one calibration, and the
baseline at 1500 ps had not finished. This is one seed of the reduced block, and the full core was not run.

The problem solved here still carries net derates of 1.0, because the stitcher of dcdcd11 missed the derate lines
that write_sdc folds together. Commit eb0ed51 fixes that, which lengthens every predicted wire delay by 5% at the
slow corner and shortens it by 5% at the fast one, so the cell counts above are a little low.
