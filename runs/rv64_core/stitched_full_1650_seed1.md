# Stitched rv64_core at full size, 1650 ps, seed 1, up to detailed routing

This run used the flow scripts and the stitcher of commit 0f221df, before refine took a functional SDC and before the
scan enable buffer went in ahead of the tree. Its stamp no longer matches the committed inputs, so `make
stitched-full SEED=1` would start it again from the beginning. Its detailed routing was started from the kept
global-route database straight through ORFS, with 6 threads, and had not ended when this was written.

| stage | minutes | figures |
|---|---|---|
| synthesis to detailed placement | 24 | 16 chains of 620 and 621 flops formed in 74.9 s |
| tree stage | 74.5 | refine 382.0 s: 1 lockup latch, 7,879 delay cells, worst timed hold 14.593 ps; setup repair from -157.4 ps (270 endpoints) to +0.833 ps; hold repair 532 endpoints to +15.000 ps |
| global route with its repairs | 177.2 | overflow 0; pin access 17 minutes; setup repair from -81.8 ps (957 endpoints) to +0.719 ps; hold repair 800 endpoints, 777 buffers, to +15.003 ps |

The global-route repairs took most of the run, at up to a minute a move on a machine shared with nine other flows.
Their hold repair inserted 777 buffers, and the last endpoint it worked on was an SI pin
(u_core.u_predictor.g_btb[49].entry_target[1]). Refine plans its delay cells with placement-estimated wires, and the
global-route parasitics move the scan hops' hold enough for the stock repair to pad several hundred of them again.
That costs area on top of refine's own cells, and it is the next thing to look at once the run is judged against a
baseline seed.

Nothing here is judged yet.
