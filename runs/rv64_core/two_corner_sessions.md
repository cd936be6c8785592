# Two corners in one session: does the stock repair see false hold misses?

The sign-off tool's notes warn that with several corners loaded in one session a divided clock gets the slow corner's
latency up to its divider at the fast corner too, so a flow repairs hold misses that sign-off, one corner at a time,
never sees. Both of our flows run the stock repairs with CORNERS = slow fast. Refine is not exposed, since each of its
timer children loads one corner.

We loaded two databases of the margin runs (baseline seed 1 after the tree, 4_cts.odb with 4_cts.sdc on placement
parasitics; stitched seed 2 after global routing, 5_1_grt.odb with 5_1_grt.sdc on global-route parasitics) three
times each in OpenROAD, as ORFS loads them: both corners, the fast corner alone and the slow corner alone. Script
tools/runs/corner_sessions.tcl wrote every register clock pin's latency and every hold endpoint under 100 ps of slack,
for each pair of launch and capture clocks, and tools/runs/corner_compare.py set the sessions side by side.

## Result

Every register clock pin has the same latency, early and late, in the two-corner session as in the one-corner
sessions at both corners (difference 0.000 ps on every pin). The hold endpoints below the repair's 15 ps margin are
the same ones with the same slack:

| database | launch to capture | worst hold at FF, both corners | fast alone | below 15 ps, both | alone |
|---|---|---|---|---|---|
| baseline seed 1, 4_cts | clk_core to clk_core | 14.589 ps | 14.589 ps | 22 | 22 |
| baseline seed 1, 4_cts | scan_clk to scan_clk | -58.107 ps | -58.107 ps | 124 | 124 |
| baseline seed 1, 4_cts | clk_core to clk_bus | 26.013 ps | 26.013 ps | 0 | 0 |
| stitched seed 2, 5_1_grt | clk_core to clk_core | 13.192 ps | 13.192 ps | 13 | 13 |
| stitched seed 2, 5_1_grt | clk_core to clk_bus | 27.136 ps | 27.136 ps | 0 | 0 |

At SS the two sessions agree in the same way. 102 of the baseline's 124 scan_clk endpoints are scan enable pins
(known issues, "baseline scan enable"). Some endpoints with 63 ps of slack or more differ by up to 5.67 ps, always in
the two-corner session's favour. These may be the XOR, XNOR and HAxp5 arcs that the fast libraries have and the slow
ones lack (STA-1111 at load), which was not checked path by path.

The trap does not bite because the flow SDC, once the tree is built, has no generated clock. It times clk_bus as a
second clock on the core clock's port at twice the period (constraints/flow.sdc), so there is no divider for the
slow latency to reach. As a control, the same baseline database read with the functional mode SDC, which keeps the
generated clocks, shows the trap in full: with both corners loaded the bus registers' late latency at FF is 286 ps
longer than with the fast corner alone, and 105 core-to-bus endpoints read hold misses down to -239.8 ps that have
53.4 ps or more alone. Two scan_out ports read -16.4 and -29.0 ps against +76.0 and +63.4 ps.

So the stock hold repairs of both flows see no false misses from the second corner at the tree and global-route
stages, and the hold buffers they add are not inflated by it.

## Unchecked

- The hold buffers before the repair were not counted, since both databases are written after it. The timing graph
  is the same in both sessions, so the repair's view was taken to equal the one-corner view.
- Sign-off's derates and extraction were not used here, only the flow SDC and the flow's parasitic estimates.
- Only one database of each flow was read.
