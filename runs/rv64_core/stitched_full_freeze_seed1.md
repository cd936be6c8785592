# Stitched rv64_core at full size, frozen block, seed 1: both passes

`make stitched-full SEED=1` ran at commit eb0ed51 on the block frozen at 03c7031 (1500 ps). It was stopped by hand in
the stock repair after refine, so this record has the two passes only. Placement and the form pass are kept in
`build/flow/rv64_core-full/stitched/seed1`, and the run resumes from there while the stitcher is unchanged.

## Form

16 chains of 620 and 621 flops hold all 9,925 scannable flops, in 81.7 s. No chain crosses a macro. The bus domain's
177 flops share chain 10 with core flops, falling-edge elements first, so that chain spans the die (22 to 109 um in x);
the others stay inside bounding boxes of about 20 by 30 um.

## Refine

    ladysmith: refined 16 chains: 1 latches, 7946 delay cells, worst timed hold 15.001 ps, in 350.6 s

| step | seconds |
|---|---|
| gather | 34.0 |
| timer reads (two child processes) | 117.3 |
| core (reorder, latches, delay cells) | 5.5 |
| apply and legalize | 10.4 |
| timing the hops again, and round two | 178.9 |

The pass took 5.8 minutes against the aim of ten. One DLLx1 went in, on chain 10 at the hop from the bus register
u_bus_bridge.bus_req_addr[13] into the core domain, where the skew between the two trees left -38.9 ps of hold. No hop
and no chain end was left unfixed, and no new cell moved beyond its radius.

Every chain hit the 2% wirelength cap (state `held`). The 7,946 delay cells are 4,223 HB1xp67, 3,084 HB2xp67, 525
HB3xp67 and 114 HB4xp67, about 529 um2, which is 5.4% of the synthesized cell area (9,834 um2). The stock baseline's
hold repair fixes the same scan hops to the same 15 ps margin, so the area bar depends on how many buffers that repair
takes, which the baseline runs had not reached.

| figure | this run (1500 ps, eb0ed51) | earlier run (1400 ps, before the freeze and the refine fixes) |
|---|---|---|
| form | 81.7 s | 78 s |
| refine | 350.6 s | 394 s |
| latches | 1 | 0 |
| delay cells | 7,946 | 1,498 |
| chain growth in refine | capped at 2% | 22.6% |
| worst timed hold before routing | 15.001 ps (margin 15) | 0.025 ps (round two aimed at 0) |
| worst model error, hold / setup | -40.9 / -81.6 ps | 39.2 / 63.5 ps |

The earlier run needed far fewer cells because its round two stopped at 0 ps, its hold predictions were about 7 ps too
optimistic (the fast clock-to-output read as a max delay), its net derates were read as 1.0, and its chains grew by a
fifth. Most of the difference should come back as stock hold buffers in the repair behind it.

The worst model errors are on port hops and are pessimistic (scan_in[10] predicted 40.9 ps worse on hold than timed,
scan_out[1] 81.6 ps worse on setup). The most optimistic hops are the latched hop on chain 10 (12.7 ps on hold, the
latch's D timing is not in the model) and a flop-to-flop hop on chain 12 (26.0 ps on setup).

Not run: the repair, routing, sign-off, the flush and the chain check of this run.
