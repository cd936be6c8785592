# Stitched full-size rv64_core, seed 1, through the refine pass

We started the full rv64_core (48,068 cells, 9,860 scannable flops, 12 macros) through the stitched flow at commit
0526d2f, at PERIOD 1400 ps, seed 1, on 4 cores. The period is a working figure, not the frozen one (see
baseline_period.md). The run was still in the tree stage's stock repair when the session's work was committed, so
nothing here is routed or judged by signoff.

## Form pass (after the full global placement)

| figure | value |
|---|---|
| chains | 16, lengths 616 and 617 |
| mixed chains | chain_11 holds the whole bus domain (65 falling, 112 rising) and 440 core flops |
| falling-edge runs | chains 10, 11, 13, 14 and 15 start with their falling flops |
| chain wirelength (report, ports included) | 16,358 um |
| macro crossings | 0 on every chain |
| step times | gather 2.2 s, timer reads 65.0 s, core 3.6 s, apply 6.9 s |

The picture stitched_full_form_placement.png shows the chains in colour over the placement. They tile the core and
stay clear of the SRAM columns on both sides, while chain_11 (orange) runs along the bottom and the right edge,
where the bus flops sit.

## Refine pass (after the tree)

    ladysmith: refined 16 chains: 0 latches, 1498 delay cells, worst timed hold 0.025 ps, in 393.5 s

| figure | value |
|---|---|
| lockup latches | 0 (the bus tree was leveled to within 3 ps of the core tree, so no cross-tree hop needed one) |
| delay cells | 1,498 |
| unfixed hops | 0 |
| chain ends outside the port window | 4, reported |
| worst predicted hold / setup | 0.0 / +104.9 ps |
| worst timed hold / setup | +0.025 / +141.8 ps |
| worst model error hold / setup | 39.2 / 63.5 ps |
| chain wirelength (report) | 20,057 um, 22.6% over the form pass |
| step times | gather 35.5 s, timer reads 113.3 s, core 7.4 s, apply 3.1 s, legalize 4.3 s, re-time 226.9 s |

Both passes stay under the ten-minute aim (78 s and 394 s).

## What this shows

The refine pass buys hold by reordering toward later-to-earlier leaf hops, and at this size it paid 22.6% of chain
length for it while still needing 1,498 delay cells. Against the requirement's 5% cap on scan wirelength over the
baseline, that is the largest open risk of the tool. The cause is the reorder cost, which charges a delay cell only
5 um of hop length (delay_cell_cost) and gives skew a small extra weight, so long detours win against one delay cell.
The fix we intend is a wirelength budget per chain in the refine search (no reorder that takes a chain more than a set
share over its form length) with the delay cells then covering the rest, measured against the baseline's chains.

The model error is also larger than on the minicore (39 ps on hold, 63 ps on setup). The second round of delay cells
left the worst timed hold at +0.025 ps, so hold holds before routing, but the 10 ps hold margin does not cover that
error, and routed figures are needed to see what remains.

## Not done

Repair, routing, signoff, the scan-timing judge, the flush and the wirelength script on the final database, and the
same for the baseline, which had not reached routing either.
